// ----------------------------------------------------------------------------
// aldc_bist_collar.sv : March C- engine beside one SRAM macro
// ----------------------------------------------------------------------------

module aldc_bist_collar #(
  parameter int WIDTH  = 32,
  parameter bit PORT_B = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] read_data_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             memory_enable,
  output logic             write_enable,
  output logic             read_enable,
  output logic [7:0]       address,
  output logic [WIDTH-1:0] write_data,
  output logic             done,
  output logic             fail
);

  // Step counter {element, address count, phase}
  localparam logic [11:0] LAST_STEP = {3'd5, 8'hFF, 1'b1};

  logic [11:0] step;
  logic [2:0]  element;
  logic [7:0]  count;
  logic        phase;
  logic        start_stage;
  logic        running;
  logic        started;
  logic        expected;
  logic [2:0]  read_pipe;
  logic [2:0]  expect_pipe;
  logic        mismatch;
  logic [WIDTH-1:0] read_capture;
  logic [WIDTH-1:0] read_capture_b;

  assign element = step[11:9];
  assign count   = step[8:1];
  assign phase   = step[0];

  // Start arrives from the channel and is registered once more at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage <= 1'b0;
    end else begin
      start_stage <= start;
    end
  end

  // The counter runs freely on the gated clock, so it needs no enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start_stage) begin
      step <= '0;
    end else begin
      step <= step + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      started <= 1'b0;
    end else if (start_stage) begin
      running <= 1'b1;
      started <= 1'b1;
    end else if (step == LAST_STEP) begin
      running <= 1'b0;
    end
  end

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign read_enable   = running & ~phase & (element != 3'd0);
  assign write_enable  = running & (phase ? (element != 3'd5) : (element == 3'd0));
  assign memory_enable = read_enable | write_enable;
  assign address       = (element >= 3'd3) ? ~count : count;
  assign write_data    = {WIDTH{element[0]}};
  assign expected      = ~element[0];

  // Read data capture at the macro pins, at every BIST clock edge. The
  // macro holds its read data until the next read, which comes two cycles
  // later, so the capture two edges after a read holds that read's word, and
  // the one after one edge is never compared. Port B reads every word
  // together with port A.
  always_ff @(posedge clk) begin
    read_capture <= read_data;
  end

  if (PORT_B) begin : two_ports
    always_ff @(posedge clk) begin
      read_capture_b <= read_data_b;
    end
    assign mismatch = (read_capture != {WIDTH{expect_pipe[2]}}) | (read_capture_b != {WIDTH{expect_pipe[2]}});
  end else begin : one_port
    assign read_capture_b = '0;
    assign mismatch       = read_capture != {WIDTH{expect_pipe[2]}};
  end

  // The compare relies on no read in the cycle after a read
  always @(posedge clk) begin
    if (rst_n && read_pipe[0]) begin
      assert (!read_enable)
        else $error("aldc_bist_collar: read in the cycle after a read");
    end
  end

  // Compare one cycle after the capture, three after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe   <= '0;
      expect_pipe <= '0;
    end else begin
      read_pipe   <= {read_pipe[1:0], read_enable};
      expect_pipe <= {expect_pipe[1:0], expected};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else if (start_stage) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      // An unknown read word leaves fail unknown rather than passing
      fail <= fail | (read_pipe[2] & mismatch);
      if (started && !running && (read_pipe == 3'b000)) begin
        done <= 1'b1;
      end
    end
  end

endmodule
