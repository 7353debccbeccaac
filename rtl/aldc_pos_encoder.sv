// ----------------------------------------------------------------------------
// aldc_pos_encoder.sv : pipelined lowest match row encoder
// ----------------------------------------------------------------------------

module aldc_pos_encoder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          sample,
  input  logic [1023:0] match,
  output logic [9:0]    end_row
);

  logic            sample_segment;
  logic            sample_group;
  logic            segment_clock;
  logic            group_clock;
  logic            row_clock;

  logic [30:0]     segment_any;
  logic [4:0]      segment_index [32];
  logic [2:0]      group_any;
  logic [7:0]      group_index   [4];
  logic [2:0]      group_segment [4];
  logic [1:0]      lowest_group;

  // Lowest set bit of 32, the top bit is implied when no other is set
  function automatic logic [4:0] lowest_of_32(input logic [30:0] bits);
    logic [14:0] half;
    logic [6:0]  quarter;
    logic [2:0]  eighth;
    lowest_of_32[4] = ~|bits[15:0];
    half            = lowest_of_32[4] ? bits[30:16] : bits[14:0];
    lowest_of_32[3] = ~|half[7:0];
    quarter         = lowest_of_32[3] ? half[14:8] : half[6:0];
    lowest_of_32[2] = ~|quarter[3:0];
    eighth          = lowest_of_32[2] ? quarter[6:4] : quarter[2:0];
    lowest_of_32[1] = ~|eighth[1:0];
    lowest_of_32[0] = lowest_of_32[1] ? ~eighth[2] : ~eighth[0];
  endfunction

  // Lowest set bit of 8, the top bit is implied
  function automatic logic [2:0] lowest_of_8(input logic [6:0] bits);
    logic [2:0] half;
    lowest_of_8[2] = ~|bits[3:0];
    half           = lowest_of_8[2] ? bits[6:4] : bits[2:0];
    lowest_of_8[1] = ~|half[1:0];
    lowest_of_8[0] = lowest_of_8[1] ? ~half[2] : ~half[0];
  endfunction

  // Stage enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_segment <= 1'b0;
      sample_group   <= 1'b0;
    end else begin
      sample_segment <= sample;
      sample_group   <= sample_segment;
    end
  end

  aldc_clock_gate segment_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (test_mode),
    .gated_clk   (segment_clock)
  );

  aldc_clock_gate group_gate (
    .clk         (clk),
    .enable      (sample_segment),
    .test_enable (test_mode),
    .gated_clk   (group_clock)
  );

  aldc_clock_gate row_gate (
    .clk         (clk),
    .enable      (sample_group),
    .test_enable (test_mode),
    .gated_clk   (row_clock)
  );

  // Stage 1, within each segment, segment 31 when no other holds a match
  always_ff @(posedge segment_clock) begin
    for (int segment = 0; segment < 31; segment++) begin
      segment_any[segment] <= |match[32 * segment +: 32];
    end
    for (int segment = 0; segment < 32; segment++) begin
      segment_index[segment] <= lowest_of_32(match[32 * segment +: 31]);
    end
  end

  // Stage 2, within each group of eight segments
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_segment[group] = lowest_of_8(segment_any[8 * group +: 7]);
    end
  end

  always_ff @(posedge group_clock) begin
    for (int group = 0; group < 3; group++) begin
      group_any[group] <= |segment_any[8 * group +: 8];
    end
    for (int group = 0; group < 4; group++) begin
      group_index[group] <= {group_segment[group], segment_index[8 * group + int'(group_segment[group])]};
    end
  end

  // Stage 3, across the groups, group 3 when no other holds a match
  assign lowest_group[1] = ~|group_any[1:0];
  assign lowest_group[0] = lowest_group[1] ? ~group_any[2] : ~group_any[0];

  always_ff @(posedge row_clock) begin
    end_row <= {lowest_group, group_index[lowest_group]};
  end

endmodule
