// ----------------------------------------------------------------------------
// aldc_token_packer.sv : token coding and packing into words
// ----------------------------------------------------------------------------

module aldc_token_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // token from match control
  input  logic        token_valid,
  input  logic        token_string,
  input  logic        token_literal,
  input  logic [8:0]  token_length,
  input  logic [7:0]  token_byte,
  input  logic        token_end,

  // lowest end row, two cycles after the token
  input  logic [9:0]  end_row,

  // output FIFO write
  output logic        out_valid,
  output logic [63:0] out_word,

  output logic        word_pulse,
  output logic        record_pulse,
  output logic        busy
);

  localparam logic [12:0] END_MARKER = 13'h1FFF;
  localparam int          DEPTH      = 4;

  logic        delay_valid;
  logic        delay_string;
  logic        delay_literal;
  logic [8:0]  delay_length;
  logic [7:0]  delay_byte;
  logic        delay_end;

  logic        coded_valid;
  logic        coded_string;
  logic        coded_literal;
  logic [8:0]  coded_length;
  logic [7:0]  coded_byte;
  logic        coded_end;

  logic [9:0]  displacement;
  logic [22:0] token_field;
  logic [4:0]  token_size;
  logic [35:0] marker_field;

  logic        chunk_valid;
  logic [35:0] chunk_bits;
  logic [5:0]  chunk_size;
  logic        chunk_last;

  logic [31:0] partial;
  logic [4:0]  fill;
  logic        partial_clock;
  logic [95:0] merged;
  logic [6:0]  total;
  logic        padding;
  logic [1:0]  word_count;
  logic [31:0] packed_word [3];

  logic [32:0] queue      [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        read;
  logic [3:0]  load;
  logic [1:0]  offset     [DEPTH];

  logic        out_clock;
  logic [32:0] out_entry;

  // --------------------------------------------------------------------------
  // Alignment with the position encoder
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      coded_valid <= 1'b0;
    end else begin
      delay_valid <= token_valid;
      coded_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_string  <= token_string;
    delay_literal <= token_literal;
    delay_length  <= token_length;
    delay_byte    <= token_byte;
    delay_end     <= token_end;
    coded_string  <= delay_string;
    coded_literal <= delay_literal;
    coded_length  <= delay_length;
    coded_byte    <= delay_byte;
    coded_end     <= delay_end;
  end

  // --------------------------------------------------------------------------
  // Token coding
  // --------------------------------------------------------------------------

  assign displacement = end_row + 10'd1 - {1'b0, coded_length};

  // Fields are left aligned
  always_comb begin
    token_field = 23'd0;
    token_size  = 5'd0;
    if (coded_string & coded_literal) begin
      token_field = {1'b0, coded_byte, 14'd0};
      token_size  = 5'd9;
    end else if (coded_string & (coded_length < 9'd4)) begin
      token_field = {2'b10, coded_length[0], displacement, 10'd0};
      token_size  = 5'd13;
    end else if (coded_string & (coded_length < 9'd8)) begin
      token_field = {3'b110, coded_length[1:0], displacement, 8'd0};
      token_size  = 5'd15;
    end else if (coded_string & (coded_length < 9'd16)) begin
      token_field = {4'b1110, coded_length[2:0], displacement, 6'd0};
      token_size  = 5'd17;
    end else if (coded_string & (coded_length < 9'd32)) begin
      token_field = {5'b11110, coded_length[3:0], displacement, 4'd0};
      token_size  = 5'd19;
    end else if (coded_string) begin
      token_field = {5'b11111, 8'(coded_length - 9'd32), displacement};
      token_size  = 5'd23;
    end
  end

  assign marker_field = coded_end ? {END_MARKER, 23'd0} >> token_size : 36'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= coded_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_bits <= {token_field, 13'd0} | marker_field;
    chunk_size <= {1'b0, token_size} + (coded_end ? 6'd13 : 6'd0);
    chunk_last <= coded_end;
  end

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  // Bits below the fill level of the partial word are always zero
  assign merged = {partial, 64'd0} | ({chunk_bits, 60'd0} >> fill);
  assign total  = {2'd0, fill} + {1'd0, chunk_size};

  // The end marker pads to the word boundary
  assign padding    = chunk_last & (total[4:0] != 5'd0);
  assign word_count = chunk_valid ? total[6:5] + {1'b0, padding} : 2'd0;

  assign packed_word[0] = merged[95:64];
  assign packed_word[1] = merged[63:32];
  assign packed_word[2] = merged[31:0];

  aldc_clock_gate partial_gate (
    .clk         (clk),
    .enable      (chunk_valid),
    .test_enable (test_mode),
    .gated_clk   (partial_clock)
  );

  // A chunk without the end marker holds at most 23 bits, so at most one word
  always_ff @(posedge partial_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial <= 32'd0;
      fill    <= 5'd0;
    end else if (chunk_last) begin
      partial <= 32'd0;
      fill    <= 5'd0;
    end else begin
      partial <= word_count[0] ? packed_word[1] : packed_word[0];
      fill    <= total[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  // A record end can give three words in one cycle, one leaves each cycle
  assign read       = count != 3'd0;
  assign count_next = count - {2'd0, read} + {1'd0, word_count};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_block
    logic        entry_clock;
    logic [31:0] entry_word;
    logic [32:0] entry_data;

    assign offset[entry] = 2'(entry) - tail;
    assign load[entry]   = {1'b0, offset[entry]} < {1'b0, word_count};

    aldc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    // Offset 3 never loads
    always_comb begin
      case (offset[entry])
        2'd0:    entry_word = packed_word[0];
        2'd1:    entry_word = packed_word[1];
        default: entry_word = packed_word[2];
      endcase
    end

    always_ff @(posedge entry_clock) begin
      entry_data <= {chunk_last & (offset[entry] == word_count - 2'd1), entry_word};
    end

    assign queue[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      head  <= head + {1'b0, read};
      tail  <= tail + word_count;
      count <= count_next;
    end
  end

  // Flops start random in simulation, so the check is off during reset
  /* verilator lint_off SYNCASYNCNET */
  queue_room : assert property (@(posedge clk) disable iff (!rst_n) count_next <= 3'(DEPTH));
  /* verilator lint_on SYNCASYNCNET */

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  aldc_clock_gate out_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_mode),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_entry <= queue[head];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read;
    end
  end

  // Abort bit 33 is always 0 here
  assign out_word     = {30'd0, 1'b0, out_entry};
  assign word_pulse   = out_valid;
  assign record_pulse = out_valid & out_entry[32];
  assign busy         = delay_valid | coded_valid | chunk_valid | read | out_valid | (fill != 5'd0);

endmodule
