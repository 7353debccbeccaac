// ----------------------------------------------------------------------------
// aldc_rebuild.sv : rebuild decoder, refill and their memories
// ----------------------------------------------------------------------------

module aldc_rebuild (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_rst_n,
  input  logic        test_mode,

  // rebuild FIFO, show-ahead
  input  logic        rbd_valid,
  input  logic [63:0] rbd_word,
  output logic        rbd_take,

  // control
  input  logic        start,
  input  logic [15:0] index_count,
  input  logic [6:0]  index_head,
  output logic [6:0]  index_tail,
  input  logic        abort,
  input  logic        stop_refill,
  output logic        decode_busy,
  output logic        refill_busy,
  output logic        done,
  output logic [31:0] replay_bytes,
  output logic        error,
  output logic [4:0]  error_bits,

  // refill to the encoder
  output logic        refill_write,
  output logic [7:0]  refill_word,
  output logic [3:0]  refill_lanes,
  output logic [31:0] refill_data,
  output logic        refill_done_full,
  input  logic [10:0] written_count,
  input  logic        writing,
  input  logic [9:0]  write_row,

  // register window on the record index
  input  logic        index_req,
  input  logic        index_wr,
  input  logic [7:0]  index_addr,
  input  logic [15:0] index_wdata,
  output logic        index_ack,
  output logic [15:0] index_rdata,

  // BIST, bit 0 shadow history and bit 1 record index
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  logic        decoder_write;
  logic [7:0]  decoder_write_word;
  logic [3:0]  decoder_write_lanes;
  logic [31:0] decoder_write_data;
  logic        decoder_read;
  logic [7:0]  decoder_read_word;
  logic        refill_read;
  logic [7:0]  refill_read_word;
  logic        shadow_read;
  logic [7:0]  shadow_read_word;
  logic        shadow_read_issued;
  logic [31:0] shadow_pin;
  logic [31:0] shadow_data;
  logic [31:0] shadow_mask;
  // port A only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] shadow_port_a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        refill_stop;
  logic        clock_shadow;

  logic        index_read;
  logic [7:0]  index_read_address;
  logic [15:0] index_data;
  logic        index_enable;
  logic        index_write;
  logic        index_sram_read;
  logic [7:0]  index_address;
  logic [15:0] index_write_data;
  logic [15:0] index_mask;
  logic [15:0] index_pin;

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------

  aldc_rebuild_decoder decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .register_rst_n     (register_rst_n),
    .test_mode          (test_mode),
    .rbd_valid          (rbd_valid),
    .rbd_word           (rbd_word),
    .rbd_take           (rbd_take),
    .start              (start),
    .abort              (abort),
    .index_count        (index_count),
    .index_head         (index_head),
    .index_tail         (index_tail),
    .busy               (decode_busy),
    .done               (done),
    .replay_bytes       (replay_bytes),
    .error              (error),
    .error_bits         (error_bits),
    .index_read         (index_read),
    .index_address      (index_read_address),
    .index_data         (index_data),
    .shadow_write       (decoder_write),
    .shadow_write_word  (decoder_write_word),
    .shadow_write_lanes (decoder_write_lanes),
    .shadow_write_data  (decoder_write_data),
    .shadow_read        (decoder_read),
    .shadow_read_word   (decoder_read_word),
    .shadow_read_data   (shadow_data)
  );

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------

  // A new rebuild also stops refill, so the two never share port B.
  assign refill_stop = stop_refill | abort | start;

  aldc_refill refill (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .launch           (done),
    .replay_bytes     (replay_bytes),
    .stop             (refill_stop),
    .busy             (refill_busy),
    .shadow_read      (refill_read),
    .shadow_read_word (refill_read_word),
    .shadow_read_data (shadow_data),
    .refill_write     (refill_write),
    .refill_word      (refill_word),
    .refill_lanes     (refill_lanes),
    .refill_data      (refill_data),
    .refill_done_full (refill_done_full),
    .written_count    (written_count),
    .writing          (writing),
    .write_row        (write_row)
  );

  // --------------------------------------------------------------------------
  // Shadow history
  // --------------------------------------------------------------------------

  assign shadow_read      = decoder_read | refill_read;
  assign shadow_read_word = refill_read ? refill_read_word : decoder_read_word;
  assign shadow_mask      = {{8{decoder_write_lanes[3]}}, {8{decoder_write_lanes[2]}},
                             {8{decoder_write_lanes[1]}}, {8{decoder_write_lanes[0]}}};

  aldc_sram_2p #(
    .SAME_CLOCK (1'b1)
  ) shadow (
    .a_clk      (clk),
    .a_men      (decoder_write),
    .a_wen      (decoder_write),
    .a_ren      (1'b0),
    .a_addr     (decoder_write_word),
    .a_din      (decoder_write_data),
    .a_bm       (shadow_mask),
    .a_dout     (shadow_port_a),
    .b_clk      (clk),
    .b_men      (shadow_read),
    .b_wen      (1'b0),
    .b_ren      (shadow_read),
    .b_addr     (shadow_read_word),
    .b_din      (32'h0000_0000),
    .b_bm       (32'h0000_0000),
    .b_dout     (shadow_pin),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  // Read data straight from the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_read_issued <= 1'b0;
    end else begin
      shadow_read_issued <= shadow_read;
    end
  end

  aldc_clock_gate gate_shadow (
    .clk         (clk),
    .enable      (shadow_read_issued),
    .test_enable (test_mode),
    .gated_clk   (clock_shadow)
  );

  always_ff @(posedge clock_shadow) begin
    shadow_data <= shadow_pin;
  end

  // --------------------------------------------------------------------------
  // Record index
  // --------------------------------------------------------------------------

  aldc_index_arbiter index_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .decoder_read    (index_read),
    .decoder_address (index_read_address),
    .read_data       (index_data),
    .index_req       (index_req),
    .index_wr        (index_wr),
    .index_addr      (index_addr),
    .index_wdata     (index_wdata),
    .index_ack       (index_ack),
    .index_rdata     (index_rdata),
    .sram_enable     (index_enable),
    .sram_write      (index_write),
    .sram_read       (index_sram_read),
    .sram_address    (index_address),
    .sram_wdata      (index_write_data),
    .sram_mask       (index_mask),
    .sram_rdata      (index_pin)
  );

  aldc_sram_1p record_index (
    .a_clk      (clk),
    .a_men      (index_enable),
    .a_wen      (index_write),
    .a_ren      (index_sram_read),
    .a_addr     (index_address),
    .a_din      (index_write_data),
    .a_bm       (index_mask),
    .a_dout     (index_pin),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1])
  );

endmodule
