// Line buffer, one single-port macro per pair line: luma lines 24 to 31, then chroma lines 12 to 15
module dbf_lb_ram (
  input  logic              clk,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [7:0]        addr,
  input  logic [11:0][63:0] wdata,
  input  logic [11:0][1:0]  half_we,
  output logic [11:0][63:0] rdata,
  input  logic              test_mode
);

  logic enable;

  // Macros stay idle during scan
  assign enable = men & ~test_mode;

  for (genvar row = 0; row < 12; row++) begin : g_row
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
      .A_CLK(clk),
      .A_MEN(enable),
      .A_WEN(wen),
      .A_REN(ren),
      .A_ADDR(addr),
      .A_DIN(wdata[row]),
      .A_DLY(1'b1),
      .A_DOUT(rdata[row]),
      .A_BM({{32{half_we[row][1]}}, {32{half_we[row][0]}}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'h00),
      .A_BIST_DIN(64'h0000_0000_0000_0000),
      .A_BIST_BM(64'h0000_0000_0000_0000)
    );
  end

endmodule
