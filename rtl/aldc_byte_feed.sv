// ----------------------------------------------------------------------------
// aldc_byte_feed.sv : record words to one byte a cycle
// ----------------------------------------------------------------------------

module aldc_byte_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_rst_n,

  // record FIFO, show-ahead
  input  logic        rec_valid,
  input  logic [34:0] rec_word,
  output logic        rec_take,

  // output FIFO room
  input  logic [8:0]  out_free,

  // control
  input  logic        enable,
  input  logic        hold,
  input  logic        start,
  input  logic [31:0] start_position,

  // byte to the broadcast stage
  output logic        feed_valid,
  output logic [7:0]  feed_byte,
  output logic        feed_first,
  output logic        feed_last,
  output logic [9:0]  feed_row,

  output logic [31:0] position,
  output logic        record_open
);

  // Bytes stop below 32 free words. Up to 14 bytes can still be issued or in
  // flight from the feed to the output register after out_free drops, each
  // gives at most one word, a record tail can add two more, and the packer
  // queue holds four.
  localparam logic [8:0] OUT_RESERVE = 9'd32;

  logic       room;
  logic [1:0] byte_index;
  logic [1:0] final_index;
  logic       final_byte;
  logic       record_final;
  logic       issue;
  logic [7:0] selected;
  logic       position_low_full;

  // Output room, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= out_free >= OUT_RESERVE;
    end
  end

  // Byte of the head word
  always_comb begin
    case (byte_index)
      2'd0:    selected = rec_word[31:24];
      2'd1:    selected = rec_word[23:16];
      2'd2:    selected = rec_word[15:8];
      default: selected = rec_word[7:0];
    endcase
  end

  assign final_index  = rec_word[32] ? rec_word[34:33] : 2'd3;
  assign final_byte   = byte_index == final_index;
  assign record_final = rec_word[32] & final_byte;

  // A new record starts only while enabled and not held
  assign issue    = rec_valid & room & ~start & (record_open | (enable & ~hold));
  assign rec_take = issue & final_byte;

  // Word and record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index  <= 2'd0;
      record_open <= 1'b0;
    end else if (start) begin
      byte_index  <= 2'd0;
      record_open <= 1'b0;
    end else if (issue) begin
      byte_index  <= final_byte ? 2'd0 : byte_index + 2'd1;
      record_open <= ~record_final;
    end
  end

  // Position, the POSITION register
  // A flush resets the engine but leaves the register, so only the channel
  // reset clears it. The upper half carries from a flag of a full lower half,
  // which keeps the increment off a 32-bit carry chain.
  always_ff @(posedge clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      position          <= 32'd0;
      position_low_full <= 1'b0;
    end else if (start) begin
      position          <= start_position;
      position_low_full <= start_position[15:0] == 16'hFFFF;
    end else if (issue) begin
      position[15:0]    <= position[15:0] + 16'd1;
      position[31:16]   <= position[31:16] + {15'd0, position_low_full};
      position_low_full <= position[15:0] == 16'hFFFE;
    end
  end

  // Feed register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    feed_byte  <= selected;
    feed_first <= ~record_open;
    feed_last  <= record_final;
    feed_row   <= position[9:0];
  end

endmodule
