// ----------------------------------------------------------------------------
// aldc_match_ctrl.sv : any-match, restart, string length and tokens
// ----------------------------------------------------------------------------

module aldc_match_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // byte in the compare stage
  input  logic        compare_valid,
  input  logic        compare_first,
  input  logic        compare_last,
  input  logic [7:0]  compare_byte,

  // match loop
  input  logic [31:0] segment_any,
  output logic        match_enable,
  output logic        restart,
  output logic        sample,

  // token of an ended string and end marker
  output logic        token_valid,
  output logic        token_string,
  output logic        token_literal,
  output logic [8:0]  token_length,
  output logic [7:0]  token_byte,
  output logic        token_end,

  output logic        busy
);

  localparam logic [8:0] LENGTH_LIMIT = 9'd271;

  logic       current_valid;
  logic       current_first;
  logic       current_last;
  logic [7:0] current_byte;
  logic       flush;
  logic [8:0] length;
  logic       length_full;
  logic [7:0] last_byte;
  logic       last_byte_clock;

  logic [7:0] group_any;
  logic       any;
  logic       string_end;
  logic       emit;
  logic [8:0] length_next;
  logic       length_full_next;

  // --------------------------------------------------------------------------
  // Match stage registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_first <= 1'b0;
      current_last  <= 1'b0;
    end else begin
      current_valid <= compare_valid;
      current_first <= compare_first;
      current_last  <= compare_last;
    end
  end

  always_ff @(posedge clk) begin
    current_byte <= compare_byte;
  end

  // --------------------------------------------------------------------------
  // Restart
  // --------------------------------------------------------------------------

  // Any-match tree, four segments per group
  for (genvar group = 0; group < 8; group++) begin : group_block
    assign group_any[group] = |segment_any[4 * group +: 4];
  end

  assign any = |group_any;

  // Only the tree and this gate lie in the loop, the other terms are flops
  assign restart = ~any | current_first | flush | length_full;

  assign match_enable = current_valid;
  assign sample       = current_valid | flush;

  // --------------------------------------------------------------------------
  // String length
  // --------------------------------------------------------------------------

  assign string_end = flush | (current_valid & restart);
  assign emit       = string_end & (length != 9'd0);

  always_comb begin
    if (current_valid) begin
      length_next = restart ? 9'd1 : length + 9'd1;
    end else if (flush) begin
      length_next = 9'd0;
    end else begin
      length_next = length;
    end
  end

  always_comb begin
    if (current_valid) begin
      length_full_next = ~restart & (length == LENGTH_LIMIT - 9'd1);
    end else begin
      length_full_next = ~flush & length_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length      <= 9'd0;
      length_full <= 1'b0;
      flush       <= 1'b0;
    end else begin
      length      <= length_next;
      length_full <= length_full_next;
      flush       <= current_valid & current_last;
    end
  end

  // Byte of a one-byte string
  aldc_clock_gate last_byte_gate (
    .clk         (clk),
    .enable      (current_valid),
    .test_enable (test_mode),
    .gated_clk   (last_byte_clock)
  );

  always_ff @(posedge last_byte_clock) begin
    last_byte <= current_byte;
  end

  // --------------------------------------------------------------------------
  // Token
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid  <= 1'b0;
      token_string <= 1'b0;
      token_end    <= 1'b0;
    end else begin
      token_valid  <= emit | flush;
      token_string <= emit;
      token_end    <= flush;
    end
  end

  always_ff @(posedge clk) begin
    token_literal <= length == 9'd1;
    token_length  <= length;
    token_byte    <= last_byte;
  end

  assign busy = current_valid | flush | token_valid;

endmodule
