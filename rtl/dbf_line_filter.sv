// Filters one line of samples across an edge as ITU-T H.264 clauses 8.7.2.3 and 8.7.2.4 define.
// The operands are registered, then the second stage looks up alpha, beta and tC0 and registers the
// decisions, tC, tC0 and the unclipped deltas, cut to 6 bits, with the samples. The third stage clips
// and applies the deltas or forms the bS = 4 sums, and its result leaves without a register.
module dbf_line_filter (
  input  logic            clk,
  input  logic            enable,
  input  logic [3:0][7:0] p,
  input  logic [3:0][7:0] q,
  input  logic [2:0]      bs,
  input  logic [5:0]      index_a,
  input  logic [5:0]      index_b,
  input  logic            chroma,
  output logic [3:0][7:0] p_out,
  output logic [3:0][7:0] q_out
);

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[8] ? 8'(-difference) : difference[7:0];
  endfunction

  // tC and tC0 stay below 32, so a delta outside -32 to 31 clips as the nearest end does
  function automatic logic [5:0] saturate(input logic [8:0] value);
    if (value[8:5] == 4'b0000 || value[8:5] == 4'b1111)
      return value[5:0];
    else
      return {value[8], {5{!value[8]}}};
  endfunction

  // For a negative value, -value > limit is ~value[4:0] >= limit, so the bound is never negated first.
  function automatic logic [5:0] clip_symmetric(input logic [5:0] value, input logic [4:0] limit);
    if (!value[5] && value[4:0] > limit)
      return {1'b0, limit};
    else if (value[5] && ~value[4:0] >= limit)
      return 6'(-{1'b0, limit});
    else
      return value;
  endfunction

  function automatic logic [7:0] clip_sample(input logic signed [9:0] value);
    if (value[9])
      return 8'd0;
    else if (value[8])
      return 8'd255;
    else
      return value[7:0];
  endfunction

  logic [3:0][7:0] operand_p;
  logic [3:0][7:0] operand_q;
  logic [2:0]      operand_bs;
  logic [5:0]      operand_index_a;
  logic [5:0]      operand_index_b;
  logic            operand_chroma;

  logic [7:0]  alpha;
  logic [4:0]  beta;
  logic [4:0]  tc0;
  logic [7:0]  edge_gap;
  logic        edge_pass;
  logic        p_flat;
  logic        q_flat;
  logic        ap;
  logic        aq;
  logic        near_edge;
  logic [4:0]  tc;
  logic signed [11:0] p0_signed;
  logic signed [11:0] p1_signed;
  logic signed [11:0] p2_signed;
  logic signed [11:0] q0_signed;
  logic signed [11:0] q1_signed;
  logic signed [11:0] q2_signed;
  logic signed [11:0] edge_average;
  logic signed [8:0]  delta_raw;
  logic signed [8:0]  p1_delta_raw;
  logic signed [8:0]  q1_delta_raw;

  logic [3:0][7:0]   decision_p;
  logic [3:0][7:0]   decision_q;
  logic              decision_filter;
  logic              decision_bs4;
  logic              decision_p_extra;
  logic              decision_q_extra;
  logic [4:0]        decision_tc;
  logic [4:0]        decision_tc0;
  logic [5:0]        decision_delta;
  logic [5:0]        decision_p1_delta;
  logic [5:0]        decision_q1_delta;

  logic [10:0] p0_wide;
  logic [10:0] p1_wide;
  logic [10:0] p2_wide;
  logic [10:0] p3_wide;
  logic [10:0] q0_wide;
  logic [10:0] q1_wide;
  logic [10:0] q2_wide;
  logic [10:0] q3_wide;
  logic [10:0] edge_sum;
  logic [10:0] side_sum;
  logic [10:0] p_inner_sum;
  logic [10:0] q_inner_sum;
  logic [10:0] cross_sum;
  logic [7:0]  p0_strong;
  logic [7:0]  p1_strong;
  logic [7:0]  p2_strong;
  logic [7:0]  q0_strong;
  logic [7:0]  q1_strong;
  logic [7:0]  q2_strong;
  logic [7:0]  p0_three_tap;
  logic [7:0]  q0_three_tap;
  logic [5:0]        delta;
  logic [5:0]        p1_delta;
  logic [5:0]        q1_delta;
  logic signed [9:0] p0_normal_sum;
  logic signed [9:0] q0_normal_sum;
  logic [7:0]        p1_normal;
  logic [7:0]        q1_normal;

  // Operand register
  always_ff @(posedge clk) begin
    if (enable) begin
      operand_p       <= p;
      operand_q       <= q;
      operand_bs      <= bs;
      operand_index_a <= index_a;
      operand_index_b <= index_b;
      operand_chroma  <= chroma;
    end
  end

  // Thresholds
  dbf_filter_tables u_tables (
    .index_a (operand_index_a),
    .index_b (operand_index_b),
    .bs      (operand_bs[1:0]),
    .alpha   (alpha),
    .beta    (beta),
    .tc0     (tc0)
  );

  // Decisions
  assign edge_gap  = distance(operand_p[0], operand_q[0]);
  assign edge_pass = edge_gap < alpha;
  assign p_flat    = distance(operand_p[1], operand_p[0]) < {3'b0, beta};
  assign q_flat    = distance(operand_q[1], operand_q[0]) < {3'b0, beta};
  assign ap        = distance(operand_p[2], operand_p[0]) < {3'b0, beta};
  assign aq        = distance(operand_q[2], operand_q[0]) < {3'b0, beta};
  assign near_edge = edge_gap < {2'b0, alpha[7:2]} + 8'd2;

  always_comb begin
    if (operand_chroma)
      tc = tc0 + 5'd1;
    else
      tc = tc0 + {4'b0, ap} + {4'b0, aq};
  end

  // Unclipped deltas of the bS < 4 filter
  assign p0_signed    = {4'b0, operand_p[0]};
  assign p1_signed    = {4'b0, operand_p[1]};
  assign p2_signed    = {4'b0, operand_p[2]};
  assign q0_signed    = {4'b0, operand_q[0]};
  assign q1_signed    = {4'b0, operand_q[1]};
  assign q2_signed    = {4'b0, operand_q[2]};
  assign edge_average = (p0_signed + q0_signed + 12'sd1) >>> 1;
  assign delta_raw    = 9'((((q0_signed - p0_signed) <<< 2) + (p1_signed - q1_signed) + 12'sd4) >>> 3);
  assign p1_delta_raw = 9'((p2_signed + edge_average - (p1_signed <<< 1)) >>> 1);
  assign q1_delta_raw = 9'((q2_signed + edge_average - (q1_signed <<< 1)) >>> 1);

  // Decision register
  always_ff @(posedge clk) begin
    if (enable) begin
      decision_p        <= operand_p;
      decision_q        <= operand_q;
      decision_filter   <= operand_bs != 3'd0 && edge_pass && p_flat && q_flat;
      decision_bs4      <= operand_bs[2];
      decision_p_extra  <= !operand_chroma && ap && (!operand_bs[2] || near_edge);
      decision_q_extra  <= !operand_chroma && aq && (!operand_bs[2] || near_edge);
      decision_tc       <= tc;
      decision_tc0      <= tc0;
      decision_delta    <= saturate(delta_raw);
      decision_p1_delta <= saturate(p1_delta_raw);
      decision_q1_delta <= saturate(q1_delta_raw);
    end
  end

  // bS < 4 filter
  assign delta         = clip_symmetric(decision_delta, decision_tc);
  assign p1_delta      = clip_symmetric(decision_p1_delta, decision_tc0);
  assign q1_delta      = clip_symmetric(decision_q1_delta, decision_tc0);
  assign p0_normal_sum = {2'b0, decision_p[0]} + {{4{delta[5]}}, delta};
  assign q0_normal_sum = {2'b0, decision_q[0]} - {{4{delta[5]}}, delta};
  // p1' and q1' stay within 0 to 255 without Clip1
  assign p1_normal     = decision_p[1] + {{2{p1_delta[5]}}, p1_delta};
  assign q1_normal     = decision_q[1] + {{2{q1_delta[5]}}, q1_delta};

  // bS = 4 filter
  assign p0_wide       = {3'b0, decision_p[0]};
  assign p1_wide       = {3'b0, decision_p[1]};
  assign p2_wide       = {3'b0, decision_p[2]};
  assign p3_wide       = {3'b0, decision_p[3]};
  assign q0_wide       = {3'b0, decision_q[0]};
  assign q1_wide       = {3'b0, decision_q[1]};
  assign q2_wide       = {3'b0, decision_q[2]};
  assign q3_wide       = {3'b0, decision_q[3]};
  assign edge_sum      = p0_wide + q0_wide;
  assign side_sum      = p1_wide + q1_wide + 11'd2;
  assign p_inner_sum   = p2_wide + p1_wide + edge_sum + 11'd2;
  assign q_inner_sum   = q2_wide + q1_wide + edge_sum + 11'd2;
  assign cross_sum     = side_sum + edge_sum;
  assign p0_strong     = 8'((p_inner_sum + cross_sum) >> 3);
  assign p1_strong     = 8'(p_inner_sum >> 2);
  assign p2_strong     = 8'((((p3_wide + p2_wide + 11'd1) << 1) + p_inner_sum) >> 3);
  assign q0_strong     = 8'((q_inner_sum + cross_sum) >> 3);
  assign q1_strong     = 8'(q_inner_sum >> 2);
  assign q2_strong     = 8'((((q3_wide + q2_wide + 11'd1) << 1) + q_inner_sum) >> 3);
  assign p0_three_tap  = 8'((p1_wide + p0_wide + side_sum) >> 2);
  assign q0_three_tap  = 8'((q1_wide + q0_wide + side_sum) >> 2);

  // Output select
  always_comb begin
    p_out = decision_p;
    q_out = decision_q;
    if (decision_filter && decision_bs4) begin
      if (decision_p_extra) begin
        p_out[0] = p0_strong;
        p_out[1] = p1_strong;
        p_out[2] = p2_strong;
      end else begin
        p_out[0] = p0_three_tap;
      end
      if (decision_q_extra) begin
        q_out[0] = q0_strong;
        q_out[1] = q1_strong;
        q_out[2] = q2_strong;
      end else begin
        q_out[0] = q0_three_tap;
      end
    end else if (decision_filter) begin
      p_out[0] = clip_sample(p0_normal_sum);
      q_out[0] = clip_sample(q0_normal_sum);
      if (decision_p_extra)
        p_out[1] = p1_normal;
      if (decision_q_extra)
        q_out[1] = q1_normal;
    end
  end

endmodule
