// ----------------------------------------------------------------------------
// aldc_sram_1p.sv : single-port 256 x 16 SRAM with BIST collar
// ----------------------------------------------------------------------------

module aldc_sram_1p (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,
  input  logic [15:0] a_bm,
  output logic [15:0] a_dout,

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
  logic [15:0] test_din;

  aldc_bist_collar #(
    .WIDTH (16)
  ) collar (
    .clk           (bist_clk),
    .rst_n         (bist_rst_n),
    .start         (bist_start),
    .read_data     (a_dout),
    .read_data_b   (16'h0000),
    .memory_enable (test_men),
    .write_enable  (test_wen),
    .read_enable   (test_ren),
    .address       (test_addr),
    .write_data    (test_din),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  RM_IHPSG13_1P_256x16_c2_bm_bist macro (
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
    .A_BIST_BM   ({16{1'b1}})
  );

endmodule
