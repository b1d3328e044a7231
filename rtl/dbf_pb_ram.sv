// Pair buffer, four two-port macros side by side as one 256 x 128 memory
module dbf_pb_ram (
  input  logic         clk_a,
  input  logic         a_wen,
  input  logic [7:0]   a_addr,
  input  logic [127:0] a_wdata,
  input  logic         clk_b,
  input  logic         b_ren,
  input  logic [7:0]   b_addr,
  output logic [127:0] b_rdata,
  input  logic         test_mode
);

  logic a_enable;
  logic b_enable;

  // Macros stay idle during scan
  assign a_enable = a_wen & ~test_mode;
  assign b_enable = b_ren & ~test_mode;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK(clk_a),
      .A_MEN(a_enable),
      .A_WEN(a_enable),
      .A_REN(1'b0),
      .A_ADDR(a_addr),
      .A_DIN(a_wdata[32*bank +: 32]),
      .A_DLY(1'b1),
      .A_DOUT(),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'h00),
      .A_BIST_DIN(32'h0000_0000),
      .A_BIST_BM(32'h0000_0000),
      .B_CLK(clk_b),
      .B_MEN(b_enable),
      .B_WEN(1'b0),
      .B_REN(b_enable),
      .B_ADDR(b_addr),
      .B_DIN(32'h0000_0000),
      .B_DLY(1'b1),
      .B_DOUT(b_rdata[32*bank +: 32]),
      .B_BM(32'h0000_0000),
      .B_BIST_CLK(1'b0),
      .B_BIST_EN(1'b0),
      .B_BIST_MEN(1'b0),
      .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0),
      .B_BIST_ADDR(8'h00),
      .B_BIST_DIN(32'h0000_0000),
      .B_BIST_BM(32'h0000_0000)
    );
  end

endmodule
