// ----------------------------------------------------------------------------
// aldc_async_fifo.sv : 256 x 64 dual-clock FIFO over two SRAMs
// ----------------------------------------------------------------------------

module aldc_async_fifo (
  input  logic        test_mode,

  // write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_flush,
  input  logic        wr_pointer_clear,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [8:0]  wr_free,
  output logic        wr_empty,

  // read side, show-ahead
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_flush,
  input  logic        rd_pointer_clear,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_take,
  output logic        rd_empty,

  // BIST of both banks
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  function automatic logic [8:0] to_gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  write_next;
  logic [8:0]  read_gray_seen;
  logic [8:0]  read_pointer_seen;
  logic        write_pointer_enable;
  logic        write_pointer_clk;

  logic [8:0]  read_pointer;
  logic [8:0]  read_gray;
  logic [8:0]  read_next;
  logic [8:0]  write_gray_seen;
  logic        read_pointer_enable;
  logic        read_pointer_clk;
  logic        stored_available;
  logic [2:0]  occupancy;
  logic        issue;

  logic        in_flight;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [63:0] macro_dout;
  logic [1:0]  hold_count;
  logic [63:0] hold_first;
  logic [63:0] hold_second;

  logic        pop_hold;
  logic        pop_capture;
  logic        push;
  logic        hold_first_load;
  logic        hold_second_load;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  assign write_next           = write_pointer + {8'd0, wr_valid};
  assign write_pointer_enable = wr_valid | wr_pointer_clear;

  aldc_clock_gate write_pointer_gate (
    .clk         (wr_clk),
    .enable      (write_pointer_enable),
    .test_enable (test_mode),
    .gated_clk   (write_pointer_clk)
  );

  // No reset, so that a reset of this side alone never moves the pointer under
  // the running side. The flush exchange clears it once both sides are closed.
  always_ff @(posedge write_pointer_clk) begin
    if (wr_pointer_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end
  end

  aldc_sync #(
    .WIDTH (9)
  ) read_gray_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  // Free space lags the reader by a cycle more, so it never overstates
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_pointer_seen <= '0;
      wr_free           <= '0;
      wr_empty          <= 1'b1;
    end else begin
      read_pointer_seen <= from_gray(read_gray_seen);
      if (wr_flush) begin
        wr_free  <= '0;
        wr_empty <= 1'b1;
      end else begin
        wr_free  <= 9'd256 - (write_next - read_pointer_seen);
        wr_empty <= (write_next == read_pointer_seen);
      end
    end
  end

  always @(posedge wr_clk) begin
    if (wr_valid) begin
      assert (wr_free != 9'd0)
        else $error("aldc_async_fifo: write with no free entry");
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  aldc_sync #(
    .WIDTH (9)
  ) write_gray_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  // Three places (capture and two holds) cover the two-cycle read latency
  assign stored_available    = (write_gray_seen != read_gray);
  assign occupancy           = {1'b0, hold_count} + {2'b00, capture_valid} + {2'b00, in_flight};
  assign issue               = ~rd_flush & stored_available & (occupancy <= 3'd2);
  assign read_next           = read_pointer + 9'd1;
  assign read_pointer_enable = issue | rd_pointer_clear;

  aldc_clock_gate read_pointer_gate (
    .clk         (rd_clk),
    .enable      (read_pointer_enable),
    .test_enable (test_mode),
    .gated_clk   (read_pointer_clk)
  );

  // The writer may reuse an entry as soon as its read is issued. No reset, as
  // on the write side, and rd_flush stops the reads that would move it.
  always_ff @(posedge read_pointer_clk) begin
    if (rd_pointer_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= to_gray(read_next);
    end
  end

  // Head queue bookkeeping
  assign pop_hold        = rd_take & (hold_count != 2'd0);
  assign pop_capture     = rd_take & (hold_count == 2'd0);
  assign push            = in_flight & capture_valid & ~pop_capture;
  assign hold_first_load  = (push & ((hold_count == 2'd0) | ((hold_count == 2'd1) & pop_hold)))
                          | (pop_hold & (hold_count == 2'd2));
  assign hold_second_load = push & (((hold_count == 2'd1) & ~pop_hold) | ((hold_count == 2'd2) & pop_hold));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      in_flight     <= 1'b0;
      capture_valid <= 1'b0;
      hold_count    <= '0;
    end else if (rd_flush) begin
      in_flight     <= 1'b0;
      capture_valid <= 1'b0;
      hold_count    <= '0;
    end else begin
      in_flight     <= issue;
      capture_valid <= in_flight | (capture_valid & ~pop_capture);
      hold_count    <= hold_count + {1'b0, push} - {1'b0, pop_hold};
    end
  end

  // Capture registers per bank, loaded straight from the macro pins
  for (genvar bank = 0; bank < 2; bank++) begin : capture_bank
    logic        capture_clk;
    logic [31:0] captured;

    aldc_clock_gate capture_gate (
      .clk         (rd_clk),
      .enable      (in_flight),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= macro_dout[32*bank +: 32];
    end

    assign capture_data[32*bank +: 32] = captured;
  end

  // Hold registers
  logic        hold_first_clk;
  logic        hold_second_clk;

  aldc_clock_gate hold_first_gate (
    .clk         (rd_clk),
    .enable      (hold_first_load),
    .test_enable (test_mode),
    .gated_clk   (hold_first_clk)
  );

  aldc_clock_gate hold_second_gate (
    .clk         (rd_clk),
    .enable      (hold_second_load),
    .test_enable (test_mode),
    .gated_clk   (hold_second_clk)
  );

  always_ff @(posedge hold_first_clk) begin
    hold_first <= (hold_count == 2'd2) ? hold_second : capture_data;
  end

  always_ff @(posedge hold_second_clk) begin
    hold_second <= capture_data;
  end

  // Holds are older than the capture register, which is valid whenever they are
  assign rd_valid = capture_valid;
  assign rd_data  = (hold_count != 2'd0) ? hold_first : capture_data;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_empty <= 1'b1;
    end else begin
      rd_empty <= rd_flush | (~stored_available & ~in_flight & ~capture_valid);
    end
  end

  always @(posedge rd_clk) begin
    if (rd_take) begin
      assert (rd_valid)
        else $error("aldc_async_fifo: take with no entry at the head");
    end
  end

  // --------------------------------------------------------------------------
  // Banks: 0 data word, 1 framing
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : memory_bank
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] write_port_dout;
    /* verilator lint_on UNUSEDSIGNAL */

    aldc_sram_2p memory (
      .a_clk      (wr_clk),
      .a_men      (wr_valid),
      .a_wen      (wr_valid),
      .a_ren      (1'b0),
      .a_addr     (write_pointer[7:0]),
      .a_din      (wr_data[32*bank +: 32]),
      .a_bm       ({32{1'b1}}),
      .a_dout     (write_port_dout),
      .b_clk      (rd_clk),
      .b_men      (issue),
      .b_wen      (1'b0),
      .b_ren      (issue),
      .b_addr     (read_pointer[7:0]),
      .b_din      (32'h0000_0000),
      .b_bm       (32'h0000_0000),
      .b_dout     (macro_dout[32*bank +: 32]),
      .bist_clk   (bist_clk),
      .bist_rst_n (bist_rst_n),
      .bist_en    (bist_en),
      .bist_start (bist_start),
      .bist_done  (bist_done[bank]),
      .bist_fail  (bist_fail[bank])
    );
  end

endmodule
