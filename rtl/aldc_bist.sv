// ----------------------------------------------------------------------------
// aldc_bist.sv : memory BIST controller for every macro
// ----------------------------------------------------------------------------

module aldc_bist #(
  parameter int CHANNELS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // control and status
  input  logic                  start,
  input  logic [CHANNELS-1:0]   channel_quiet,
  output logic                  active,
  output logic                  running,
  output logic                  done,
  output logic                  refused,
  output logic                  pass,
  output logic [15:0]           pass_bits,
  output logic [15:0]           fail_bits,
  output logic                  irq_done,

  // stop of the buffer-side ports
  output logic                  stop,
  output logic                  clear,
  input  logic                  stop_ack,
  output logic                  core_clear,
  output logic                  mask_all,

  // macros and collars
  output logic                  bist_clk,
  output logic                  bist_en,
  output logic                  bist_start,
  input  logic [8*CHANNELS-1:0] macro_done,
  input  logic [8*CHANNELS-1:0] macro_fail
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] STOP    = 3'd1;
  localparam logic [2:0] SETTLE  = 3'd2;
  localparam logic [2:0] ENABLE  = 3'd3;
  localparam logic [2:0] RUN     = 3'd4;
  localparam logic [2:0] GATE    = 3'd5;
  localparam logic [2:0] DISABLE = 3'd6;
  localparam logic [2:0] RELEASE = 3'd7;

  // Pointer syncs and status need this long to settle after the ports stop
  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  // March C- takes 3,072 collar cycles
  localparam logic [11:0] RUN_LIMIT = 12'd4095;

  // Done from the last run is seen until start has passed the channel stage
  // and the collar's own stage and the cleared done has come back, four
  // cycles into RUN. Two more are kept as margin.
  localparam logic [11:0] DONE_VALID = 12'd6;

  localparam logic [15:0] PRESENT = 16'((32'd1 << (8 * CHANNELS)) - 32'd1);

  logic [2:0]  state;
  logic [3:0]  timer;
  logic [11:0] run_count;
  logic        stop_ack_seen;
  logic        gate_enable;
  logic        all_quiet;
  logic        all_done;
  logic        refusing;
  logic [15:0] done_bits;
  logic [15:0] error_bits;
  logic        result_clk;

  aldc_sync stop_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (stop_ack),
    .sync_out (stop_ack_seen)
  );

  assign all_quiet  = &channel_quiet;
  assign all_done   = &macro_done;
  assign done_bits  = 16'(macro_done);
  assign error_bits = 16'(macro_fail);
  assign active     = (state != IDLE);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      timer       <= '0;
      run_count   <= '0;
      running     <= 1'b0;
      done        <= 1'b0;
      refused     <= 1'b0;
      pass        <= 1'b0;
      irq_done    <= 1'b0;
      stop        <= 1'b0;
      clear       <= 1'b0;
      core_clear  <= 1'b0;
      mask_all    <= 1'b0;
      bist_en     <= 1'b0;
      bist_start  <= 1'b0;
      gate_enable <= 1'b0;
      refusing    <= 1'b0;
    end else begin
      irq_done   <= 1'b0;
      mask_all   <= 1'b0;
      bist_start <= 1'b0;
      run_count  <= (state == RUN) ? run_count + 12'd1 : 12'd0;
      if (timer != 4'd0) begin
        timer <= timer - 4'd1;
      end

      case (state)
        // A stale acknowledge of the last stop refuses the start
        IDLE: begin
          if (start && all_quiet && !stop_ack_seen) begin
            state   <= STOP;
            stop    <= 1'b1;
            running <= 1'b1;
          end else if (start) begin
            refused <= 1'b1;
          end
        end

        // Ports stopped, then the emptiness is checked again
        STOP: begin
          if (stop_ack_seen) begin
            state <= SETTLE;
            timer <= SETTLE_CYCLES;
          end
        end

        SETTLE: begin
          if (refusing) begin
            if (!stop_ack_seen) begin
              state    <= IDLE;
              refusing <= 1'b0;
              running  <= 1'b0;
              refused  <= 1'b1;
            end
          end else if (timer == 4'd0) begin
            if (all_quiet) begin
              state      <= ENABLE;
              timer      <= 4'd2;
              clear      <= 1'b1;
              core_clear <= 1'b1;
              bist_en    <= 1'b1;
              done       <= 1'b0;
              refused    <= 1'b0;
              pass       <= 1'b0;
            end else begin
              refusing <= 1'b1;
              stop     <= 1'b0;
            end
          end
        end

        // Two clean cycles on each side of a BIST_EN edge
        ENABLE: begin
          if (timer == 4'd0) begin
            state       <= RUN;
            gate_enable <= 1'b1;
            bist_start  <= 1'b1;
          end
        end

        RUN: begin
          if ((run_count >= DONE_VALID && all_done) || run_count == RUN_LIMIT) begin
            state       <= GATE;
            gate_enable <= 1'b0;
            timer       <= 4'd2;
          end
        end

        GATE: begin
          if (timer == 4'd0) begin
            state   <= DISABLE;
            bist_en <= 1'b0;
            timer   <= 4'd2;
          end
        end

        DISABLE: begin
          if (timer == 4'd0) begin
            state    <= RELEASE;
            pass     <= ((done_bits & ~error_bits) == PRESENT);
            mask_all <= 1'b1;
            stop     <= 1'b0;
            clear    <= 1'b0;
          end
        end

        default: begin
          if (!stop_ack_seen) begin
            state      <= IDLE;
            core_clear <= 1'b0;
            running    <= 1'b0;
            done       <= 1'b1;
            irq_done   <= 1'b1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Results per macro
  // --------------------------------------------------------------------------
  aldc_clock_gate result_gate (
    .clk         (clk),
    .enable      (state == DISABLE && timer == 4'd0),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_bits <= '0;
      fail_bits <= '0;
    end else begin
      pass_bits <= done_bits & ~error_bits;
      fail_bits <= error_bits | (~done_bits & PRESENT);
    end
  end

  // --------------------------------------------------------------------------
  // BIST clock for every macro and collar
  // --------------------------------------------------------------------------
  aldc_clock_gate bist_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

endmodule
