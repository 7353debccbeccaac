// ----------------------------------------------------------------------------
// aldc_refill.sv : shadow history into the compare rows
// ----------------------------------------------------------------------------

module aldc_refill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // control
  input  logic        launch,
  input  logic [31:0] replay_bytes,
  input  logic        stop,
  output logic        busy,

  // shadow history port B
  output logic        shadow_read,
  output logic [7:0]  shadow_read_word,
  input  logic [31:0] shadow_read_data,

  // rows of the encoder
  output logic        refill_write,
  output logic [7:0]  refill_word,
  output logic [3:0]  refill_lanes,
  output logic [31:0] refill_data,
  output logic        refill_done_full,
  input  logic [10:0] written_count,
  input  logic        writing,
  input  logic [9:0]  write_row
);

  logic        start_refill;
  logic [9:0]  newest_row;
  logic        full;
  logic [9:0]  base_row;
  logic [7:0]  issue_word;
  logic [8:0]  issue_left;
  logic        issue_first;
  logic [3:0]  first_lanes;
  logic        read_word;

  logic        stage1_valid;
  logic [7:0]  stage1_word;
  logic [3:0]  stage1_range;
  logic        stage1_last;
  logic [3:0]  stage1_written;

  logic        stage2_valid;
  logic [7:0]  stage2_word;
  logic [3:0]  stage2_lanes;
  logic [3:0]  stage2_written;
  logic        stage2_last;
  logic [3:0]  stage2_now;
  logic [3:0]  lanes;
  logic        all_written;
  logic        finished;
  logic        full_held;
  logic        clock_start;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // Refill copies positions R - 1 down to max(0, R - 1024). With R below
  // 1024 the first word holds rows above R - 1 that were never replayed.
  assign start_refill = launch & (replay_bytes != 32'd0) & ~stop;
  assign newest_row   = replay_bytes[9:0] - 10'd1;
  assign full         = replay_bytes[31:10] != 22'd0;

  aldc_clock_gate gate_start (
    .clk         (clk),
    .enable      (start_refill),
    .test_enable (test_mode),
    .gated_clk   (clock_start)
  );

  always_ff @(posedge clock_start or negedge rst_n) begin
    if (!rst_n) begin
      base_row    <= 10'd0;
      first_lanes <= 4'h0;
      full_held   <= 1'b0;
    end else begin
      base_row  <= replay_bytes[9:0];
      full_held <= full;
      if (full) begin
        first_lanes <= 4'hF;
      end else begin
        first_lanes <= {newest_row[1:0] == 2'd3, newest_row[1], newest_row[1:0] != 2'd0, 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reads, newest word first
  // --------------------------------------------------------------------------

  assign read_word        = busy & (issue_left != 9'd0);
  assign shadow_read      = read_word;
  assign shadow_read_word = issue_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word  <= 8'd0;
      issue_left  <= 9'd0;
      issue_first <= 1'b0;
    end else if (start_refill) begin
      issue_word  <= newest_row[9:2];
      issue_left  <= full ? 9'd256 : {1'b0, newest_row[9:2]} + 9'd1;
      issue_first <= 1'b1;
    end else if (read_word) begin
      issue_word  <= issue_word - 8'd1;
      issue_left  <= issue_left - 9'd1;
      issue_first <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Encoder rows, one cycle ahead
  // --------------------------------------------------------------------------

  // The encoder writes rows (R + i) mod 1024 for i below written_count. Rows
  // written up to the end of this cycle are found here, and the row written
  // in the cycle of the refill write itself is removed at the output.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0] row;
      logic [9:0] distance;
      row                  = {stage1_word, lane[1:0]};
      distance             = row - base_row;
      stage1_written[lane] = ({1'b0, distance} < written_count) | (writing & (write_row == row));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_word & ~stop;
      stage2_valid <= stage1_valid & busy & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word    <= issue_word;
    stage1_range   <= issue_first ? first_lanes : 4'hF;
    stage1_last    <= issue_left == 9'd1;
    stage2_word    <= stage1_word;
    stage2_lanes   <= stage1_range & ~stage1_written;
    stage2_written <= stage1_written;
    stage2_last    <= stage1_last;
  end

  // --------------------------------------------------------------------------
  // Row write and stop
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stage2_now[lane] = writing & (write_row == {stage2_word, lane[1:0]});
    end
  end

  assign lanes       = stage2_lanes & ~stage2_now;
  assign all_written = (stage2_written | stage2_now) == 4'hF;
  assign finished    = stage2_valid & (all_written | stage2_last);

  assign refill_write     = busy & stage2_valid & ~stop & (lanes != 4'h0);
  assign refill_word      = stage2_word;
  assign refill_lanes     = lanes;
  assign refill_data      = shadow_read_data;
  assign refill_done_full = busy & stage2_valid & stage2_last & ~all_written & full_held & ~stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start_refill) begin
      busy <= 1'b1;
    end else if (stop | finished) begin
      busy <= 1'b0;
    end
  end

endmodule
