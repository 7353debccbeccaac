// ----------------------------------------------------------------------------
// aldc_match_array.sv : broadcast stage and 1,024 compare rows
// ----------------------------------------------------------------------------

module aldc_match_array (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // byte from the feed
  input  logic          feed_valid,
  input  logic [7:0]    feed_byte,
  input  logic          feed_first,
  input  logic          feed_last,
  input  logic [9:0]    feed_row,

  // readiness mask
  input  logic [1023:0] row_valid,

  // refill
  input  logic          refill_write,
  input  logic [7:0]    refill_word,
  input  logic [3:0]    refill_lanes,
  input  logic [31:0]   refill_data,

  // match loop
  input  logic          match_enable,
  input  logic          restart,
  output logic [31:0]   segment_any,
  output logic [1023:0] match,

  // byte in the compare stage
  output logic          compare_valid,
  output logic          compare_first,
  output logic          compare_last,
  output logic [7:0]    compare_byte,
  output logic [9:0]    compare_row
);

  logic [31:0]   write_segment;
  logic [31:0]   write_index;
  logic [255:0]  refill_hit;
  logic [1023:0] extend;

  // --------------------------------------------------------------------------
  // Broadcast stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_first <= feed_first;
    compare_last  <= feed_last;
    compare_byte  <= feed_byte;
    compare_row   <= feed_row;
  end

  // Write pointer, predecoded
  always_ff @(posedge clk) begin
    for (int segment = 0; segment < 32; segment++) begin
      write_segment[segment] <= feed_row[9:5] == 5'(segment);
      write_index[segment]   <= feed_row[4:0] == 5'(segment);
    end
  end

  // Refill word decode
  always_comb begin
    for (int word = 0; word < 256; word++) begin
      refill_hit[word] = refill_write & (refill_word == 8'(word));
    end
  end

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------

  for (genvar segment = 0; segment < 32; segment++) begin : segment_block

    logic [7:0] segment_byte;
    logic       segment_write;
    logic       match_clock;
    logic [7:0] group_any;

    // Segment copy of the byte
    always_ff @(posedge clk) begin
      segment_byte <= feed_byte;
    end

    assign segment_write = compare_valid & write_segment[segment];

    // Match flags advance only with a byte
    aldc_clock_gate match_gate (
      .clk         (clk),
      .enable      (match_enable),
      .test_enable (test_mode),
      .gated_clk   (match_clock)
    );

    // Rows
    for (genvar index = 0; index < 32; index++) begin : row_block
      localparam int ROW      = 32 * segment + index;
      localparam int PREVIOUS = (ROW + 1023) % 1024;
      localparam int LANE     = ROW % 4;

      aldc_match_row row (
        .clk            (clk),
        .test_mode      (test_mode),
        .match_clock    (match_clock),
        .encoder_write  (segment_write & write_index[index]),
        .refill_write   (refill_hit[ROW / 4] & refill_lanes[LANE]),
        .encoder_byte   (segment_byte),
        .refill_byte    (refill_data[8 * LANE +: 8]),
        .row_valid      (row_valid[ROW]),
        .match_previous (match[PREVIOUS]),
        .restart        (restart),
        .extend         (extend[ROW]),
        .match          (match[ROW])
      );
    end

    // Segment reduction, four rows per group
    for (genvar group = 0; group < 8; group++) begin : group_block
      assign group_any[group] = |extend[32 * segment + 4 * group +: 4];
    end

    assign segment_any[segment] = |group_any;

  end

endmodule
