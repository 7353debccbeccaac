// ----------------------------------------------------------------------------
// aldc_dre.sv : ALDC compression engine with dictionary rebuild
// ----------------------------------------------------------------------------

module aldc_dre #(
  parameter int CHANNELS = 2
) (
  // record streams
  input  logic [CHANNELS-1:0]    rec_valid,
  output logic [CHANNELS-1:0]    rec_ready,
  input  logic [32*CHANNELS-1:0] rec_data,
  input  logic [CHANNELS-1:0]    rec_last,
  input  logic [2*CHANNELS-1:0]  rec_bytes,

  // rebuild streams
  input  logic [CHANNELS-1:0]    rbd_valid,
  output logic [CHANNELS-1:0]    rbd_ready,
  input  logic [32*CHANNELS-1:0] rbd_data,
  input  logic [CHANNELS-1:0]    rbd_last,

  // compressed streams
  output logic [CHANNELS-1:0]    cmp_valid,
  input  logic [CHANNELS-1:0]    cmp_ready,
  output logic [32*CHANNELS-1:0] cmp_data,
  output logic [CHANNELS-1:0]    cmp_last,
  output logic [CHANNELS-1:0]    cmp_abort,

  // clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_buf,
  input  logic                   rst_core_n,
  input  logic                   rst_buf_n,

  // register port
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_wr,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,

  // test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out
);

  logic                   core_rst_n;
  logic                   buf_rst_n;

  // Reset exchange, core side
  logic                   core_request;
  logic                   core_ack;
  logic                   buf_request_seen;
  logic                   buf_request_before;
  logic                   buf_ack_seen;
  logic                   core_busy;
  logic                   core_settled;
  logic                   core_flush_start;
  logic                   core_clear;
  logic                   core_peer_closed;
  logic                   core_pointer_clear;

  // Reset exchange, buffer side
  logic                   buf_request;
  logic                   buf_ack;
  logic                   core_request_seen;
  logic                   core_request_before;
  logic                   core_ack_seen;
  logic                   buf_busy;
  logic                   buf_settled;
  logic                   buf_flush_start;
  logic                   buf_closed;
  logic                   buf_closed_next;
  logic                   buf_clear_next;
  logic                   buf_pointer_clear_next;

  // BIST
  logic                   bist_active;
  logic                   bist_running;
  logic                   bist_done;
  logic                   bist_refused;
  logic                   bist_pass;
  logic [15:0]            bist_pass_bits;
  logic [15:0]            bist_fail_bits;
  logic                   bist_irq_done;
  logic                   bist_start_request;
  logic                   bist_stop;
  logic                   bist_clear;
  logic                   bist_core_clear;
  logic                   bist_stop_seen;
  logic                   bist_clear_seen;
  logic                   bist_stop_ack;
  logic                   bist_mask_all;
  logic                   bist_clk;
  logic                   bist_en;
  logic                   bist_start;
  logic [8*CHANNELS-1:0]  macro_done;
  logic [8*CHANNELS-1:0]  macro_fail;
  logic [CHANNELS-1:0]    channel_quiet;

  // Registers
  logic [CHANNELS-1:0]    chan_write;
  logic [3:0]             chan_word;
  logic [31:0]            chan_wdata;
  logic [32*CHANNELS-1:0] chan_rdata;
  logic [CHANNELS-1:0]    index_req;
  logic                   index_wr;
  logic [7:0]             index_addr;
  logic [15:0]            index_wdata;
  logic [CHANNELS-1:0]    index_ack;
  logic [16*CHANNELS-1:0] index_rdata;
  logic [CHANNELS-1:0]    irq_rebuild_done;
  logic [CHANNELS-1:0]    irq_error;
  logic [CHANNELS-1:0]    irq_loss;

  // Scan chains are stitched after placement
  assign scan_out = 16'h0000;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  aldc_reset_sync core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  aldc_reset_sync buf_reset_sync (
    .clk       (clk_buf),
    .rst_in_n  (rst_buf_n),
    .test_mode (test_mode),
    .rst_out_n (buf_rst_n)
  );

  // --------------------------------------------------------------------------
  // Flush exchange
  // --------------------------------------------------------------------------
  // Each domain requests a flush from reset until the other acknowledges, and
  // acknowledges the other's request until it falls. A domain clears its FIFO
  // pointers only once it knows that the other side has closed. LOSS is decided
  // only by a domain whose own flush has ended, because the other domain's
  // levels are not valid before its first flush at power on.
  aldc_sync #(
    .WIDTH (2)
  ) core_exchange_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in ({buf_request, buf_ack}),
    .sync_out ({buf_request_seen, buf_ack_seen})
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request       <= 1'b1;
      core_ack           <= 1'b0;
      buf_request_before <= 1'b0;
      core_busy          <= 1'b1;
      core_settled       <= 1'b0;
      core_flush_start   <= 1'b0;
      core_peer_closed   <= 1'b0;
    end else begin
      if (buf_ack_seen) begin
        core_request <= 1'b0;
      end
      if (!core_busy) begin
        core_settled <= 1'b1;
      end
      core_ack           <= buf_request_seen;
      buf_request_before <= buf_request_seen;
      core_busy          <= core_request | buf_ack_seen | buf_request_seen | core_ack;
      core_flush_start   <= buf_request_seen & ~buf_request_before & core_settled;
      core_peer_closed   <= buf_ack_seen | buf_request_seen | core_ack;
    end
  end

  assign core_clear         = core_busy | bist_core_clear;
  assign core_pointer_clear = core_peer_closed | bist_core_clear;

  aldc_sync #(
    .WIDTH (4)
  ) buf_exchange_sync (
    .clk      (clk_buf),
    .rst_n    (buf_rst_n),
    .async_in ({core_request, core_ack, bist_stop, bist_clear}),
    .sync_out ({core_request_seen, core_ack_seen, bist_stop_seen, bist_clear_seen})
  );

  always_ff @(posedge clk_buf or negedge buf_rst_n) begin
    if (!buf_rst_n) begin
      buf_request         <= 1'b1;
      buf_ack             <= 1'b0;
      core_request_before <= 1'b0;
      buf_busy            <= 1'b1;
      buf_settled         <= 1'b0;
      buf_flush_start     <= 1'b0;
      buf_closed          <= 1'b1;
      bist_stop_ack       <= 1'b0;
    end else begin
      if (core_ack_seen) begin
        buf_request <= 1'b0;
      end
      if (!buf_busy) begin
        buf_settled <= 1'b1;
      end
      buf_ack             <= core_request_seen;
      core_request_before <= core_request_seen;
      buf_busy            <= buf_request | core_ack_seen | core_request_seen | buf_ack;
      buf_flush_start     <= core_request_seen & ~core_request_before & buf_settled;
      buf_closed          <= buf_closed_next;
      bist_stop_ack       <= buf_closed & (bist_stop_seen | bist_clear_seen);
    end
  end

  // Each channel registers these in its own copies
  assign buf_closed_next        = buf_request | core_ack_seen | core_request_seen | buf_ack
                                | bist_stop_seen | bist_clear_seen | bist_stop_ack;
  assign buf_clear_next         = buf_request | core_ack_seen | core_request_seen | buf_ack | bist_clear_seen;
  assign buf_pointer_clear_next = core_ack_seen | core_request_seen | buf_ack | bist_clear_seen;

  // --------------------------------------------------------------------------
  // Registers and BIST
  // --------------------------------------------------------------------------
  aldc_regs #(
    .CHANNELS (CHANNELS)
  ) registers (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .busy             (core_busy | buf_request_seen),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .chan_write       (chan_write),
    .chan_word        (chan_word),
    .chan_wdata       (chan_wdata),
    .chan_rdata       (chan_rdata),
    .index_req        (index_req),
    .index_wr         (index_wr),
    .index_addr       (index_addr),
    .index_wdata      (index_wdata),
    .index_ack        (index_ack),
    .index_rdata      (index_rdata),
    .irq_rebuild_done (irq_rebuild_done),
    .irq_error        (irq_error),
    .irq_loss         (irq_loss),
    .bist_start       (bist_start_request),
    .bist_active      (bist_active),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_refused     (bist_refused),
    .bist_pass        (bist_pass),
    .bist_pass_bits   (bist_pass_bits),
    .bist_fail_bits   (bist_fail_bits),
    .bist_irq_done    (bist_irq_done)
  );

  aldc_bist #(
    .CHANNELS (CHANNELS)
  ) bist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .start         (bist_start_request),
    .channel_quiet (channel_quiet),
    .active        (bist_active),
    .running       (bist_running),
    .done          (bist_done),
    .refused       (bist_refused),
    .pass          (bist_pass),
    .pass_bits     (bist_pass_bits),
    .fail_bits     (bist_fail_bits),
    .irq_done      (bist_irq_done),
    .stop          (bist_stop),
    .clear         (bist_clear),
    .stop_ack      (bist_stop_ack),
    .core_clear    (bist_core_clear),
    .mask_all      (bist_mask_all),
    .bist_clk      (bist_clk),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .macro_done    (macro_done),
    .macro_fail    (macro_fail)
  );

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    aldc_channel unit (
      .clk_core               (clk_core),
      .clk_buf                (clk_buf),
      .core_rst_n             (core_rst_n),
      .buf_rst_n              (buf_rst_n),
      .test_mode              (test_mode),
      .rec_valid              (rec_valid[c]),
      .rec_ready              (rec_ready[c]),
      .rec_data               (rec_data[32*c +: 32]),
      .rec_last               (rec_last[c]),
      .rec_bytes              (rec_bytes[2*c +: 2]),
      .rbd_valid              (rbd_valid[c]),
      .rbd_ready              (rbd_ready[c]),
      .rbd_data               (rbd_data[32*c +: 32]),
      .rbd_last               (rbd_last[c]),
      .cmp_valid              (cmp_valid[c]),
      .cmp_ready              (cmp_ready[c]),
      .cmp_data               (cmp_data[32*c +: 32]),
      .cmp_last               (cmp_last[c]),
      .cmp_abort              (cmp_abort[c]),
      .buf_flush              (buf_busy),
      .buf_flush_start        (buf_flush_start),
      .buf_closed_next        (buf_closed_next),
      .buf_clear_next         (buf_clear_next),
      .buf_pointer_clear_next (buf_pointer_clear_next),
      .core_flush             (core_busy),
      .core_flush_start       (core_flush_start),
      .core_clear             (core_clear),
      .core_pointer_clear     (core_pointer_clear),
      .bist_active            (bist_active),
      .bist_mask_all          (bist_mask_all),
      .quiet                  (channel_quiet[c]),
      .bist_clk               (bist_clk),
      .bist_rst_n             (core_rst_n),
      .bist_en                (bist_en),
      .bist_start             (bist_start),
      .bist_done              (macro_done[8*c +: 8]),
      .bist_fail              (macro_fail[8*c +: 8]),
      .reg_write              (chan_write[c]),
      .reg_word               (chan_word),
      .reg_wdata              (chan_wdata),
      .reg_rdata              (chan_rdata[32*c +: 32]),
      .index_req              (index_req[c]),
      .index_wr               (index_wr),
      .index_addr             (index_addr),
      .index_wdata            (index_wdata),
      .index_ack              (index_ack[c]),
      .index_rdata            (index_rdata[16*c +: 16]),
      .irq_rebuild_done       (irq_rebuild_done[c]),
      .irq_error              (irq_error[c]),
      .irq_loss               (irq_loss[c])
    );
  end

endmodule
