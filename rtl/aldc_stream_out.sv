// ----------------------------------------------------------------------------
// aldc_stream_out.sv : buffer-side compressed output port
// ----------------------------------------------------------------------------

module aldc_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        stop,
  input  logic        stopping,

  // FIFO read side
  input  logic        rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rd_take,

  // port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_abort,

  // status
  output logic        record_open,
  output logic        holding
);

  // Abort code 0xFFE behind a 1 flag, then zero fill
  localparam logic [33:0] ABORT_WORD = {1'b1, 1'b1, 32'hFFF0_0000};

  logic [33:0] entry [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic        abort_pending;
  logic        halted;
  logic        load;
  logic        offer;
  logic        pop;
  logic [33:0] next_word;
  logic        output_clk;

  // Two-entry buffer ahead of the output register
  assign rd_take = rd_valid & ~flush & ~stop & (count != 2'd2);

  for (genvar i = 0; i < 2; i++) begin : buffer_entry
    logic        entry_clk;
    logic [33:0] stored;

    aldc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (rd_take & (write_index == i[0])),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rd_data[33:0];
    end

    assign entry[i] = stored;
  end

  // Valid falls on the exchange's stopping term ahead of the stop copy, so
  // that the port shuts by the third edge after the other domain's reset
  assign halted    = stop | stopping;

  // cmp_ready reaches only the load enable and the buffer's read side
  assign load      = out_ready | ~out_valid;
  assign offer     = ~halted & (abort_pending | (count != 2'd0));
  assign pop       = load & ~halted & ~abort_pending & (count != 2'd0);
  assign next_word = abort_pending ? ABORT_WORD : entry[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index   <= 1'b0;
      read_index    <= 1'b0;
      count         <= '0;
      abort_pending <= 1'b1;
      out_valid     <= 1'b0;
    end else if (flush) begin
      write_index   <= 1'b0;
      read_index    <= 1'b0;
      count         <= '0;
      abort_pending <= 1'b1;
      out_valid     <= 1'b0;
    end else begin
      if (rd_take) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
      count <= count + {1'b0, rd_take} - {1'b0, pop};
      if (load && !halted) begin
        abort_pending <= 1'b0;
      end
      if (load || stopping) begin
        out_valid <= offer;
      end
    end
  end

  // Output register
  aldc_clock_gate output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_abort, out_last, out_data} <= next_word;
  end

  // Record open at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
    end else if (out_valid && out_ready) begin
      record_open <= ~out_last;
    end
  end

  assign holding = out_valid | (count != 2'd0);

endmodule
