// ----------------------------------------------------------------------------
// aldc_rebuild_decoder.sv : replay stream decoder into the shadow history
// ----------------------------------------------------------------------------

module aldc_rebuild_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_rst_n,
  input  logic        test_mode,

  // rebuild FIFO, show-ahead, data in bits 31:0 and last in bit 32
  input  logic        rbd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rbd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rbd_take,

  // control
  input  logic        start,
  input  logic        abort,
  input  logic [15:0] index_count,
  input  logic [6:0]  index_head,
  output logic [6:0]  index_tail,
  output logic        busy,
  output logic        done,
  output logic [31:0] replay_bytes,
  output logic        error,
  output logic [4:0]  error_bits,

  // record index reads, data two cycles after the read
  output logic        index_read,
  output logic [7:0]  index_address,
  input  logic [15:0] index_data,

  // shadow history, port A writes and port B reads
  output logic        shadow_write,
  output logic [7:0]  shadow_write_word,
  output logic [3:0]  shadow_write_lanes,
  output logic [31:0] shadow_write_data,
  output logic        shadow_read,
  output logic [7:0]  shadow_read_word,
  input  logic [31:0] shadow_read_data
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [1:0] STATE_IDLE     = 2'd0;
  localparam logic [1:0] STATE_RUN      = 2'd1;
  localparam logic [1:0] STATE_FINISH   = 2'd2;
  localparam logic [1:0] STATE_DROP     = 2'd3;

  localparam logic [1:0] PHASE_ENTRY    = 2'd0;
  localparam logic [1:0] PHASE_TOKENS   = 2'd1;
  localparam logic [1:0] PHASE_HALT     = 2'd2;

  localparam logic [1:0] TOKEN_LITERAL  = 2'd0;
  localparam logic [1:0] TOKEN_COPY     = 2'd1;
  localparam logic [1:0] TOKEN_END      = 2'd2;
  localparam logic [1:0] TOKEN_ERROR    = 2'd3;

  localparam logic [1:0] SOURCE_LITERAL = 2'd0;
  localparam logic [1:0] SOURCE_RECENT  = 2'd1;
  localparam logic [1:0] SOURCE_SHADOW  = 2'd2;

  localparam logic [4:0] FAULT_LENGTH   = 5'b00001;
  localparam logic [4:0] FAULT_BEFORE   = 5'b00010;
  localparam logic [4:0] FAULT_CODE     = 5'b00100;
  localparam logic [4:0] FAULT_OFFSET   = 5'b01000;
  localparam logic [4:0] FAULT_FRAMING  = 5'b10000;

  function automatic logic [4:0] class_width(input int kind);
    case (kind)
      0:       return 5'd9;
      1:       return 5'd13;
      2:       return 5'd15;
      3:       return 5'd17;
      4:       return 5'd19;
      5:       return 5'd23;
      default: return 5'd13;
    endcase
  endfunction

  // Counts in two halves, the upper one stepped by the lower one's carry
  function automatic logic [31:0] count_up(input logic [31:0] value);
    logic [15:0] upper;
    upper = value[31:16];
    if (value[15:0] == 16'hFFFF) begin
      upper = upper + 16'd1;
    end
    return {upper, value[15:0] + 16'd1};
  endfunction

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // run control
  logic [1:0]  state;
  logic        start_pending;
  logic        launch;
  logic        launch_empty;
  logic        launch_run;
  logic        running;
  logic        flowing;
  logic        dropping;
  logic        finish_now;
  logic        stop;
  logic [4:0]  fault_held;
  logic [15:0] record_total;
  logic        done_load;
  logic        replay_load;

  // index entries
  logic [15:0] fetch_count;
  logic        fetch_busy;
  logic        fetch_issuing;
  logic [1:0]  fetch_word;
  logic        fetch_begin;
  logic        return_1;
  logic        return_2;
  logic [1:0]  return_count;
  logic        entry_complete;
  logic        entry_valid;
  logic [63:0] entry;
  logic [31:0] entry_offset;
  logic [31:0] entry_length;

  // stream words
  logic [31:0] next_data;
  logic        next_last;
  logic        next_valid;
  logic        stream_ended;
  logic [31:0] taken_count;
  logic [31:0] next_index;
  logic        next_leaving;

  // bit buffer
  logic [63:0] buffer;
  logic [6:0]  fill;
  logic        tail_last;
  logic        second_last;
  logic [31:0] buffer_index;
  logic        second_held;
  logic [6:0]  tail_bits;
  logic        insert;
  logic [63:0] inserted;
  logic [63:0] merged;
  logic [6:0]  class_enough;
  logic [6:0]  class_tail;
  logic [6:0]  class_fill [7];
  logic [63:0] class_buffer [7];
  logic        enough_bits;
  logic        tail_used;
  logic [6:0]  parse_fill;
  logic [63:0] parse_data;
  logic        end_in_tail;
  logic        end_keeps;
  logic        end_word_last;
  logic        end_framing;
  logic [63:0] kept_word;
  logic        buffer_load;

  // parser
  logic [1:0]  phase;
  logic [22:0] window;
  logic [6:0]  token_class;
  logic [1:0]  parsed_type;
  logic [8:0]  parsed_length;
  logic [9:0]  parsed_value;
  logic        parsed_end;
  logic        in_tokens;
  logic        parse_fire;
  logic        parse_dry;
  logic        in_entry;
  logic        buffer_held;
  logic [31:0] candidate_index;
  logic        candidate_ready;
  logic        offset_behind;
  logic        offset_equal;
  logic        entry_skip;
  logic        entry_begin;
  logic        entry_fault;
  logic        entry_dry;
  logic        entry_load;
  logic [15:0] record_count;
  logic [31:0] record_length;
  logic        record_final;

  // token slot
  logic        token_valid;
  logic [1:0]  token_type;
  logic [9:0]  token_value;
  logic [31:0] token_count;
  logic        token_final;
  logic        token_framing;
  logic        token_load;
  logic [1:0]  load_type;
  logic [9:0]  load_value;
  logic [31:0] load_count;
  logic        load_framing;
  logic        slot_free;
  logic        token_consume;

  // expansion
  logic        expand_active;
  logic        expand_copy;
  logic [9:0]  expand_value;
  logic [8:0]  expand_count;
  logic [31:0] position;
  logic [31:0] record_bytes;
  logic        position_low_full;
  logic        record_bytes_low_full;
  logic        expand_free;
  logic        expand_load;
  logic        control_take;
  logic [9:0]  distance_minus_one;
  logic        use_recent;
  logic        source_before;
  logic        issue;
  logic        length_fault;
  logic [4:0]  control_fault;
  logic        expand_fault;
  logic [4:0]  expand_fault_bits;
  logic        expand_final;

  // byte resolution
  logic        resolve1_valid;
  logic [1:0]  resolve1_source;
  logic [7:0]  resolve1_byte;
  logic [2:0]  resolve1_index;
  logic [1:0]  resolve1_lane;
  logic        resolve2_valid;
  logic [1:0]  resolve2_source;
  logic [7:0]  resolve2_byte;
  logic [2:0]  resolve2_index;
  logic [1:0]  resolve2_lane;
  logic [7:0]  resolved;
  logic [63:0] recent;
  logic [9:0]  resolve_row;
  logic        drained;

  // gather
  logic [3:0]  gather_valid;
  logic [7:0]  gather_word;
  logic [31:0] gather_data;
  logic        gather_full;
  logic        gather_flush;
  logic [3:0]  gather_lane;

  // gated clocks
  logic        clock_total;
  logic        clock_entry;
  logic        clock_buffer;
  logic        clock_next;
  logic        clock_count;
  logic        clock_index;
  logic        clock_record;
  logic        clock_token;
  logic        clock_expand;
  logic        clock_recent;
  logic        clock_gather_word;
  logic [3:0]  clock_gather;
  logic        clock_replay;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  assign launch       = (start | start_pending) & (state == STATE_IDLE);
  assign launch_empty = launch & (index_count == 16'd0);
  assign launch_run   = launch & (index_count != 16'd0);
  assign running      = state == STATE_RUN;
  assign flowing      = running | (state == STATE_FINISH);
  assign dropping     = state == STATE_DROP;
  assign drained      = ~resolve1_valid & ~resolve2_valid;
  assign finish_now   = (state == STATE_FINISH) & drained & ~abort;
  assign stop         = running & (abort | expand_fault);
  assign done_load    = finish_now | launch_empty;
  assign replay_load  = done_load | (stop & ~abort);
  assign busy         = (state != STATE_IDLE) | start_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (launch_run) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (stop) begin
            state <= STATE_DROP;
          end else if (expand_final) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (abort | finish_now) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (stream_ended) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // An APPEND that arrives while an aborted replay is still being dropped
  // starts once the drop reaches rbd_last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (launch | abort) begin
      start_pending <= 1'b0;
    end else if (start & dropping) begin
      start_pending <= 1'b1;
    end
  end

  // Fault report after the drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_held <= 5'd0;
      error      <= 1'b0;
      error_bits <= 5'd0;
      done       <= 1'b0;
    end else begin
      if (stop) begin
        fault_held <= abort ? 5'd0 : expand_fault_bits;
      end
      error <= dropping & stream_ended & (fault_held != 5'd0);
      if (dropping & stream_ended) begin
        error_bits <= fault_held;
      end
      done <= done_load;
    end
  end

  // Bytes decoded up to an error are kept for REPLAY_BYTES
  aldc_clock_gate gate_replay (
    .clk         (clk),
    .enable      (replay_load),
    .test_enable (test_mode),
    .gated_clk   (clock_replay)
  );

  always_ff @(posedge clock_replay or negedge rst_n) begin
    if (!rst_n) begin
      replay_bytes <= 32'd0;
    end else begin
      replay_bytes <= launch_empty ? 32'd0 : position;
    end
  end

  // Record count of this replay
  aldc_clock_gate gate_total (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_mode),
    .gated_clk   (clock_total)
  );

  always_ff @(posedge clock_total or negedge rst_n) begin
    if (!rst_n) begin
      record_total <= 16'd0;
    end else begin
      record_total <= index_count;
    end
  end

  // --------------------------------------------------------------------------
  // Index entries
  // --------------------------------------------------------------------------

  // One entry is fetched ahead of the record that the parser starts next.
  assign fetch_begin = running & ~fetch_busy & ~entry_valid
                     & (fetch_count != record_total)
                     & (fetch_count[6:0] != index_head);

  assign index_read     = fetch_issuing | fetch_begin;
  assign index_address  = {fetch_count[5:0], fetch_word};
  assign index_tail     = fetch_count[6:0];
  assign entry_complete = return_2 & (return_count == 2'd3);
  assign entry_offset   = entry[31:0];
  assign entry_length   = entry[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy    <= 1'b0;
      fetch_issuing <= 1'b0;
      fetch_word    <= 2'd0;
      return_1      <= 1'b0;
      return_2      <= 1'b0;
      return_count  <= 2'd0;
      entry_valid   <= 1'b0;
    end else if (!running) begin
      fetch_busy    <= 1'b0;
      fetch_issuing <= 1'b0;
      fetch_word    <= 2'd0;
      return_1      <= 1'b0;
      return_2      <= 1'b0;
      return_count  <= 2'd0;
      entry_valid   <= 1'b0;
    end else begin
      return_1 <= index_read;
      return_2 <= return_1;

      // issue four reads
      if (fetch_begin) begin
        fetch_busy    <= 1'b1;
        fetch_issuing <= 1'b1;
        fetch_word    <= 2'd1;
      end else if (fetch_issuing) begin
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd3) begin
          fetch_issuing <= 1'b0;
        end
      end

      // collect the returns
      if (return_2) begin
        return_count <= return_count + 2'd1;
      end
      if (entry_complete) begin
        fetch_busy  <= 1'b0;
        entry_valid <= 1'b1;
      end else if (entry_begin) begin
        entry_valid <= 1'b0;
      end
    end
  end

  // Entries read, the INDEX_TAIL register
  // A flush resets the engine but leaves the register, so only the channel
  // reset clears it.
  always_ff @(posedge clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      fetch_count <= 16'd0;
    end else if (!running) begin
      if (launch) begin
        fetch_count <= 16'd0;
      end
    end else if (entry_complete) begin
      fetch_count <= fetch_count + 16'd1;
    end
  end

  aldc_clock_gate gate_entry (
    .clk         (clk),
    .enable      (return_2),
    .test_enable (test_mode),
    .gated_clk   (clock_entry)
  );

  always_ff @(posedge clock_entry) begin
    entry <= {index_data, entry[63:16]};
  end

  // --------------------------------------------------------------------------
  // Token decode
  // --------------------------------------------------------------------------

  // The next token starts at bit 63 of the buffer
  assign window = buffer[63:41];

  // Token classes by prefix: literal, copy of 2 to 3, 4 to 7, 8 to 15, 16 to
  // 31 and 32 to 271, and control code
  assign token_class[0] = ~window[22];
  assign token_class[1] = window[22] & ~window[21];
  assign token_class[2] = window[22] & (window[21:20] == 2'b10);
  assign token_class[3] = window[22] & (window[21:19] == 3'b110);
  assign token_class[4] = window[22] & (window[21:18] == 4'b1110);
  assign token_class[5] = window[22] & (window[21:18] == 4'b1111) & (window[17:14] != 4'hF);
  assign token_class[6] = window[22] & (window[21:14] == 8'hFF);

  always_comb begin
    parsed_type   = TOKEN_LITERAL;
    parsed_length = 9'd1;
    parsed_value  = {2'b00, window[21:14]};
    parsed_end    = 1'b0;
    if (token_class[1]) begin
      parsed_type   = TOKEN_COPY;
      parsed_length = {8'd1, window[20]};
      parsed_value  = window[19:10];
    end else if (token_class[2]) begin
      parsed_type   = TOKEN_COPY;
      parsed_length = {7'd1, window[19:18]};
      parsed_value  = window[17:8];
    end else if (token_class[3]) begin
      parsed_type   = TOKEN_COPY;
      parsed_length = {6'd1, window[18:16]};
      parsed_value  = window[15:6];
    end else if (token_class[4]) begin
      parsed_type   = TOKEN_COPY;
      parsed_length = {5'd1, window[17:14]};
      parsed_value  = window[13:4];
    end else if (token_class[5]) begin
      parsed_type   = TOKEN_COPY;
      parsed_length = {1'b0, window[17:10]} + 9'd32;
      parsed_value  = window[9:0];
    end else if (token_class[6]) begin
      parsed_type   = window[13:10] == 4'hF ? TOKEN_END : TOKEN_ERROR;
      parsed_value  = {5'd0, FAULT_CODE};
      parsed_end    = window[13:10] == 4'hF;
    end
  end

  // --------------------------------------------------------------------------
  // Bit buffer
  // --------------------------------------------------------------------------

  // The buffer holds the rest of the tail word and at most one whole word
  // behind it, left-aligned, with zeros below the fill. A word from next is
  // put in while the fill is 32 or less, and a token is parsed only from bits
  // already held. Every outcome of a token class is worked out from the fill
  // alone, so the decoded class only selects among them.
  assign second_held = fill > 7'd32;
  assign tail_bits   = second_held ? fill - 7'd32 : fill;
  assign insert      = in_tokens & next_valid & (fill <= 7'd32);
  assign inserted    = insert ? ({next_data, 32'h0000_0000} >> fill) : 64'd0;
  assign merged      = buffer | inserted;

  always_comb begin
    for (int kind = 0; kind < 7; kind++) begin
      logic [6:0] width;
      logic [6:0] left;
      width               = {2'b00, class_width(kind)};
      left                = fill - width;
      class_enough[kind]  = fill >= width;
      class_tail[kind]    = second_held ? (left <= 7'd32) : (left == 7'd0);
      class_fill[kind]    = insert ? left + 7'd32 : left;
      class_buffer[kind]  = merged << width;
    end
  end

  always_comb begin
    enough_bits = |(token_class & class_enough);
    tail_used   = |(token_class & class_tail);
    parse_fill  = 7'd0;
    parse_data  = 64'd0;
    for (int kind = 0; kind < 7; kind++) begin
      parse_fill = parse_fill | ({7{token_class[kind]}} & class_fill[kind]);
      parse_data = parse_data | ({64{token_class[kind]}} & class_buffer[kind]);
    end
  end

  // An end marker closes the word that holds its last bit, and a whole word
  // behind that is kept for the next record. With a single word held the
  // marker always lies in it, because a token is parsed only from held bits.
  assign end_in_tail   = tail_bits >= 7'd13;
  assign end_keeps     = end_in_tail & (second_held | insert);
  assign end_word_last = end_in_tail ? tail_last : second_last;
  assign end_framing   = end_word_last != record_final;
  assign kept_word     = second_held ? buffer << tail_bits[5:0] : {next_data, 32'h0000_0000};

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  assign in_tokens  = running & (phase == PHASE_TOKENS);
  assign parse_fire = in_tokens & slot_free & enough_bits;
  assign parse_dry  = in_tokens & slot_free & ~enough_bits & ~next_valid & stream_ended;

  // Record start at its word offset, from the buffer, next or the FIFO
  assign in_entry        = running & (phase == PHASE_ENTRY) & entry_valid;
  assign buffer_held     = fill != 7'd0;
  assign candidate_index = buffer_held ? buffer_index : (next_valid ? next_index : taken_count);
  assign candidate_ready = buffer_held | next_valid;
  assign offset_behind   = entry_offset < candidate_index;
  assign offset_equal    = entry_offset == candidate_index;
  assign entry_skip      = in_entry & ~offset_behind & ~offset_equal & candidate_ready;
  assign entry_begin     = in_entry & offset_equal & candidate_ready;
  assign entry_fault     = in_entry & offset_behind & slot_free;
  assign entry_dry       = in_entry & ~offset_behind & ~candidate_ready & stream_ended & slot_free;
  assign entry_load      = (entry_skip | entry_begin) & ~buffer_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_HALT;
    end else if (launch_run) begin
      phase <= PHASE_ENTRY;
    end else if (!running) begin
      phase <= PHASE_HALT;
    end else if (entry_begin) begin
      phase <= PHASE_TOKENS;
    end else if (entry_fault | entry_dry | parse_dry) begin
      phase <= PHASE_HALT;
    end else if (parse_fire & (parsed_type == TOKEN_ERROR)) begin
      phase <= PHASE_HALT;
    end else if (parse_fire & parsed_end) begin
      phase <= (record_final | end_framing) ? PHASE_HALT : PHASE_ENTRY;
    end
  end

  // Record of the current entry
  aldc_clock_gate gate_record (
    .clk         (clk),
    .enable      (launch | entry_begin),
    .test_enable (test_mode),
    .gated_clk   (clock_record)
  );

  always_ff @(posedge clock_record or negedge rst_n) begin
    if (!rst_n) begin
      record_count  <= 16'd0;
      record_length <= 32'd0;
      record_final  <= 1'b0;
    end else if (launch) begin
      record_count  <= 16'd0;
      record_length <= 32'd0;
      record_final  <= 1'b0;
    end else begin
      record_count  <= record_count + 16'd1;
      record_length <= entry_length;
      record_final  <= record_count + 16'd1 == record_total;
    end
  end

  // Buffer contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill        <= 7'd0;
      tail_last   <= 1'b0;
      second_last <= 1'b0;
    end else if (launch) begin
      fill <= 7'd0;
    end else if (entry_skip & buffer_held) begin
      fill <= 7'd0;
    end else if (entry_begin & ~buffer_held) begin
      fill      <= 7'd32;
      tail_last <= next_last;
    end else if (parse_fire & parsed_end) begin
      fill      <= end_keeps ? 7'd32 : 7'd0;
      tail_last <= second_held ? second_last : next_last;
    end else if (parse_fire) begin
      fill <= parse_fill;
      if (second_held & tail_used) begin
        tail_last <= second_last;
      end else if (insert & tail_used) begin
        tail_last <= next_last;
      end else if (insert) begin
        second_last <= next_last;
      end
    end else if (insert) begin
      fill <= fill + 7'd32;
      if (fill == 7'd0) begin
        tail_last <= next_last;
      end else begin
        second_last <= next_last;
      end
    end
  end

  assign buffer_load = entry_load | insert | parse_fire;

  aldc_clock_gate gate_buffer (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (test_mode),
    .gated_clk   (clock_buffer)
  );

  // Entry loads and parses never meet, so the late parse decision selects last
  always_ff @(posedge clock_buffer) begin
    if (parse_fire) begin
      buffer <= parsed_end ? kept_word : parse_data;
    end else if (entry_load) begin
      buffer <= {next_data, 32'h0000_0000};
    end else begin
      buffer <= merged;
    end
  end

  // --------------------------------------------------------------------------
  // Stream words
  // --------------------------------------------------------------------------

  // The FIFO is read while next is empty or leaves by a decision taken from
  // registers, so rbd_take stays off the token decode path. Words are
  // counted as they are taken.
  assign next_leaving  = insert | entry_load;
  assign rbd_take      = rbd_valid & ~stream_ended
                       & (dropping | (running & (phase != PHASE_HALT) & (~next_valid | next_leaving)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_last    <= 1'b0;
      stream_ended <= 1'b0;
    end else if (launch) begin
      next_valid   <= 1'b0;
      next_last    <= 1'b0;
      stream_ended <= 1'b0;
    end else begin
      if (rbd_take) begin
        next_valid <= ~dropping;
        next_last  <= rbd_word[32];
      end else if (next_leaving) begin
        next_valid <= 1'b0;
      end
      if (rbd_take & rbd_word[32]) begin
        stream_ended <= 1'b1;
      end
    end
  end

  aldc_clock_gate gate_next (
    .clk         (clk),
    .enable      (rbd_take),
    .test_enable (test_mode),
    .gated_clk   (clock_next)
  );

  always_ff @(posedge clock_next) begin
    next_data <= rbd_word[31:0];
  end

  aldc_clock_gate gate_count (
    .clk         (clk),
    .enable      (launch | rbd_take),
    .test_enable (test_mode),
    .gated_clk   (clock_count)
  );

  always_ff @(posedge clock_count or negedge rst_n) begin
    if (!rst_n) begin
      taken_count <= 32'd0;
      next_index  <= 32'd0;
    end else if (launch) begin
      taken_count <= 32'd0;
      next_index  <= 32'd0;
    end else begin
      taken_count <= count_up(taken_count);
      next_index  <= taken_count;
    end
  end

  aldc_clock_gate gate_index (
    .clk         (clk),
    .enable      (next_leaving),
    .test_enable (test_mode),
    .gated_clk   (clock_index)
  );

  always_ff @(posedge clock_index) begin
    buffer_index <= next_index;
  end

  // --------------------------------------------------------------------------
  // Token slot
  // --------------------------------------------------------------------------

  assign expand_free   = ~expand_active | (expand_count == 9'd1);
  assign token_consume = running & token_valid & (token_type[1] ? ~expand_active : expand_free);
  assign slot_free     = ~token_valid | token_consume;
  assign token_load    = parse_fire | parse_dry | entry_fault | entry_dry;

  always_comb begin
    load_type    = parsed_type;
    load_value   = parsed_value;
    load_count   = {23'd0, parsed_length};
    load_framing = 1'b0;
    if (entry_fault) begin
      load_type  = TOKEN_ERROR;
      load_value = {5'd0, FAULT_OFFSET};
    end else if (entry_dry | parse_dry) begin
      load_type  = TOKEN_ERROR;
      load_value = {5'd0, FAULT_FRAMING};
    end else if (parsed_end) begin
      load_count   = record_length;
      load_framing = end_framing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (!running) begin
      token_valid <= 1'b0;
    end else if (token_load) begin
      token_valid <= 1'b1;
    end else if (token_consume) begin
      token_valid <= 1'b0;
    end
  end

  aldc_clock_gate gate_token (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (test_mode),
    .gated_clk   (clock_token)
  );

  always_ff @(posedge clock_token) begin
    token_type    <= load_type;
    token_value   <= load_value;
    token_count   <= load_count;
    token_final   <= record_final;
    token_framing <= load_framing;
  end

  // --------------------------------------------------------------------------
  // Expansion, one byte a cycle
  // --------------------------------------------------------------------------

  // The source of a copy byte lies distance_minus_one + 1 positions back. The
  // eight newest bytes come from registers, because their shadow word may
  // still be gathering or in flight. An older word was written at least three
  // cycles before its read, and port A then writes a word whose rows all hold
  // the six newest positions, so port B never reads that word.
  assign distance_minus_one = position[9:0] + ~expand_value;
  assign use_recent         = distance_minus_one[9:3] == 7'd0;

  // A copy from before position 0 still issues its first byte, which the stop
  // discards, so that the source compare stays off the counters.
  assign source_before = expand_copy & (position[31:10] == 22'd0) & (expand_value >= position[9:0]);
  assign issue         = running & expand_active;
  assign expand_load   = running & token_valid & ~token_type[1] & expand_free;
  assign control_take  = running & token_valid & token_type[1] & ~expand_active;

  // End and fault tokens in stream order
  assign length_fault  = (token_type == TOKEN_END) & (record_bytes != token_count);
  assign expand_fault  = (expand_active & source_before) | (control_take & (control_fault != 5'd0));
  assign expand_final  = control_take & (token_type == TOKEN_END) & token_final & (control_fault == 5'd0);

  always_comb begin
    if (token_type == TOKEN_ERROR) begin
      control_fault = token_value[4:0];
    end else begin
      control_fault = ({5{token_framing}} & FAULT_FRAMING) | ({5{length_fault}} & FAULT_LENGTH);
    end
  end

  always_comb begin
    expand_fault_bits = 5'd0;
    if (expand_active & source_before) begin
      expand_fault_bits = FAULT_BEFORE;
    end else if (control_take) begin
      expand_fault_bits = control_fault;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_active <= 1'b0;
      expand_copy   <= 1'b0;
    end else if (!running) begin
      expand_active <= 1'b0;
    end else if (expand_load) begin
      expand_active <= 1'b1;
      expand_copy   <= token_type == TOKEN_COPY;
    end else if (issue & (expand_count == 9'd1)) begin
      expand_active <= 1'b0;
    end
  end

  aldc_clock_gate gate_expand (
    .clk         (clk),
    .enable      (expand_load | issue),
    .test_enable (test_mode),
    .gated_clk   (clock_expand)
  );

  always_ff @(posedge clock_expand) begin
    if (expand_load) begin
      expand_value <= token_value;
      expand_count <= token_type == TOKEN_COPY ? token_count[8:0] : 9'd1;
    end else begin
      expand_value <= expand_value + 10'd1;
      expand_count <= expand_count - 9'd1;
    end
  end

  // Positions of the replay and of the record. The upper halves carry from
  // registered flags of a full lower half, which keeps the compare off the
  // increment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position              <= 32'd0;
      record_bytes          <= 32'd0;
      position_low_full     <= 1'b0;
      record_bytes_low_full <= 1'b0;
    end else if (launch) begin
      position              <= 32'd0;
      record_bytes          <= 32'd0;
      position_low_full     <= 1'b0;
      record_bytes_low_full <= 1'b0;
    end else if (issue) begin
      position[15:0]        <= position[15:0] + 16'd1;
      position[31:16]       <= position[31:16] + {15'd0, position_low_full};
      position_low_full     <= position[15:0] == 16'hFFFE;
      record_bytes[15:0]    <= record_bytes[15:0] + 16'd1;
      record_bytes[31:16]   <= record_bytes[31:16] + {15'd0, record_bytes_low_full};
      record_bytes_low_full <= record_bytes[15:0] == 16'hFFFE;
    end else if (control_take) begin
      record_bytes          <= 32'd0;
      record_bytes_low_full <= 1'b0;
    end
  end

  assign shadow_read      = issue & expand_copy & ~use_recent;
  assign shadow_read_word = expand_value[9:2];

  // --------------------------------------------------------------------------
  // Byte resolution
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve1_valid <= 1'b0;
      resolve2_valid <= 1'b0;
    end else begin
      resolve1_valid <= issue & ~stop;
      resolve2_valid <= resolve1_valid & flowing & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (!expand_copy) begin
      resolve1_source <= SOURCE_LITERAL;
    end else if (use_recent) begin
      resolve1_source <= SOURCE_RECENT;
    end else begin
      resolve1_source <= SOURCE_SHADOW;
    end
    resolve1_byte   <= expand_value[7:0];
    resolve1_index  <= distance_minus_one[2:0];
    resolve1_lane   <= expand_value[1:0];
    resolve2_source <= resolve1_source;
    resolve2_byte   <= resolve1_byte;
    resolve2_index  <= resolve1_index;
    resolve2_lane   <= resolve1_lane;
  end

  always_comb begin
    case (resolve2_source)
      SOURCE_LITERAL: resolved = resolve2_byte;
      SOURCE_RECENT:  resolved = recent[8 * resolve2_index +: 8];
      default:        resolved = shadow_read_data[8 * resolve2_lane +: 8];
    endcase
  end

  // Eight newest bytes, newest in the low byte
  aldc_clock_gate gate_recent (
    .clk         (clk),
    .enable      (resolve2_valid),
    .test_enable (test_mode),
    .gated_clk   (clock_recent)
  );

  always_ff @(posedge clock_recent) begin
    recent <= {recent[55:0], resolved};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_row <= 10'd0;
    end else if (launch) begin
      resolve_row <= 10'd0;
    end else if (resolve2_valid) begin
      resolve_row <= resolve_row + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Gather and shadow write
  // --------------------------------------------------------------------------

  // A word is written once all four lanes are decoded, or with the lanes it
  // has at the end of the replay. Lanes not yet decoded keep their older
  // positions through the bit mask.
  assign gather_full  = gather_valid == 4'hF;
  assign gather_flush = finish_now & (gather_valid != 4'h0);
  assign gather_lane  = {4{resolve2_valid}} & (4'b0001 << resolve_row[1:0]);

  assign shadow_write       = flowing & (gather_full | gather_flush);
  assign shadow_write_word  = gather_word;
  assign shadow_write_lanes = gather_valid;
  assign shadow_write_data  = gather_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 4'h0;
    end else if (launch) begin
      gather_valid <= 4'h0;
    end else if (gather_lane[0]) begin
      gather_valid <= 4'b0001;
    end else if (shadow_write) begin
      gather_valid <= 4'h0;
    end else begin
      gather_valid <= gather_valid | gather_lane;
    end
  end

  aldc_clock_gate gate_gather_word (
    .clk         (clk),
    .enable      (gather_lane[0]),
    .test_enable (test_mode),
    .gated_clk   (clock_gather_word)
  );

  always_ff @(posedge clock_gather_word) begin
    gather_word <= resolve_row[9:2];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gather_lanes
    aldc_clock_gate gate_lane (
      .clk         (clk),
      .enable      (gather_lane[lane]),
      .test_enable (test_mode),
      .gated_clk   (clock_gather[lane])
    );

    logic [7:0] lane_byte;

    always_ff @(posedge clock_gather[lane]) begin
      lane_byte <= resolved;
    end

    assign gather_data[8 * lane +: 8] = lane_byte;
  end

endmodule
