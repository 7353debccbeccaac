// ----------------------------------------------------------------------------
// aldc_regs.sv : four-phase register port and global registers
// ----------------------------------------------------------------------------

module aldc_regs #(
  parameter int CHANNELS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   busy,

  // register port
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,

  // channel registers
  output logic [CHANNELS-1:0]    chan_write,
  output logic [3:0]             chan_word,
  output logic [31:0]            chan_wdata,
  input  logic [32*CHANNELS-1:0] chan_rdata,

  // record index windows
  output logic [CHANNELS-1:0]    index_req,
  output logic                   index_wr,
  output logic [7:0]             index_addr,
  output logic [15:0]            index_wdata,
  input  logic [CHANNELS-1:0]    index_ack,
  input  logic [16*CHANNELS-1:0] index_rdata,

  // interrupt sources
  input  logic [CHANNELS-1:0]    irq_rebuild_done,
  input  logic [CHANNELS-1:0]    irq_error,
  input  logic [CHANNELS-1:0]    irq_loss,

  // BIST
  output logic                   bist_start,
  input  logic                   bist_active,
  input  logic                   bist_running,
  input  logic                   bist_done,
  input  logic                   bist_refused,
  input  logic                   bist_pass,
  input  logic [15:0]            bist_pass_bits,
  input  logic [15:0]            bist_fail_bits,
  input  logic                   bist_irq_done
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] EXECUTE = 3'd1;
  localparam logic [2:0] INDEX   = 3'd2;
  localparam logic [2:0] DONE    = 3'd3;
  localparam logic [2:0] ACK     = 3'd4;

  // Global register words
  localparam logic [3:0] WORD_ID          = 4'd0;
  localparam logic [3:0] WORD_CONFIG      = 4'd1;
  localparam logic [3:0] WORD_IRQ_STATUS  = 4'd2;
  localparam logic [3:0] WORD_IRQ_ENABLE  = 4'd3;
  localparam logic [3:0] WORD_BIST_CTRL   = 4'd4;
  localparam logic [3:0] WORD_BIST_STATUS = 4'd5;
  localparam logic [3:0] WORD_BIST_PASS   = 4'd6;
  localparam logic [3:0] WORD_BIST_FAIL   = 4'd7;
  localparam logic [3:0] WORD_WRITE_COUNT = 4'd8;
  localparam logic [3:0] WORD_BUS_ERROR   = 4'd9;

  localparam logic [31:0] ID_VALUE   = 32'hA1DC_0001;
  localparam logic [16:0] IRQ_EXISTS = {1'b1, 16'((32'd1 << (4 * CHANNELS)) - 32'd1) & 16'h7777};

  logic                req_pin;
  logic                wr_pin;
  logic [15:2]         addr_pin;
  logic [31:0]         wdata_pin;

  logic [2:0]          state;
  logic                select_global;
  logic [CHANNELS-1:0] select_channel;
  logic [CHANNELS-1:0] select_index;
  logic                select_unmapped;

  logic                decode_global;
  logic [CHANNELS-1:0] decode_channel;
  logic [CHANNELS-1:0] decode_index;
  logic [3:0]          global_word;

  logic [16:0]         irq_status;
  logic [16:0]         irq_enable;
  logic [16:0]         irq_set;
  logic [16:0]         irq_clear;
  logic [1:0]          bus_error;
  logic [31:0]         write_count;

  logic                executing;
  logic                write_access;
  logic                index_blocked;
  logic                index_done;
  logic [31:0]         global_rdata;
  logic [31:0]         channel_rdata;
  logic [15:0]         window_rdata;
  logic                rdata_load;
  logic [31:0]         rdata_next;
  logic                channel_read;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    wr_pin    <= reg_wr;
    addr_pin  <= reg_addr[15:2];
    wdata_pin <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign decode_global = (addr_pin[15:12] == 4'd0) & (addr_pin[11:2] <= 10'd9);
  assign global_word   = addr_pin[5:2];

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_decode
    assign decode_channel[c] = (addr_pin[15:12] == 4'(c + 1)) & (addr_pin[11:8] == 4'd0)
                             & (addr_pin[7:2] <= 6'd10);
    assign decode_index[c]   = (addr_pin[15:12] == 4'(c + 1)) & (addr_pin[11:10] == 2'b01);
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  assign executing     = (state == EXECUTE) & ~busy;
  assign write_access  = executing & wr_pin;
  assign index_blocked = executing & (select_index != '0) & bist_active;
  assign index_done    = (state == INDEX) & ((index_ack & select_index) != '0);

  // One access per request: the next waits until req was seen low with ack low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      reg_ack         <= 1'b0;
      select_global   <= 1'b0;
      select_channel  <= '0;
      select_index    <= '0;
      select_unmapped <= 1'b0;
      index_req       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_pin && !busy) begin
            state           <= EXECUTE;
            select_global   <= decode_global;
            select_channel  <= decode_channel;
            select_index    <= decode_index;
            select_unmapped <= ~decode_global & (decode_channel == '0) & (decode_index == '0);
          end
        end
        // A flush seen late still stops the access before it takes effect
        EXECUTE: begin
          if (busy) begin
            state <= IDLE;
          end else if (select_index != '0 && !bist_active) begin
            state     <= INDEX;
            index_req <= select_index;
          end else begin
            state <= DONE;
          end
        end
        INDEX: begin
          if (index_done) begin
            state     <= DONE;
            index_req <= '0;
          end
        end
        DONE: begin
          if (!busy) begin
            state   <= ACK;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_pin) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign chan_write  = write_access ? select_channel : '0;
  assign chan_word   = addr_pin[5:2];
  assign chan_wdata  = wdata_pin;
  assign index_wr    = wr_pin;
  assign index_addr  = addr_pin[9:2];
  assign index_wdata = wdata_pin[15:0];
  assign bist_start  = write_access & select_global & (global_word == WORD_BIST_CTRL) & wdata_pin[0];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    case (global_word)
      WORD_ID:          global_rdata = ID_VALUE;
      WORD_CONFIG:      global_rdata = 32'(CHANNELS);
      WORD_IRQ_STATUS:  global_rdata = {15'd0, irq_status};
      WORD_IRQ_ENABLE:  global_rdata = {15'd0, irq_enable};
      WORD_BIST_STATUS: global_rdata = {28'd0, bist_pass, bist_refused, bist_done, bist_running};
      WORD_BIST_PASS:   global_rdata = {16'd0, bist_pass_bits};
      WORD_BIST_FAIL:   global_rdata = {16'd0, bist_fail_bits};
      WORD_WRITE_COUNT: global_rdata = write_count;
      WORD_BUS_ERROR:   global_rdata = {30'd0, bus_error};
      default:          global_rdata = 32'd0;
    endcase
  end

  always_comb begin
    channel_rdata = 32'd0;
    window_rdata  = 16'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (select_channel[c]) begin
        channel_rdata = chan_rdata[32*c +: 32];
      end
      if (select_index[c]) begin
        window_rdata = index_rdata[16*c +: 16];
      end
    end
  end

  // A channel word comes from the channel's read stage a cycle after EXECUTE,
  // at the latest together with reg_ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_read <= 1'b0;
    end else begin
      channel_read <= executing & ~wr_pin & (select_channel != '0);
    end
  end

  assign rdata_load = (executing & (select_index == '0 | bist_active) & ~(~wr_pin & (select_channel != '0)))
                    | index_done | channel_read;

  always_comb begin
    if (channel_read) begin
      rdata_next = channel_rdata;
    end else if (index_done && !wr_pin) begin
      rdata_next = {16'd0, window_rdata};
    end else if (executing && !wr_pin && select_global) begin
      rdata_next = global_rdata;
    end else begin
      rdata_next = 32'd0;
    end
  end

  logic rdata_clk;

  aldc_clock_gate rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------
  always_comb begin
    irq_set = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      irq_set[4*c]     = irq_rebuild_done[c];
      irq_set[4*c + 1] = irq_error[c];
      irq_set[4*c + 2] = irq_loss[c];
    end
    irq_set[16] = bist_irq_done;
  end

  assign irq_clear = (write_access && select_global && global_word == WORD_IRQ_STATUS)
                   ? wdata_pin[16:0] : 17'd0;

  logic irq_status_clk;
  logic irq_enable_clk;

  aldc_clock_gate irq_status_gate (
    .clk         (clk),
    .enable      ((irq_set != '0) | (irq_clear != '0)),
    .test_enable (test_mode),
    .gated_clk   (irq_status_clk)
  );

  aldc_clock_gate irq_enable_gate (
    .clk         (clk),
    .enable      (write_access & select_global & (global_word == WORD_IRQ_ENABLE)),
    .test_enable (test_mode),
    .gated_clk   (irq_enable_clk)
  );

  // A new event wins over a clear in the same cycle
  always_ff @(posedge irq_status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= wdata_pin[16:0] & IRQ_EXISTS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Bus errors and write count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_error <= '0;
    end else begin
      if (write_access && select_global && global_word == WORD_BUS_ERROR) begin
        bus_error <= bus_error & ~wdata_pin[1:0];
      end
      if (index_blocked) begin
        bus_error[0] <= 1'b1;
      end
      if (executing && select_unmapped) begin
        bus_error[1] <= 1'b1;
      end
    end
  end

  logic write_count_clk;

  aldc_clock_gate write_count_gate (
    .clk         (clk),
    .enable      (write_access),
    .test_enable (test_mode),
    .gated_clk   (write_count_clk)
  );

  // The upper half carries from a flag of a full lower half
  logic write_count_low_full;

  always_ff @(posedge write_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count          <= '0;
      write_count_low_full <= 1'b0;
    end else begin
      write_count[15:0]    <= write_count[15:0] + 16'd1;
      write_count[31:16]   <= write_count[31:16] + {15'd0, write_count_low_full};
      write_count_low_full <= write_count[15:0] == 16'hFFFE;
    end
  end

endmodule
