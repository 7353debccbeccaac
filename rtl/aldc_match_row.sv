// ----------------------------------------------------------------------------
// aldc_match_row.sv : one history compare row
// ----------------------------------------------------------------------------

module aldc_match_row (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       match_clock,
  input  logic       encoder_write,
  input  logic       refill_write,
  input  logic [7:0] encoder_byte,
  input  logic [7:0] refill_byte,
  input  logic       row_valid,
  input  logic       match_previous,
  input  logic       restart,
  output logic       extend,
  output logic       match
);

  logic       write_enable;
  logic       byte_clock;
  logic [7:0] history_inverted;
  logic       equal;

  // History byte
  assign write_enable = encoder_write | refill_write;

  aldc_clock_gate byte_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (byte_clock)
  );

  // The byte is kept inverted, so the AND-OR-invert that picks the source
  // drives the flops with no inverter per bit
  always_ff @(posedge byte_clock) begin
    history_inverted <= ~(encoder_write ? encoder_byte : refill_byte);
  end

  // Masked compare against the old byte
  always_ff @(posedge clk) begin
    equal <= row_valid & ((history_inverted ^ encoder_byte) == 8'hFF);
  end

  // Match flag
  assign extend = equal & match_previous;

  always_ff @(posedge match_clock) begin
    match <= extend | (equal & restart);
  end

endmodule
