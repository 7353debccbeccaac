// ----------------------------------------------------------------------------
// aldc_sram_2p.sv : two-port 256 x 32 SRAM with BIST collar
// ----------------------------------------------------------------------------

module aldc_sram_2p #(
  parameter bit SAME_CLOCK = 1'b0
) (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,

  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,

  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        test_men;
  logic        test_wen;
  logic        test_ren;
  logic [7:0]  test_addr;
  logic [31:0] test_din;

  aldc_bist_collar #(
    .WIDTH  (32),
    .PORT_B (1'b1)
  ) collar (
    .clk           (bist_clk),
    .rst_n         (bist_rst_n),
    .start         (bist_start),
    .read_data     (a_dout),
    .read_data_b   (b_dout),
    .memory_enable (test_men),
    .write_enable  (test_wen),
    .read_enable   (test_ren),
    .address       (test_addr),
    .write_data    (test_din),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // Port B reads each word with port A and never writes
  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (test_men),
    .A_BIST_WEN  (test_wen),
    .A_BIST_REN  (test_ren),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  (test_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (test_ren),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (test_ren),
    .B_BIST_ADDR (test_addr),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // Read-write collision check on a shared clock
  if (SAME_CLOCK) begin : same_clock_check
    always @(posedge b_clk) begin
      if (!bist_en && a_men && a_wen && b_men && b_ren) begin
        assert (a_addr != b_addr)
          else $error("aldc_sram_2p: port B reads word %0d while port A writes it", b_addr);
      end
    end
  end

endmodule
