// ----------------------------------------------------------------------------
// aldc_stream_in.sv : buffer-side input port of one stream
// ----------------------------------------------------------------------------

module aldc_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        closed,
  input  logic        closing,
  input  logic        flush,

  // port
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [1:0]  in_bytes,

  // FIFO write side
  output logic        wr_valid,
  output logic [63:0] wr_data,
  input  logic [8:0]  wr_free,

  // status
  output logic        in_record,
  output logic        holding
);

  logic        valid_pin;
  logic [31:0] data_pin;
  logic        last_pin;
  logic [1:0]  bytes_pin;
  logic        ready_sent;
  logic        taken;
  logic        record_next;
  logic        dropping;

  // Pin registers
  always_ff @(posedge clk) begin
    data_pin  <= in_data;
    last_pin  <= in_last;
    bytes_pin <= in_bytes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin  <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      valid_pin  <= in_valid;
      ready_sent <= in_ready;
    end
  end

  assign taken = valid_pin & ready_sent;

  // Ready leaves room for the word in the pin register and one on the wires.
  // It falls on the exchange's closing term ahead of the closed copy, so that
  // the port shuts by the third edge after the other domain's reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~closed & ~closing & (wr_free > 9'd2);
    end
  end

  // Record framing and the drop rule
  assign record_next = taken ? ~last_pin : in_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      dropping  <= 1'b0;
    end else begin
      in_record <= record_next;
      if (flush && record_next) begin
        dropping <= 1'b1;
      end else if (taken && last_pin) begin
        dropping <= 1'b0;
      end
    end
  end

  assign wr_valid = taken & ~dropping & ~flush;
  assign wr_data  = {29'd0, bytes_pin, last_pin, data_pin};
  assign holding  = taken;

endmodule
