// Edge filter lanes: FILTER_LINES line filters work on the four lines of an edge operation.
// Every line filter takes one line per cycle, so with fewer than four filters the lines are spread
// over the cycles of a step, and the first phase takes the lines that the last phase leaves over.
// Each line's result is held on its own and loaded into the output register at the end of the second
// step after the operation, so the outputs change only on a step and hold for the whole third step.
module dbf_edge_filter #(
  parameter int FILTER_LINES = 4
) (
  input  logic                 clk,
  input  logic                 hold,
  input  logic [1:0]           step_phase,
  input  logic                 step,
  input  logic                 op_valid,
  input  logic [3:0][3:0][7:0] line_p,
  input  logic [3:0][3:0][7:0] line_q,
  input  logic [3:0][2:0]      bs,
  input  logic [3:0][5:0]      index_a,
  input  logic [3:0][5:0]      index_b,
  input  logic                 chroma,
  output logic                 result_valid,
  output logic [3:0][3:0][7:0] filtered_p,
  output logic [3:0][3:0][7:0] filtered_q
);

  localparam int STEP_CYCLES = (4 + FILTER_LINES - 1) / FILTER_LINES;

  // Line that a lane filters in a phase, negative when the lane has none
  function automatic int lane_line(input int phase, input int lane);
    return 4 - FILTER_LINES * (STEP_CYCLES - phase) + lane;
  endfunction

  logic [FILTER_LINES-1:0][3:0][7:0] lane_p_out;
  logic [FILTER_LINES-1:0][3:0][7:0] lane_q_out;
  logic [2:0]                        valid_pipe;

  // Line filters
  for (genvar lane = 0; lane < FILTER_LINES; lane++) begin : g_lane
    logic [1:0] line;

    always_comb begin
      line = 2'(lane_line(STEP_CYCLES - 1, lane));
      for (int phase = 0; phase < STEP_CYCLES - 1; phase++) begin
        if (step_phase == 2'(phase) && lane_line(phase, lane) >= 0)
          line = 2'(lane_line(phase, lane));
      end
    end

    dbf_line_filter u_line_filter (
      .clk     (clk),
      .enable  (!hold),
      .p       (line_p[line]),
      .q       (line_q[line]),
      .bs      (bs[line]),
      .index_a (index_a[line]),
      .index_b (index_b[line]),
      .chroma  (chroma),
      .p_out   (lane_p_out[lane]),
      .q_out   (lane_q_out[lane])
    );
  end

  // Result alignment
  for (genvar line = 0; line < 4; line++) begin : g_line
    localparam int PHASE       = STEP_CYCLES - (4 - line + FILTER_LINES - 1) / FILTER_LINES;
    localparam int LANE        = line - lane_line(PHASE, 0);
    localparam int READY_PHASE = (PHASE + 2) % STEP_CYCLES;
    localparam int DEPTH       = 3 - (PHASE + 2) / STEP_CYCLES;

    logic [63:0]            ready;
    logic [DEPTH-1:0][63:0] delay;

    if (READY_PHASE == STEP_CYCLES - 1) begin : g_direct
      assign ready = {lane_q_out[LANE], lane_p_out[LANE]};
    end else begin : g_early
      // The lane moves on to another line in the next cycle
      always_ff @(posedge clk) begin
        if (!hold && step_phase == 2'(READY_PHASE))
          ready <= {lane_q_out[LANE], lane_p_out[LANE]};
      end
    end

    always_ff @(posedge clk) begin
      if (step) begin
        delay[0] <= ready;
        for (int stage = 1; stage < DEPTH; stage++)
          delay[stage] <= delay[stage-1];
      end
    end

    assign {filtered_q[line], filtered_p[line]} = delay[DEPTH-1];
  end

  // Valid
  // The unit has no reset, so result_valid is defined once three steps have run.
  always_ff @(posedge clk) begin
    if (step)
      valid_pipe <= {valid_pipe[1:0], op_valid};
  end

  assign result_valid = valid_pipe[2];

endmodule
