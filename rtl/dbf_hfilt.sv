// Horizontal edge filter: the columns of an edge operation's blocks are its four sample lines.
module dbf_hfilt #(
  parameter int FILTER_LINES = 4
) (
  input  logic            clk,
  input  logic            hold,
  input  logic [1:0]      step_phase,
  input  logic            step,
  input  logic            op_valid,
  input  logic [127:0]    p_block,
  input  logic [127:0]    q_block,
  input  logic [3:0][2:0] bs,
  input  logic [3:0][5:0] index_a,
  input  logic [3:0][5:0] index_b,
  input  logic            chroma,
  output logic            result_valid,
  output logic [127:0]    p_result,
  output logic [127:0]    q_result
);

  logic [3:0][3:0][7:0] line_p;
  logic [3:0][3:0][7:0] line_q;
  logic [3:0][3:0][7:0] filtered_p;
  logic [3:0][3:0][7:0] filtered_q;

  // Columns to lines, p0 and q0 next to the edge
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      for (int i = 0; i < 4; i++) begin
        line_p[line][i] = p_block[8*(4*(3 - i) + line) +: 8];
        line_q[line][i] = q_block[8*(4*i + line) +: 8];
      end
    end
  end

  dbf_edge_filter #(
    .FILTER_LINES(FILTER_LINES)
  ) u_lines (
    .clk          (clk),
    .hold         (hold),
    .step_phase   (step_phase),
    .step         (step),
    .op_valid     (op_valid),
    .line_p       (line_p),
    .line_q       (line_q),
    .bs           (bs),
    .index_a      (index_a),
    .index_b      (index_b),
    .chroma       (chroma),
    .result_valid (result_valid),
    .filtered_p   (filtered_p),
    .filtered_q   (filtered_q)
  );

  // Lines back to columns
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      for (int i = 0; i < 4; i++) begin
        p_result[8*(4*(3 - i) + line) +: 8] = filtered_p[line][i];
        q_result[8*(4*i + line) +: 8] = filtered_q[line][i];
      end
    end
  end

endmodule
