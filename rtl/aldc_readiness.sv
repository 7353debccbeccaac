// ----------------------------------------------------------------------------
// aldc_readiness.sv : row readiness bitmap and thermometers
// ----------------------------------------------------------------------------

module aldc_readiness (
  input  logic          clk,
  input  logic          rst_n,

  // control
  input  logic          start,
  input  logic [9:0]    start_row,
  input  logic          mask_all,

  // encoder write in the compare stage
  input  logic          writing,
  input  logic [9:0]    write_row,

  // refill
  input  logic          refill_write,
  input  logic [7:0]    refill_word,
  input  logic          refill_done_full,

  output logic [1023:0] row_valid,
  output logic [10:0]   written_count
);

  logic [31:0] ready;
  logic        active;
  logic [4:0]  append_segment;
  logic [4:0]  append_low;
  logic        append_low_done;
  logic        partial_segment;
  logic        append_left;

  logic [4:0]  write_segment;
  logic [4:0]  write_index;
  logic        segment_done;
  logic        refill_low;
  logic [4:0]  refill_segment;
  logic        refill_append;
  logic        low_done_next;
  logic        left_next;
  logic        append_ready;
  logic [31:0] ready_set;
  logic [4:0]  low;
  logic [31:0] encoder_rows;
  logic [31:0] append_rows;
  logic [31:0] encoder_select;
  logic [31:0] append_select;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  assign write_segment = write_row[9:5];
  assign write_index   = write_row[4:0];
  assign segment_done  = writing & (write_index == 5'd31);

  assign refill_low     = refill_write & (refill_word[2:0] == 3'd0);
  assign refill_segment = refill_word[7:3];
  assign refill_append  = refill_low & (refill_segment == append_segment);

  // The first segment after an unaligned start is never written from row 0
  assign low_done_next = append_low_done | refill_append;
  assign left_next     = append_left | (segment_done & partial_segment);
  assign append_ready  = (low_done_next & left_next) | refill_done_full;

  always_comb begin
    for (int segment = 0; segment < 32; segment++) begin
      ready_set[segment] = 1'b0;
      if (segment_done & ~partial_segment & (write_segment == 5'(segment))) begin
        ready_set[segment] = 1'b1;
      end
      if (refill_low & (refill_segment == 5'(segment)) & (append_segment != 5'(segment))) begin
        ready_set[segment] = 1'b1;
      end
      if (append_ready & (append_segment == 5'(segment))) begin
        ready_set[segment] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready           <= 32'd0;
      active          <= 1'b0;
      append_segment  <= 5'd0;
      append_low      <= 5'd0;
      append_low_done <= 1'b0;
      partial_segment <= 1'b0;
      append_left     <= 1'b0;
    end else if (mask_all) begin
      ready           <= 32'd0;
      active          <= 1'b0;
      append_low_done <= 1'b0;
      partial_segment <= 1'b0;
      append_left     <= 1'b0;
    end else if (start) begin
      ready           <= 32'd0;
      active          <= 1'b1;
      append_segment  <= start_row[9:5];
      append_low      <= start_row[4:0];
      append_low_done <= start_row[4:0] == 5'd0;
      partial_segment <= start_row[4:0] != 5'd0;
      append_left     <= 1'b0;
    end else begin
      ready           <= ready | ready_set;
      append_low_done <= low_done_next;
      append_left     <= left_next;
      if (segment_done) begin
        partial_segment <= 1'b0;
      end
    end
  end

  // Encoder writes since the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= 11'd0;
    end else if (start) begin
      written_count <= 11'd0;
    end else if (writing & ~written_count[10]) begin
      written_count <= written_count + 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Row mask
  // --------------------------------------------------------------------------

  assign low = partial_segment ? append_low : 5'd0;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      encoder_rows[index]   = (5'(index) >= low) & (5'(index) < write_index);
      append_rows[index]    = 5'(index) < append_low;
      encoder_select[index] = active & (write_segment == 5'(index));
      append_select[index]  = active & append_low_done & (append_segment == 5'(index));
    end
  end

  always_comb begin
    for (int row = 0; row < 1024; row++) begin
      row_valid[row] = ready[row / 32]
                     | (encoder_select[row / 32] & encoder_rows[row % 32])
                     | (append_select[row / 32] & append_rows[row % 32]);
    end
  end

endmodule
