// ----------------------------------------------------------------------------
// aldc_chan_ctrl.sv : channel states, commands and registers
// ----------------------------------------------------------------------------

module aldc_chan_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // domain exchange and BIST
  input  logic        flush,
  input  logic        flush_start,
  input  logic        remote_busy,
  input  logic        remote_loss,
  output logic        loss_clear_toggle,
  output logic        active,
  input  logic        fifos_empty,
  input  logic        bist_active,
  input  logic        bist_mask_all,
  output logic        quiet,
  output logic        engine_rst_n,

  // register access
  input  logic        reg_write,
  input  logic [3:0]  reg_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        irq_rebuild_done,
  output logic        irq_error,
  output logic        irq_loss,

  // encoder control
  output logic        encoder_enable,
  output logic        encoder_hold,
  output logic        encoder_start,
  output logic        encoder_start_append,
  output logic [31:0] encoder_start_position,
  output logic        encoder_mask_all,
  input  logic        encoder_idle,
  input  logic        encoder_record_open,
  input  logic [31:0] encoder_position,
  input  logic        encoder_byte_pulse,
  input  logic        encoder_word_pulse,
  input  logic        encoder_record_pulse,

  // rebuild control
  output logic        rebuild_start,
  output logic [15:0] index_count,
  output logic [6:0]  index_head,
  output logic        rebuild_abort,
  output logic        stop_refill,
  input  logic        decode_busy,
  input  logic        refill_busy,
  input  logic        rebuild_done,
  input  logic [31:0] replay_bytes,
  input  logic        rebuild_error,
  input  logic [4:0]  error_bits,
  input  logic [6:0]  index_tail
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] ENCODE  = 2'd1;
  localparam logic [1:0] REBUILD = 2'd2;

  // Command steps
  localparam logic [1:0] STEP_HOLD    = 2'd0;
  localparam logic [1:0] STEP_STOP    = 2'd1;
  localparam logic [1:0] STEP_WAIT    = 2'd2;
  localparam logic [1:0] STEP_EXECUTE = 2'd3;

  // Register words
  localparam logic [3:0] WORD_COMMAND      = 4'd0;
  localparam logic [3:0] WORD_STATUS       = 4'd1;
  localparam logic [3:0] WORD_ERROR        = 4'd2;
  localparam logic [3:0] WORD_REPLAY_BYTES = 4'd3;
  localparam logic [3:0] WORD_POSITION     = 4'd4;
  localparam logic [3:0] WORD_BYTES_IN     = 4'd5;
  localparam logic [3:0] WORD_WORDS_OUT    = 4'd6;
  localparam logic [3:0] WORD_RECORDS      = 4'd7;
  localparam logic [3:0] WORD_INDEX_COUNT  = 4'd8;
  localparam logic [3:0] WORD_INDEX_HEAD   = 4'd9;
  localparam logic [3:0] WORD_INDEX_TAIL   = 4'd10;

  logic [1:0]  state;
  logic        pending;
  logic [2:0]  command;
  logic [1:0]  step;
  logic [1:0]  hold_age;

  logic        command_write;
  logic [2:0]  command_bits;
  logic        command_single;
  logic        command_allowed;
  logic        command_accept;
  logic        command_refuse;
  logic        clears_loss;

  logic [5:0]  error;
  logic        loss;
  logic        loss_clearing;
  logic        loss_status;
  logic        loss_status_before;
  logic        engine_clear;

  logic [31:0] replay_bytes_value;
  logic [31:0] bytes_in;
  logic [31:0] words_out;
  logic [31:0] records;

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  assign command_write   = reg_write & (reg_word == WORD_COMMAND) & ~flush;
  assign command_bits    = reg_wdata[2:0];
  assign command_single  = (command_bits == 3'b001) | (command_bits == 3'b010) | (command_bits == 3'b100);
  assign command_allowed = command_bits[2] | (state != REBUILD);
  assign command_accept  = command_write & command_single & command_allowed & ~pending & ~bist_active;
  assign command_refuse  = command_write & (command_bits != 3'b000) & ~command_accept;
  assign clears_loss     = command_accept & ~command_bits[2];

  // --------------------------------------------------------------------------
  // States and command steps
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= IDLE;
      pending              <= 1'b0;
      command              <= '0;
      step                 <= STEP_HOLD;
      hold_age             <= '0;
      encoder_start        <= 1'b0;
      encoder_start_append <= 1'b0;
      encoder_mask_all     <= 1'b0;
      rebuild_start        <= 1'b0;
      rebuild_abort        <= 1'b0;
      stop_refill          <= 1'b0;
      irq_rebuild_done     <= 1'b0;
    end else if (flush) begin
      state            <= IDLE;
      pending          <= 1'b0;
      step             <= STEP_HOLD;
      hold_age         <= '0;
      encoder_start    <= 1'b0;
      encoder_mask_all <= 1'b0;
      rebuild_start    <= 1'b0;
      rebuild_abort    <= 1'b0;
      stop_refill      <= 1'b0;
      irq_rebuild_done <= 1'b0;
    end else begin
      encoder_start    <= 1'b0;
      encoder_mask_all <= bist_mask_all;
      rebuild_start    <= 1'b0;
      rebuild_abort    <= 1'b0;
      stop_refill      <= 1'b0;
      irq_rebuild_done <= 1'b0;

      // Replay outcome
      if (state == REBUILD && rebuild_done) begin
        state                <= ENCODE;
        encoder_start        <= 1'b1;
        encoder_start_append <= 1'b1;
        irq_rebuild_done     <= 1'b1;
      end else if (state == REBUILD && rebuild_error) begin
        state <= IDLE;
      end

      if (command_accept) begin
        pending  <= 1'b1;
        command  <= command_bits;
        step     <= STEP_HOLD;
        hold_age <= '0;
      end else if (pending) begin
        case (step)
          // The hold needs a cycle to reach the feed before idle can be trusted
          STEP_HOLD: begin
            if (hold_age != 2'd3) begin
              hold_age <= hold_age + 2'd1;
            end
            if (hold_age >= 2'd2 && encoder_idle) begin
              step          <= STEP_STOP;
              stop_refill   <= ~command[2];
              rebuild_abort <= command[2];
            end
          end
          STEP_STOP: begin
            step <= STEP_WAIT;
          end
          // Only a rebuild needs the decoder, so only APPEND waits for a drop
          STEP_WAIT: begin
            if (!refill_busy && (!command[1] || !decode_busy)) begin
              step <= STEP_EXECUTE;
            end
          end
          default: begin
            pending <= 1'b0;
            step    <= STEP_HOLD;
            if (command[0]) begin
              state                <= ENCODE;
              encoder_start        <= 1'b1;
              encoder_start_append <= 1'b0;
            end else if (command[1]) begin
              state            <= REBUILD;
              rebuild_start    <= 1'b1;
              encoder_mask_all <= 1'b1;
            end else begin
              state            <= IDLE;
              encoder_mask_all <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  assign encoder_enable         = (state == ENCODE) & ~flush & ~bist_active;
  assign encoder_hold           = pending;
  assign encoder_start_position = encoder_start_append ? replay_bytes_value : 32'd0;

  // --------------------------------------------------------------------------
  // Errors, loss and interrupts
  // --------------------------------------------------------------------------
  logic [5:0] error_clear;
  logic [5:0] error_set;
  logic       replay_failed;

  assign replay_failed = (state == REBUILD) & rebuild_error & ~flush;
  assign error_clear   = (reg_write && reg_word == WORD_ERROR) ? reg_wdata[5:0] : 6'd0;
  assign error_set     = {command_refuse, replay_failed ? error_bits : 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error     <= '0;
      irq_error <= 1'b0;
    end else begin
      error     <= (error & ~error_clear) | error_set;
      irq_error <= replay_failed;
    end
  end

  // Loss of the buffer domain is kept here, and decided on what was in flight.
  // A LOSS that the buffer side holds after rst_core_n is taken over as well,
  // so that a later rst_buf_n leaves it. After a clear the buffer side's copy
  // is ignored until it has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss               <= 1'b0;
      loss_clearing      <= 1'b0;
      loss_clear_toggle  <= 1'b0;
      loss_status_before <= 1'b0;
      irq_loss           <= 1'b0;
    end else begin
      if (flush_start && ((state != IDLE) || pending || !encoder_idle || decode_busy
                          || refill_busy || !fifos_empty || remote_busy)) begin
        loss <= 1'b1;
      end else if (clears_loss) begin
        loss <= 1'b0;
      end else if (remote_loss && !loss_clearing) begin
        loss <= 1'b1;
      end
      if (clears_loss) begin
        loss_clearing <= 1'b1;
      end else if (!remote_loss) begin
        loss_clearing <= 1'b0;
      end
      if (clears_loss) begin
        loss_clear_toggle <= ~loss_clear_toggle;
      end
      loss_status_before <= loss_status;
      irq_loss           <= loss_status & ~loss_status_before;
    end
  end

  assign loss_status = loss | remote_loss;

  // Engine reset while the FIFOs are flushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_clear <= 1'b0;
      quiet        <= 1'b0;
    end else begin
      engine_clear <= flush;
      quiet        <= (state == IDLE) & ~pending & encoder_idle & ~decode_busy & ~refill_busy & fifos_empty;
    end
  end

  // Held through rst_core_n and the flush that follows, so that the buffer
  // side decides LOSS on the state at the reset and not on a lagging copy
  always_ff @(posedge clk) begin
    if (!flush) begin
      active <= (state != IDLE) | pending | ~encoder_idle | decode_busy | refill_busy | ~fifos_empty;
    end
  end

  // The flop asserts the reset at a clock edge of this domain
  assign engine_rst_n = rst_n & (test_mode | ~engine_clear);

  // --------------------------------------------------------------------------
  // Counters and index registers
  // --------------------------------------------------------------------------
  logic replay_clk;
  logic bytes_clk;
  logic words_clk;
  logic records_clk;
  logic index_count_clk;

  // The upper halves carry from a flag of a full lower half, which keeps the
  // increment off a 32-bit carry chain
  logic bytes_in_low_full;
  logic words_out_low_full;
  logic records_low_full;

  aldc_clock_gate replay_gate (
    .clk         (clk),
    .enable      ((rebuild_done | rebuild_error) & (state == REBUILD)),
    .test_enable (test_mode),
    .gated_clk   (replay_clk)
  );

  aldc_clock_gate bytes_gate (
    .clk         (clk),
    .enable      (encoder_byte_pulse),
    .test_enable (test_mode),
    .gated_clk   (bytes_clk)
  );

  aldc_clock_gate words_gate (
    .clk         (clk),
    .enable      (encoder_word_pulse),
    .test_enable (test_mode),
    .gated_clk   (words_clk)
  );

  aldc_clock_gate records_gate (
    .clk         (clk),
    .enable      (encoder_record_pulse),
    .test_enable (test_mode),
    .gated_clk   (records_clk)
  );

  aldc_clock_gate index_count_gate (
    .clk         (clk),
    .enable      (reg_write & (reg_word == WORD_INDEX_COUNT)),
    .test_enable (test_mode),
    .gated_clk   (index_count_clk)
  );

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_bytes_value <= '0;
    end else begin
      replay_bytes_value <= replay_bytes;
    end
  end

  always_ff @(posedge bytes_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_in          <= '0;
      bytes_in_low_full <= 1'b0;
    end else begin
      bytes_in[15:0]    <= bytes_in[15:0] + 16'd1;
      bytes_in[31:16]   <= bytes_in[31:16] + {15'd0, bytes_in_low_full};
      bytes_in_low_full <= bytes_in[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_out          <= '0;
      words_out_low_full <= 1'b0;
    end else begin
      words_out[15:0]    <= words_out[15:0] + 16'd1;
      words_out[31:16]   <= words_out[31:16] + {15'd0, words_out_low_full};
      words_out_low_full <= words_out[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      records          <= '0;
      records_low_full <= 1'b0;
    end else begin
      records[15:0]    <= records[15:0] + 16'd1;
      records[31:16]   <= records[31:16] + {15'd0, records_low_full};
      records_low_full <= records[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge index_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_count <= '0;
    end else begin
      index_count <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_head <= '0;
    end else if (reg_write && reg_word == WORD_INDEX_HEAD) begin
      index_head <= reg_wdata[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------
  always_comb begin
    case (reg_word)
      WORD_STATUS:       reg_rdata = {25'd0, fifos_empty, encoder_record_open, loss_status, pending,
                                      refill_busy, state};
      WORD_ERROR:        reg_rdata = {26'd0, error};
      WORD_REPLAY_BYTES: reg_rdata = replay_bytes_value;
      WORD_POSITION:     reg_rdata = encoder_position;
      WORD_BYTES_IN:     reg_rdata = bytes_in;
      WORD_WORDS_OUT:    reg_rdata = words_out;
      WORD_RECORDS:      reg_rdata = records;
      WORD_INDEX_COUNT:  reg_rdata = {16'd0, index_count};
      WORD_INDEX_HEAD:   reg_rdata = {25'd0, index_head};
      WORD_INDEX_TAIL:   reg_rdata = {25'd0, index_tail};
      default:           reg_rdata = 32'd0;
    endcase
  end

endmodule
