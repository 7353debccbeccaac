// ----------------------------------------------------------------------------
// aldc_index_arbiter.sv : record index port for decoder and registers
// ----------------------------------------------------------------------------

module aldc_index_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // decoder reads, data two cycles after the read
  input  logic        decoder_read,
  input  logic [7:0]  decoder_address,
  output logic [15:0] read_data,

  // register window
  input  logic        index_req,
  input  logic        index_wr,
  input  logic [7:0]  index_addr,
  input  logic [15:0] index_wdata,
  output logic        index_ack,
  output logic [15:0] index_rdata,

  // macro port
  output logic        sram_enable,
  output logic        sram_write,
  output logic        sram_read,
  output logic [7:0]  sram_address,
  output logic [15:0] sram_wdata,
  output logic [15:0] sram_mask,
  input  logic [15:0] sram_rdata
);

  logic        request_seen;
  logic        request_rise;
  logic        pending;
  logic        pending_write;
  logic [7:0]  pending_address;
  logic [15:0] pending_wdata;
  logic        grant;
  logic        access_read_1;
  logic        access_read_2;
  logic        access_done_1;
  logic        access_done_2;
  logic        read_issued;
  logic        clock_request;
  logic        clock_capture;
  logic        clock_result;

  // --------------------------------------------------------------------------
  // Register request
  // --------------------------------------------------------------------------

  // A request is taken on its rising edge and held until the port is free, so
  // a level that stays high after the acknowledge is carried out only once.
  assign request_rise = index_req & ~request_seen;
  assign grant        = pending & ~decoder_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      pending      <= 1'b0;
    end else begin
      request_seen <= index_req;
      if (request_rise) begin
        pending <= 1'b1;
      end else if (grant) begin
        pending <= 1'b0;
      end
    end
  end

  aldc_clock_gate gate_request (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (test_mode),
    .gated_clk   (clock_request)
  );

  always_ff @(posedge clock_request) begin
    pending_write   <= index_wr;
    pending_address <= index_addr;
    pending_wdata   <= index_wdata;
  end

  // --------------------------------------------------------------------------
  // Macro port, decoder first
  // --------------------------------------------------------------------------

  assign sram_enable  = decoder_read | grant;
  assign sram_write   = grant & pending_write;
  assign sram_read    = decoder_read | (grant & ~pending_write);
  assign sram_address = decoder_read ? decoder_address : pending_address;
  assign sram_wdata   = pending_wdata;
  assign sram_mask    = {16{1'b1}};

  // --------------------------------------------------------------------------
  // Read data at the pin
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= sram_read;
    end
  end

  aldc_clock_gate gate_capture (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gated_clk   (clock_capture)
  );

  always_ff @(posedge clock_capture) begin
    read_data <= sram_rdata;
  end

  // --------------------------------------------------------------------------
  // Register completion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done_1 <= 1'b0;
      access_done_2 <= 1'b0;
      access_read_1 <= 1'b0;
      access_read_2 <= 1'b0;
      index_ack     <= 1'b0;
    end else begin
      access_done_1 <= grant;
      access_done_2 <= access_done_1;
      access_read_1 <= grant & ~pending_write;
      access_read_2 <= access_read_1;
      index_ack     <= access_done_2;
    end
  end

  aldc_clock_gate gate_result (
    .clk         (clk),
    .enable      (access_read_2),
    .test_enable (test_mode),
    .gated_clk   (clock_result)
  );

  always_ff @(posedge clock_result) begin
    index_rdata <= read_data;
  end

endmodule
