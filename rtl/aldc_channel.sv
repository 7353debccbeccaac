// ----------------------------------------------------------------------------
// aldc_channel.sv : one compression channel with its FIFOs and ports
// ----------------------------------------------------------------------------

module aldc_channel (
  input  logic        clk_core,
  input  logic        clk_buf,
  input  logic        core_rst_n,
  input  logic        buf_rst_n,
  input  logic        test_mode,

  // record stream
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [31:0] rec_data,
  input  logic        rec_last,
  input  logic [1:0]  rec_bytes,

  // rebuild stream
  input  logic        rbd_valid,
  output logic        rbd_ready,
  input  logic [31:0] rbd_data,
  input  logic        rbd_last,

  // compressed stream
  output logic        cmp_valid,
  input  logic        cmp_ready,
  output logic [31:0] cmp_data,
  output logic        cmp_last,
  output logic        cmp_abort,

  // buffer-domain exchange
  input  logic        buf_flush,
  input  logic        buf_flush_start,
  input  logic        buf_closed_next,
  input  logic        buf_clear_next,
  input  logic        buf_pointer_clear_next,

  // core-domain exchange
  input  logic        core_flush,
  input  logic        core_flush_start,
  input  logic        core_clear,
  input  logic        core_pointer_clear,

  // BIST
  input  logic        bist_active,
  input  logic        bist_mask_all,
  output logic        quiet,
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic [7:0]  bist_done,
  output logic [7:0]  bist_fail,

  // registers
  input  logic        reg_write,
  input  logic [3:0]  reg_word,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        index_req,
  input  logic        index_wr,
  input  logic [7:0]  index_addr,
  input  logic [15:0] index_wdata,
  output logic        index_ack,
  output logic [15:0] index_rdata,
  output logic        irq_rebuild_done,
  output logic        irq_error,
  output logic        irq_loss
);

  // FIFO sides
  logic        rec_wr_valid;
  logic [63:0] rec_wr_data;
  logic [8:0]  rec_wr_free;
  logic        rec_wr_empty;
  logic        rec_rd_valid;
  logic [63:0] rec_rd_data;
  logic        rec_rd_take;
  logic        rec_rd_empty;

  logic        rbd_wr_valid;
  logic [63:0] rbd_wr_data;
  logic [8:0]  rbd_wr_free;
  logic        rbd_wr_empty;
  logic        rbd_rd_valid;
  logic [63:0] rbd_rd_data;
  logic        rbd_rd_take;
  logic        rbd_rd_empty;

  logic        out_wr_valid;
  logic [63:0] out_wr_data;
  logic [8:0]  out_wr_free;
  logic        out_wr_empty;
  logic        out_rd_valid;
  logic [63:0] out_rd_data;
  logic        out_rd_take;
  logic        out_rd_empty;

  // Buffer-side status
  logic        rec_in_record;
  logic        rec_holding;
  logic        rbd_in_record;
  logic        rbd_holding;
  logic        out_record_open;
  logic        out_holding;
  logic        buf_activity;
  logic        buf_empty;
  logic        active;
  logic        active_seen;
  logic [1:0]  active_history;
  logic        loss_clear_toggle;
  logic        toggle_seen;
  logic        toggle_taken;
  logic [1:0]  toggle_age;
  logic        buf_loss;

  // Core-side status
  logic        remote_loss;
  logic        remote_activity;
  logic [1:0]  remote_history;
  logic        buf_empty_seen;
  logic        fifos_empty;
  logic        engine_rst_n;

  // Encoder and rebuild control
  logic        encoder_enable;
  logic        encoder_hold;
  logic        encoder_start;
  logic        encoder_start_append;
  logic [31:0] encoder_start_position;
  logic        encoder_mask_all;
  logic        encoder_idle;
  logic        encoder_record_open;
  logic [31:0] encoder_position;
  logic        encoder_byte_pulse;
  logic        encoder_word_pulse;
  logic        encoder_record_pulse;

  logic        refill_write;
  logic [7:0]  refill_word;
  logic [3:0]  refill_lanes;
  logic [31:0] refill_data;
  logic        refill_done_full;
  logic [10:0] written_count;
  logic        writing;
  logic [9:0]  write_row;

  logic        rebuild_start;
  logic [15:0] index_count;
  logic [6:0]  index_head;
  logic [6:0]  index_tail;
  logic        rebuild_abort;
  logic        stop_refill;
  logic        decode_busy;
  logic        refill_busy;
  logic        rebuild_done;
  logic [31:0] replay_bytes;
  logic        rebuild_error;
  logic [4:0]  error_bits;

  // BIST stage
  logic        bist_en_delay;
  logic        bist_en_stage;
  logic        bist_start_stage;
  logic [7:0]  collar_done;
  logic [7:0]  collar_fail;

  // Register read stage
  logic [31:0] control_rdata;

  // Buffer-side flush copies
  logic        buf_closed;
  logic        buf_clear;
  logic        buf_pointer_clear;

  // --------------------------------------------------------------------------
  // Buffer-side flush copies
  // --------------------------------------------------------------------------
  // Each channel keeps its own copy of the closing and clearing flops of the
  // exchange, with the same inputs and reset as the shared ones, so that they
  // change in the same cycle and drive only this channel's ports and FIFOs.
  always_ff @(posedge clk_buf or negedge buf_rst_n) begin
    if (!buf_rst_n) begin
      buf_closed        <= 1'b1;
      buf_clear         <= 1'b1;
      buf_pointer_clear <= 1'b0;
    end else begin
      buf_closed        <= buf_closed_next;
      buf_clear         <= buf_clear_next;
      buf_pointer_clear <= buf_pointer_clear_next;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer-side ports
  // --------------------------------------------------------------------------
  aldc_stream_in record_port (
    .clk       (clk_buf),
    .rst_n     (buf_rst_n),
    .closed    (buf_closed),
    .closing   (buf_closed_next),
    .flush     (buf_flush),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   (rec_data),
    .in_last   (rec_last),
    .in_bytes  (rec_bytes),
    .wr_valid  (rec_wr_valid),
    .wr_data   (rec_wr_data),
    .wr_free   (rec_wr_free),
    .in_record (rec_in_record),
    .holding   (rec_holding)
  );

  aldc_stream_in rebuild_port (
    .clk       (clk_buf),
    .rst_n     (buf_rst_n),
    .closed    (buf_closed),
    .closing   (buf_closed_next),
    .flush     (buf_flush),
    .in_valid  (rbd_valid),
    .in_ready  (rbd_ready),
    .in_data   (rbd_data),
    .in_last   (rbd_last),
    .in_bytes  (2'b00),
    .wr_valid  (rbd_wr_valid),
    .wr_data   (rbd_wr_data),
    .wr_free   (rbd_wr_free),
    .in_record (rbd_in_record),
    .holding   (rbd_holding)
  );

  aldc_stream_out compressed_port (
    .clk         (clk_buf),
    .rst_n       (buf_rst_n),
    .test_mode   (test_mode),
    .flush       (buf_flush),
    .stop        (buf_closed),
    .stopping    (buf_closed_next),
    .rd_valid    (out_rd_valid),
    .rd_data     (out_rd_data),
    .rd_take     (out_rd_take),
    .out_valid   (cmp_valid),
    .out_ready   (cmp_ready),
    .out_data    (cmp_data),
    .out_last    (cmp_last),
    .out_abort   (cmp_abort),
    .record_open (out_record_open),
    .holding     (out_holding)
  );

  // --------------------------------------------------------------------------
  // BIST stage
  // --------------------------------------------------------------------------
  // Enable, start and the collars' results pass one register here, so that
  // no BIST path runs from the shared logic to a macro in one cycle. The
  // controller allows for the added round trip before it reads done.
  always_ff @(posedge clk_core or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_start_stage <= 1'b0;
      bist_done        <= '0;
      bist_fail        <= '0;
    end else begin
      bist_start_stage <= bist_start;
      bist_done        <= collar_done;
      bist_fail        <= collar_fail;
    end
  end

  // BIST_EN passes two stages with no reset. A reset stops the collars at
  // once, and BIST_EN falls two clk_core edges later, so that no macro sees
  // an access in the cycle before or after its BIST_EN changes.
  always_ff @(posedge clk_core) begin
    bist_en_delay <= bist_en;
    bist_en_stage <= bist_en_delay;
  end

  // --------------------------------------------------------------------------
  // Register read stage
  // --------------------------------------------------------------------------
  // The word named by reg_word is registered here every cycle, and the
  // register block takes it one cycle after the access executes.
  always_ff @(posedge clk_core) begin
    reg_rdata <= control_rdata;
  end

  // --------------------------------------------------------------------------
  // FIFOs
  // --------------------------------------------------------------------------
  aldc_async_fifo record_fifo (
    .test_mode        (test_mode),
    .wr_clk           (clk_buf),
    .wr_rst_n         (buf_rst_n),
    .wr_flush         (buf_clear),
    .wr_pointer_clear (buf_pointer_clear),
    .wr_valid         (rec_wr_valid),
    .wr_data          (rec_wr_data),
    .wr_free          (rec_wr_free),
    .wr_empty         (rec_wr_empty),
    .rd_clk           (clk_core),
    .rd_rst_n         (core_rst_n),
    .rd_flush         (core_clear),
    .rd_pointer_clear (core_pointer_clear),
    .rd_valid         (rec_rd_valid),
    .rd_data          (rec_rd_data),
    .rd_take          (rec_rd_take),
    .rd_empty         (rec_rd_empty),
    .bist_clk         (bist_clk),
    .bist_rst_n       (bist_rst_n),
    .bist_en          (bist_en_stage),
    .bist_start       (bist_start_stage),
    .bist_done        (collar_done[1:0]),
    .bist_fail        (collar_fail[1:0])
  );

  aldc_async_fifo rebuild_fifo (
    .test_mode        (test_mode),
    .wr_clk           (clk_buf),
    .wr_rst_n         (buf_rst_n),
    .wr_flush         (buf_clear),
    .wr_pointer_clear (buf_pointer_clear),
    .wr_valid         (rbd_wr_valid),
    .wr_data          (rbd_wr_data),
    .wr_free          (rbd_wr_free),
    .wr_empty         (rbd_wr_empty),
    .rd_clk           (clk_core),
    .rd_rst_n         (core_rst_n),
    .rd_flush         (core_clear),
    .rd_pointer_clear (core_pointer_clear),
    .rd_valid         (rbd_rd_valid),
    .rd_data          (rbd_rd_data),
    .rd_take          (rbd_rd_take),
    .rd_empty         (rbd_rd_empty),
    .bist_clk         (bist_clk),
    .bist_rst_n       (bist_rst_n),
    .bist_en          (bist_en_stage),
    .bist_start       (bist_start_stage),
    .bist_done        (collar_done[3:2]),
    .bist_fail        (collar_fail[3:2])
  );

  aldc_async_fifo output_fifo (
    .test_mode        (test_mode),
    .wr_clk           (clk_core),
    .wr_rst_n         (core_rst_n),
    .wr_flush         (core_clear),
    .wr_pointer_clear (core_pointer_clear),
    .wr_valid         (out_wr_valid),
    .wr_data          (out_wr_data),
    .wr_free          (out_wr_free),
    .wr_empty         (out_wr_empty),
    .rd_clk           (clk_buf),
    .rd_rst_n         (buf_rst_n),
    .rd_flush         (buf_clear),
    .rd_pointer_clear (buf_pointer_clear),
    .rd_valid         (out_rd_valid),
    .rd_data          (out_rd_data),
    .rd_take          (out_rd_take),
    .rd_empty         (out_rd_empty),
    .bist_clk         (bist_clk),
    .bist_rst_n       (bist_rst_n),
    .bist_en          (bist_en_stage),
    .bist_start       (bist_start_stage),
    .bist_done        (collar_done[5:4]),
    .bist_fail        (collar_fail[5:4])
  );

  // --------------------------------------------------------------------------
  // Buffer-side loss flag and status
  // --------------------------------------------------------------------------
  aldc_sync #(
    .WIDTH (2)
  ) to_buffer_sync (
    .clk      (clk_buf),
    .rst_n    (buf_rst_n),
    .async_in ({active, loss_clear_toggle}),
    .sync_out ({active_seen, toggle_seen})
  );

  always_ff @(posedge clk_buf or negedge buf_rst_n) begin
    if (!buf_rst_n) begin
      buf_empty      <= 1'b1;
      active_history <= '0;
    end else begin
      buf_empty      <= ~rec_holding & ~rbd_holding & ~out_holding
                      & rec_wr_empty & rbd_wr_empty & out_rd_empty;
      active_history <= {active_history[0], active_seen};
    end
  end

  // Held through rst_buf_n and the flush that follows, so that the core side
  // decides LOSS on what this side held when the reset asserted
  always_ff @(posedge clk_buf) begin
    if (!buf_flush) begin
      buf_activity <= rec_in_record | rbd_in_record | out_record_open
                    | rec_holding | rbd_holding | out_holding
                    | ~rec_wr_empty | ~rbd_wr_empty | ~out_rd_empty;
    end
  end

  // A core reset can also flip the toggle. A change therefore counts only
  // when no flush has followed it within three cycles.
  always_ff @(posedge clk_buf or negedge buf_rst_n) begin
    if (!buf_rst_n) begin
      buf_loss     <= 1'b0;
      toggle_taken <= 1'b0;
      toggle_age   <= '0;
    end else begin
      if (buf_flush) begin
        toggle_taken <= toggle_seen;
        toggle_age   <= '0;
      end else if (toggle_seen != toggle_taken) begin
        toggle_age <= toggle_age + 2'd1;
        if (toggle_age == 2'd3) begin
          toggle_taken <= toggle_seen;
          toggle_age   <= '0;
        end
      end else begin
        toggle_age <= '0;
      end

      // A word taken while the flush runs is lost as well
      if ((buf_flush_start && (active_seen || (active_history != 2'b00) || buf_activity))
          || (buf_flush && (rec_holding || rbd_holding))) begin
        buf_loss <= 1'b1;
      end else if (!buf_flush && toggle_seen != toggle_taken && toggle_age == 2'd3) begin
        buf_loss <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core-side status
  // --------------------------------------------------------------------------
  aldc_sync #(
    .WIDTH (3)
  ) to_core_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in ({buf_loss, buf_activity, buf_empty}),
    .sync_out ({remote_loss, remote_activity, buf_empty_seen})
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remote_history <= '0;
    end else begin
      remote_history <= {remote_history[0], remote_activity};
    end
  end

  assign fifos_empty = rec_rd_empty & rbd_rd_empty & out_wr_empty & buf_empty_seen;

  // --------------------------------------------------------------------------
  // Channel control
  // --------------------------------------------------------------------------
  aldc_chan_ctrl control (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .flush                  (core_flush),
    .flush_start            (core_flush_start),
    .remote_busy            (remote_activity | (remote_history != 2'b00)),
    .remote_loss            (remote_loss),
    .loss_clear_toggle      (loss_clear_toggle),
    .active                 (active),
    .fifos_empty            (fifos_empty),
    .bist_active            (bist_active),
    .bist_mask_all          (bist_mask_all),
    .quiet                  (quiet),
    .engine_rst_n           (engine_rst_n),
    .reg_write              (reg_write),
    .reg_word               (reg_word),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (control_rdata),
    .irq_rebuild_done       (irq_rebuild_done),
    .irq_error              (irq_error),
    .irq_loss               (irq_loss),
    .encoder_enable         (encoder_enable),
    .encoder_hold           (encoder_hold),
    .encoder_start          (encoder_start),
    .encoder_start_append   (encoder_start_append),
    .encoder_start_position (encoder_start_position),
    .encoder_mask_all       (encoder_mask_all),
    .encoder_idle           (encoder_idle),
    .encoder_record_open    (encoder_record_open),
    .encoder_position       (encoder_position),
    .encoder_byte_pulse     (encoder_byte_pulse),
    .encoder_word_pulse     (encoder_word_pulse),
    .encoder_record_pulse   (encoder_record_pulse),
    .rebuild_start          (rebuild_start),
    .index_count            (index_count),
    .index_head             (index_head),
    .rebuild_abort          (rebuild_abort),
    .stop_refill            (stop_refill),
    .decode_busy            (decode_busy),
    .refill_busy            (refill_busy),
    .rebuild_done           (rebuild_done),
    .replay_bytes           (replay_bytes),
    .rebuild_error          (rebuild_error),
    .error_bits             (error_bits),
    .index_tail             (index_tail)
  );

  // --------------------------------------------------------------------------
  // Match engine and rebuild
  // --------------------------------------------------------------------------
  aldc_encoder encoder (
    .clk              (clk_core),
    .rst_n            (engine_rst_n),
    .register_rst_n   (core_rst_n),
    .test_mode        (test_mode),
    .rec_valid        (rec_rd_valid),
    .rec_word         (rec_rd_data),
    .rec_take         (rec_rd_take),
    .out_valid        (out_wr_valid),
    .out_word         (out_wr_data),
    .out_free         (out_wr_free),
    .enable           (encoder_enable),
    .hold             (encoder_hold),
    .start            (encoder_start),
    .start_append     (encoder_start_append),
    .start_position   (encoder_start_position),
    .mask_all         (encoder_mask_all),
    .idle             (encoder_idle),
    .record_open      (encoder_record_open),
    .position         (encoder_position),
    .byte_pulse       (encoder_byte_pulse),
    .word_pulse       (encoder_word_pulse),
    .record_pulse     (encoder_record_pulse),
    .refill_write     (refill_write),
    .refill_word      (refill_word),
    .refill_lanes     (refill_lanes),
    .refill_data      (refill_data),
    .refill_done_full (refill_done_full),
    .written_count    (written_count),
    .writing          (writing),
    .write_row        (write_row)
  );

  aldc_rebuild rebuild (
    .clk              (clk_core),
    .rst_n            (engine_rst_n),
    .register_rst_n   (core_rst_n),
    .test_mode        (test_mode),
    .rbd_valid        (rbd_rd_valid),
    .rbd_word         (rbd_rd_data),
    .rbd_take         (rbd_rd_take),
    .start            (rebuild_start),
    .index_count      (index_count),
    .index_head       (index_head),
    .index_tail       (index_tail),
    .abort            (rebuild_abort),
    .stop_refill      (stop_refill),
    .decode_busy      (decode_busy),
    .refill_busy      (refill_busy),
    .done             (rebuild_done),
    .replay_bytes     (replay_bytes),
    .error            (rebuild_error),
    .error_bits       (error_bits),
    .refill_write     (refill_write),
    .refill_word      (refill_word),
    .refill_lanes     (refill_lanes),
    .refill_data      (refill_data),
    .refill_done_full (refill_done_full),
    .written_count    (written_count),
    .writing          (writing),
    .write_row        (write_row),
    .index_req        (index_req),
    .index_wr         (index_wr),
    .index_addr       (index_addr),
    .index_wdata      (index_wdata),
    .index_ack        (index_ack),
    .index_rdata      (index_rdata),
    .bist_clk         (bist_clk),
    .bist_rst_n       (bist_rst_n),
    .bist_en          (bist_en_stage),
    .bist_start       (bist_start_stage),
    .bist_done        (collar_done[7:6]),
    .bist_fail        (collar_fail[7:6])
  );

endmodule
