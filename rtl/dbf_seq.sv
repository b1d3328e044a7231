// Edge sequencer of the datapath. The vertical generator reads a pair's left context and header from
// the pair buffer and then one block per step for the vertical edge operations of MB 0 and MB 1; the
// horizontal generator follows each macroblock once its blocks are in the block store. Every operation
// travels as a small token through fixed stages that select operands, edge strengths and QPs and route
// the results. Flush, line-buffer and left-context engines move what the line stores collect.
module dbf_seq #(
  parameter int FILTER_LINES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  scan_en,
  output logic [1:0]            step_phase,
  output logic                  step,

  input  logic                  start_valid,
  input  logic [1:0]            start_core,
  output logic                  seq_ready,
  input  logic [3:0][6:0]       slot_col,
  output logic                  pair_done,
  output logic [1:0]            pair_done_core,
  output logic                  slot_release,
  output logic [1:0]            slot_release_core,
  output logic                  busy,

  output logic                  pb_b_ren,
  output logic [7:0]            pb_b_addr,
  input  logic [127:0]          pb_b_rdata,
  output logic [127:0]          pb_data,

  output logic                  seq_a_wen,
  output logic [7:0]            seq_a_addr,
  output logic [3:0]            right_word,

  output logic                  vf_op_valid,
  output logic [3:0][2:0]       vf_bs,
  output logic [3:0][5:0]       vf_index_a,
  output logic [3:0][5:0]       vf_index_b,
  output logic                  vf_chroma,
  output logic                  hf_op_valid,
  output logic [3:0][2:0]       hf_bs,
  output logic [3:0][5:0]       hf_index_a,
  output logic [3:0][5:0]       hf_index_b,
  output logic                  hf_chroma,
  input  logic [127:0]          hf_p_result,
  input  logic [127:0]          hf_q_result,

  output logic                  v_p_left,
  output logic                  v_store_p,
  output logic [4:0]            v_store_p_block,
  output logic                  v_store_q,
  output logic [4:0]            v_store_q_block,
  output logic [4:0]            h_q_block,
  output logic                  h_q_gather,
  output logic                  h_q_parity,
  output logic                  h_q_last,
  output logic [1:0]            h_p_source,
  output logic [4:0]            h_p_block,
  output logic                  h_p_last,
  output logic                  h_store_gather,
  output logic                  h_store_parity,
  output logic [4:0]            h_store_block,
  output logic                  h_partial_we,
  output logic [2:0]            h_partial_index,

  output logic                  context_we,
  output logic [3:0]            context_word,
  output logic                  v_left_chroma,
  output logic                  v_left_comp,
  output logic [2:0]            v_left_group,
  output logic                  v_left_field,
  output logic                  v_left_we,
  output logic                  v_left_we_chroma,
  output logic                  v_left_we_comp,
  output logic [2:0]            v_left_we_group,
  output logic                  v_left_we_field,
  output logic                  h_top_chroma,
  output logic                  h_top_comp,
  output logic [1:0]            h_top_col,
  output logic                  h_top_field,
  output logic                  h_top_parity,
  output logic                  h_top_we,
  output logic                  h_top_we_chroma,
  output logic                  h_top_we_comp,
  output logic [1:0]            h_top_we_col,
  output logic                  h_top_we_field,
  output logic                  h_top_we_parity,
  output logic [1:0][3:0]       final_right_rows,
  output logic [1:0][3:0]       final_middle_rows,
  output logic [1:0][3:0]       final_bottom_rows,
  output logic [1:0]            final_chroma,
  output logic [1:0]            final_comp,
  output logic [1:0][1:0]       final_col,
  output logic [1:0][2:0]       final_group,
  output logic [1:0]            final_field,

  output logic                  lb_request_read,
  output logic                  lb_request_write,
  output logic [7:0]            lb_request_addr,
  output logic                  lb_request_left,
  output logic                  lb_transfer,
  output logic                  lb_transfer_half,
  output logic                  lb_transfer_top,
  output logic                  lb_transfer_word,
  output logic                  lb_assemble,
  output logic                  lb_assemble_half,
  output logic                  lb_assemble_bottom,
  output logic                  lb_assemble_word,

  output logic [1:0]            flush_source,
  output logic                  flush_chroma,
  output logic                  flush_comp,
  output logic [1:0]            flush_col,
  output logic [2:0]            flush_group,
  input  logic [127:0]          flush_block,

  output logic                  push0_valid,
  output logic [127:0]          push0_data,
  output logic [8:0]            push0_x,
  output logic [10:0]           push0_y,
  output logic [1:0]            push0_comp,
  output logic                  push0_field,
  output logic [3:0]            push0_pic,
  output logic                  push1_valid,
  output logic [127:0]          push1_data,
  output logic [8:0]            push1_x,
  output logic [10:0]           push1_y,
  output logic [1:0]            push1_comp,
  output logic                  push1_field,
  output logic [3:0]            push1_pic
);

  localparam int STEP_CYCLES = (4 + FILTER_LINES - 1) / FILTER_LINES;

  // Step counts between generator emissions. A vertical token issues three steps after its emission and
  // a horizontal one two steps after. The horizontal unit reads a block at least 15 steps after the
  // vertical unit of the same macroblock started, and the next vertical phase starts STORE_LEAD steps
  // after the horizontal phase.
  localparam int STORE_LEAD = 8;
  localparam int STORE_DELAY = 15;
  localparam int VERTICAL_TO_HORIZONTAL = STORE_DELAY + 1;
  localparam int HORIZONTAL_TO_VERTICAL = STORE_LEAD - 1;

  localparam logic [1:0] K_HEADER  = 2'd0;
  localparam logic [1:0] K_CONTEXT = 2'd1;
  localparam logic [1:0] K_OP      = 2'd2;

  localparam logic [1:0] PASS_NORMAL = 2'd0;
  localparam logic [1:0] PASS_TOP    = 2'd1;
  localparam logic [1:0] PASS_BOTTOM = 2'd2;
  localparam logic [1:0] PASS_JOINED = 2'd3;

  localparam logic [1:0] P_FORWARD = 2'd0;
  localparam logic [1:0] P_TOP     = 2'd1;
  localparam logic [1:0] P_PARTIAL = 2'd2;
  localparam logic [1:0] P_STORE   = 2'd3;

  localparam logic [1:0] F_LEFT   = 2'd0;
  localparam logic [1:0] F_TOP    = 2'd1;
  localparam logic [1:0] F_MIDDLE = 2'd2;
  localparam logic [1:0] F_RIGHT  = 2'd3;

  typedef enum logic [3:0] {
    V_IDLE,
    V_LUMA_WAIT,
    V_LUMA_CONTEXT,
    V_CHROMA_WAIT,
    V_CHROMA_CONTEXT,
    V_HEADER_WAIT,
    V_HEADER,
    V_LEFT_READ,
    V_MB_WAIT,
    V_MB
  } v_state_t;

  typedef enum logic [1:0] {
    H_IDLE,
    H_MB_WAIT,
    H_MB,
    H_END
  } h_state_t;

  typedef enum logic [1:0] {
    FLUSH_LUMA,
    FLUSH_CHROMA,
    FLUSH_TOP,
    FLUSH_MIDDLE
  } flush_state_t;

  typedef enum logic [1:0] {
    LB_IDLE,
    LB_READ,
    LB_WRITE
  } lb_state_t;

  typedef enum logic [1:0] {
    LB_LEFT_WRITE,
    LB_BOTTOM_WRITE,
    LB_LEFT_READ,
    LB_TOP_READ
  } lb_kind_t;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_RUN,
    CONTEXT_DONE
  } context_state_t;

  // Vertical token
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [4:0] index;
    logic       mb;
    logic       field;
    logic       slot;
  } v_token_t;

  // Vertical operation after its issue
  typedef struct packed {
    logic       valid;
    logic [4:0] index;
    logic       mb;
    logic       field;
  } v_late_t;

  // Horizontal token
  typedef struct packed {
    logic       valid;
    logic       mb;
    logic       luma;
    logic       comp;
    logic [1:0] col;
    logic [1:0] edge_index;
    logic [1:0] pass;
    logic       last_top;
    logic       last;
  } h_token_t;

  // Final block routing
  typedef struct packed {
    logic       egress;
    logic [3:0] right_rows;
    logic [3:0] middle_rows;
    logic [3:0] bottom_rows;
    logic [2:0] group;
  } route_t;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic [8:0]   x;
    logic [10:0]  y;
    logic [1:0]   comp;
    logic         field;
    logic [3:0]   pic;
  } push_t;

  // Header fields
  logic [109:2] header0;
  logic [107:0] header1;
  logic [119:0] header2;
  logic [83:0]  header3;

  logic [3:0]   header_tag;
  logic [6:0]   header_width;
  logic [5:0]   header_height;
  logic [5:0]   header_row;
  logic         header_field;
  logic         header_left_field;
  logic         header_upper_field;
  logic [4:0]   header_offset_a;
  logic [4:0]   header_offset_b;

  assign header_tag = header0[5:2];
  assign header_width = header0[12:6];
  assign header_height = header0[18:13];
  assign header_row = header0[24:19];
  assign header_field = header0[25];
  assign header_left_field = header0[26];
  assign header_upper_field = header0[27];
  assign header_offset_a = header0[32:28];
  assign header_offset_b = header0[37:33];

  function automatic logic [5:0] qp(input logic [1:0] pair, input logic mb, input logic [1:0] plane);
    return header1[6 * (3 * (2 * int'(pair) + int'(mb)) + int'(plane)) +: 6];
  endfunction

  function automatic logic [2:0] vertical_bs(input logic mb, input logic [1:0] edge_index, input logic [1:0] row);
    return header3[3 * (4 * (3 * int'(mb) + int'(edge_index) - 1) + int'(row)) +: 3];
  endfunction

  function automatic logic [2:0] horizontal_bs(input logic mb, input logic [1:0] edge_index, input logic [1:0] col);
    return header0[38 + 3 * (4 * (3 * int'(mb) + int'(edge_index) - 1) + int'(col)) +: 3];
  endfunction

  function automatic logic [5:0] qp_average(input logic [5:0] qp_p, input logic [5:0] qp_q);
    return 6'((7'(qp_p) + 7'(qp_q) + 7'd1) >> 1);
  endfunction

  // indexA or indexB from the QP average and an offset
  function automatic logic [5:0] clip_index(input logic [5:0] average, input logic [4:0] offset);
    logic [7:0] sum;
    sum = {2'b00, average} + {{3{offset[4]}}, offset};
    if (sum[7]) begin
      return 6'd0;
    end else if (sum > 8'd51) begin
      return 6'd51;
    end else begin
      return sum[5:0];
    end
  endfunction

  // Pair lines of block row j of MB mb as a line group: lines 4g to 4g + 3 (frame), 8 g[2:1] + g[0] + 2r (field)
  function automatic logic [2:0] line_group(input logic luma, input logic field, input logic mb, input logic [1:0] row);
    if (luma) begin
      return field ? {row, mb} : {mb, row};
    end else begin
      return field ? {1'b0, row[0], mb} : {1'b0, mb, row[0]};
    end
  endfunction

  // First pair line of a line group
  function automatic logic [4:0] group_line(input logic field, input logic [2:0] group);
    return field ? {group[2:1], 2'b00, group[0]} : {group, 2'b00};
  endfunction

  function automatic logic [4:0] block_index(input logic luma, input logic comp, input logic [1:0] row,
                                             input logic [1:0] col);
    return luma ? {1'b0, row, col} : {2'b10, comp, row[0], col[0]};
  endfunction

  // Pair context of the vertical side
  logic              start_taken;
  logic [1:0]        next_core;
  logic [6:0]        next_x;
  logic [1:0]        v_core;
  logic [6:0]        v_x;
  logic              v_parity;
  v_state_t          v_state;
  logic [4:0]        v_count;
  logic              v_mb;
  logic              v_slot;

  // Hand-over between the generators
  logic              pair_for_h;
  logic              vh_pending;
  logic [4:0]        vh_age;
  logic [4:0]        h_age;
  logic              header_free;

  // Context of the last pair that started its vertical phase, for its left store and the horizontal side
  logic [1:0]        pair_core;
  logic [6:0]        pair_x;
  logic [5:0]        pair_row;
  logic [3:0]        pair_tag;
  logic              pair_field;
  logic              pair_has_top;
  logic              pair_last_row;
  logic              pair_last_col;
  logic              pair_mixed;
  logic              pair_parity;

  // Left-store work of the last vertical pair
  logic              left_luma_pending;
  logic              left_chroma_pending;
  logic              left_write_pending;
  logic              left_luma_ready;
  logic              left_chroma_ready;
  logic              left_read_request;
  logic              left_write_request;
  logic              left_read_go;

  // Top store
  logic              top_free;
  logic              top_loaded;
  logic              top_read_request;
  logic              top_ready;

  // Pair context of the horizontal side
  h_state_t          h_state;
  logic [4:0]        h_count;
  logic              h_mb;
  logic              h_mixed;
  logic [1:0]        h_core;
  logic [6:0]        h_x;
  logic [5:0]        h_row;
  logic [3:0]        h_tag;
  logic              h_field;
  logic              h_has_top;
  logic              h_last_row;
  logic              h_last_col;
  logic              h_parity;
  logic              h_mb_start;
  logic              h_mb_last;
  logic              h_pair_take;
  logic [4:0]        h_mb_length;

  // End of the last horizontal pair
  logic              end_active;
  logic              end_ready;
  logic [1:0]        end_core;
  logic [6:0]        end_x;
  logic [5:0]        end_row;
  logic [3:0]        end_tag;
  logic              end_field;
  logic              end_last_row;
  logic              end_last_col;
  logic              end_parity;
  logic              end_left_done;
  logic              middle_done;
  logic              bottom_request;
  logic              bottom_done;
  context_state_t          context_state;
  logic [3:0]        context_count;
  logic              pair_done_now;

  // Flush and line-buffer engines
  flush_state_t      flush_state;
  logic [3:0]        flush_count;
  logic              flush_valid;
  logic              flush_ready;
  logic              flush_skip;
  logic              flush_last;
  logic [3:0]        flush_next;
  logic              flush_take;
  logic              flush_done;
  push_t             flush_push;
  lb_state_t         lb_state;
  lb_kind_t          lb_kind;
  logic [2:0]        lb_phase;
  logic              lb_word;
  logic              lb_start_read;
  logic              lb_start_write;

  // Vertical pipeline
  v_token_t          v_emit;
  logic [7:0]        v_emit_addr;
  logic              v_emit_op;
  logic              v_mb_start;
  v_token_t          v_read;
  logic              read_first_col;
  v_token_t          v_decode;
  logic              decode_first_col;
  logic [3:0][2:0]   v_bs_next;
  logic [3:0][5:0]   v_average_next;
  logic [3:0][5:0]   v_average;
  v_token_t          v_issue;
  logic              v_issue_op;
  v_late_t           v_wait1;
  v_late_t           v_wait2;
  v_late_t           v_result;
  logic              v_result_op;
  logic              v_result_luma;
  logic [1:0]        v_result_edge;
  logic [1:0]        v_result_row;
  logic              v_result_luma_done;
  logic              v_result_chroma_done;
  logic [1:0][127:0] capture;
  logic              capture_pending;
  logic              capture_slot;

  // Horizontal pipeline
  h_token_t          h_emit;
  h_token_t          h_decode;
  logic              h_upper_edge;
  logic              h_inner_top;
  logic [3:0][2:0]   h_bs_next;
  logic [3:0][5:0]   h_average_next;
  logic [3:0][5:0]   h_average;
  logic [4:0]        h_block_upper;
  logic [4:0]        h_block_lower;
  logic [4:0]        h_block_edge;
  h_token_t          h_issue;
  h_token_t          h_wait1;
  h_token_t          h_wait2;
  h_token_t          h_result;
  logic              h_result_upper;
  logic              h_result_inner_top;
  logic              h_result_last_edge;
  logic              h_result_end;
  logic              h_p_final;
  logic              h_q_final;
  logic              h_p_mb;
  logic [1:0]        h_p_row;
  route_t            h_p_route;
  route_t            h_q_route;
  push_t             h_p_push;
  push_t             h_q_push;
  push_t             port0;
  push_t             port1;

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_phase <= 2'd0;
    end else if (!hold) begin
      step_phase <= (step_phase == 2'(STEP_CYCLES - 1)) ? 2'd0 : step_phase + 2'd1;
    end
  end

  assign step = !hold && step_phase == 2'(STEP_CYCLES - 1);

  // Start handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_ready <= 1'b0;
      start_taken <= 1'b0;
    end else begin
      if (start_valid && seq_ready) begin
        start_taken <= 1'b1;
      end else if (step && v_state == V_IDLE) begin
        start_taken <= 1'b0;
      end
      seq_ready <= !start_taken && !(start_valid && seq_ready);
    end
  end

  // The next pair waits here while the current one finishes its vertical phase
  always_ff @(posedge clk) begin
    if (start_valid && seq_ready) begin
      next_core <= start_core;
      next_x <= slot_col[start_core];
    end
    if (step && v_state == V_IDLE && start_taken) begin
      v_core <= next_core;
      v_x <= next_x;
    end
  end

  // Vertical generator
  always_comb begin
    v_emit = '0;
    v_emit_addr = 8'd0;
    v_emit_op = 1'b0;
    v_mb_start = 1'b0;
    case (v_state)
      V_LUMA_CONTEXT, V_CHROMA_CONTEXT: begin
        v_emit.valid = 1'b1;
        v_emit.kind = K_CONTEXT;
        v_emit.index = v_count;
        v_emit_addr = {v_core, 6'd52 + {1'b0, v_count}};
      end
      V_HEADER: begin
        v_emit.valid = 1'b1;
        v_emit.kind = K_HEADER;
        v_emit.index = v_count;
        v_emit_addr = {v_core, 1'b0, v_count};
      end
      V_MB_WAIT: begin
        v_mb_start = !vh_pending && h_age >= 5'(HORIZONTAL_TO_VERTICAL);
        v_emit_op = v_mb_start;
      end
      V_MB: begin
        v_emit_op = 1'b1;
      end
      default: begin
      end
    endcase
    if (v_emit_op) begin
      v_emit.valid = 1'b1;
      v_emit.kind = K_OP;
      v_emit.index = v_count;
      v_emit.mb = v_mb;
      v_emit.field = header_field;
      if (!v_count[4]) begin
        v_emit_addr = {v_core, 6'd4 + (v_mb ? 6'd24 : 6'd0) + {2'b00, v_count[1:0], v_count[3:2]}};
      end else begin
        v_emit_addr = {v_core, 6'd20 + (v_mb ? 6'd24 : 6'd0) + {3'b000, v_count[1:0], v_count[2]}};
      end
    end
    v_emit.slot = v_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_state <= V_IDLE;
      v_count <= 5'd0;
      v_mb <= 1'b0;
      v_slot <= 1'b0;
      header_free <= 1'b1;
      left_read_request <= 1'b0;
    end else if (step) begin
      v_slot <= v_slot ^ v_emit.valid;
      case (v_state)
        V_IDLE: begin
          if (start_taken) begin
            left_read_request <= next_x != 7'd0;
            v_state <= V_LUMA_WAIT;
          end
        end
        V_LUMA_WAIT: begin
          v_count <= 5'd0;
          if (!left_luma_pending) begin
            v_state <= (v_x != 7'd0) ? V_LUMA_CONTEXT : V_CHROMA_WAIT;
          end
        end
        V_LUMA_CONTEXT: begin
          v_count <= v_count + 5'd1;
          if (v_count == 5'd5) begin
            v_state <= V_CHROMA_WAIT;
          end
        end
        V_CHROMA_WAIT: begin
          v_count <= 5'd6;
          if (!left_chroma_pending) begin
            v_state <= (v_x != 7'd0) ? V_CHROMA_CONTEXT : V_HEADER_WAIT;
          end
        end
        V_CHROMA_CONTEXT: begin
          v_count <= v_count + 5'd1;
          if (v_count == 5'd11) begin
            v_state <= V_HEADER_WAIT;
          end
        end
        V_HEADER_WAIT: begin
          v_count <= 5'd0;
          if (header_free) begin
            header_free <= 1'b0;
            v_state <= V_HEADER;
          end
        end
        V_HEADER: begin
          v_count <= v_count + 5'd1;
          if (v_count == 5'd3) begin
            v_count <= 5'd0;
            v_state <= V_LEFT_READ;
          end
        end
        V_LEFT_READ: begin
          // Two steps here let the last header word land before the first decode
          v_count <= 5'd1;
          if (v_count != 5'd0 && !left_read_request && !left_write_pending) begin
            v_count <= 5'd0;
            v_mb <= 1'b0;
            v_state <= V_MB_WAIT;
          end
        end
        V_MB_WAIT: begin
          if (v_mb_start) begin
            v_count <= 5'd1;
            v_state <= V_MB;
          end
        end
        V_MB: begin
          v_count <= v_count + 5'd1;
          if (v_count == 5'd23) begin
            v_count <= 5'd0;
            v_mb <= 1'b1;
            v_state <= v_mb ? V_IDLE : V_MB_WAIT;
          end
        end
        default: begin
          v_state <= V_IDLE;
        end
      endcase
      if (lb_state == LB_READ && lb_kind == LB_LEFT_READ && lb_phase == 3'd4) begin
        left_read_request <= 1'b0;
      end
      if (h_mb_last && h_mb) begin
        header_free <= 1'b1;
      end
    end
  end

  // Pair buffer port B and capture
  // The two capture registers alternate, so a block read two steps before its use survives any hold.
  assign pb_b_ren = v_read.valid && step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_slot <= 1'b0;
    end else begin
      capture_pending <= pb_b_ren;
      capture_slot <= v_read.slot;
    end
  end

  // Each capture register has its own clock gate, so the SRAM output reaches its flip-flops through no logic.
  logic [1:0] capture_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    dbf_clock_gate u_gate (
      .clk(clk),
      .enable(capture_pending && capture_slot == 1'(slot)),
      .test_enable(scan_en),
      .gclk(capture_clk[slot])
    );

    always_ff @(posedge capture_clk[slot]) begin
      capture[slot] <= pb_b_rdata;
    end
  end

  assign pb_data = capture[v_issue.slot];

  // Slot release after the pair's last block read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= step && v_read.valid && v_read.kind == K_OP && v_read.mb && v_read.index == 5'd23;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      slot_release_core <= pb_b_addr[7:6];
    end
  end

  // Vertical token stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_read <= '0;
      read_first_col <= 1'b0;
      decode_first_col <= 1'b0;
      v_decode <= '0;
      v_issue <= '0;
      v_wait1 <= '0;
      v_wait2 <= '0;
      v_result <= '0;
    end else if (step) begin
      v_read <= v_emit;
      v_decode <= v_read;
      read_first_col <= v_x == 7'd0;
      decode_first_col <= read_first_col;
      v_issue <= v_decode;
      v_wait1.valid <= v_issue_op;
      v_wait1.index <= v_issue.index;
      v_wait1.mb <= v_issue.mb;
      v_wait1.field <= v_issue.field;
      v_wait2 <= v_wait1;
      v_result <= v_wait2;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      pb_b_addr <= v_emit_addr;
    end
  end

  // Vertical edge strengths and indices
  always_comb begin
    logic       luma;
    logic [1:0] edge_index;
    logic [1:0] row;
    logic       comp;
    logic [1:0] plane;
    logic       mb;
    logic [3:0] mb_line;
    logic       left_mb;
    logic [5:0] qp_p;
    logic [5:0] qp_q;
    luma = !v_decode.index[4];
    edge_index = luma ? v_decode.index[3:2] : {1'b0, v_decode.index[2]};
    row = v_decode.index[1:0];
    comp = row[1];
    plane = luma ? 2'd0 : (comp ? 2'd2 : 2'd1);
    mb = v_decode.mb;
    for (int line = 0; line < 4; line++) begin
      if (luma) begin
        mb_line = {row, 2'(line)};
        if (header_left_field) begin
          left_mb = header_field ? mb : mb_line[0];
        end else begin
          left_mb = header_field ? mb_line[3] : mb;
        end
      end else begin
        mb_line = {1'b0, row[0], 2'(line)};
        if (header_left_field) begin
          left_mb = header_field ? mb : mb_line[0];
        end else begin
          left_mb = header_field ? mb_line[2] : mb;
        end
      end
      qp_q = qp(2'd0, mb, plane);
      if (edge_index == 2'd0) begin
        v_bs_next[line] = decode_first_col ? 3'd0 : header2[3 * {mb, luma ? mb_line : {mb_line[2:0], 1'b0}} +: 3];
        qp_p = qp(2'd1, left_mb, plane);
      end else begin
        v_bs_next[line] = luma ? vertical_bs(mb, edge_index, row) : vertical_bs(mb, 2'd2, {row[0], 1'(line / 2)});
        qp_p = qp_q;
      end
      v_average_next[line] = qp_average(qp_p, qp_q);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      vf_bs <= v_bs_next;
      v_average <= v_average_next;
      vf_chroma <= v_decode.index[4];
    end
  end

  // Vertical operands
  assign v_issue_op = v_issue.valid && v_issue.kind == K_OP;
  assign vf_op_valid = v_issue_op;
  assign v_p_left = v_issue.index[4] ? !v_issue.index[2] : v_issue.index[3:2] == 2'd0;
  assign v_left_chroma = v_issue.index[4];
  assign v_left_comp = v_issue.index[1];
  assign v_left_field = v_issue.field;
  assign v_left_group = line_group(!v_issue.index[4], v_issue.field, v_issue.mb,
                                 v_issue.index[4] ? {1'b0, v_issue.index[0]} : v_issue.index[1:0]);
  assign context_we = v_issue.valid && v_issue.kind == K_CONTEXT;
  assign context_word = v_issue.index[3:0];

  always_ff @(posedge clk) begin
    if (step && v_issue.valid && v_issue.kind == K_HEADER) begin
      case (v_issue.index[1:0])
        2'd0: header0 <= pb_data[109:2];
        2'd1: header1 <= pb_data[107:0];
        2'd2: header2 <= pb_data[119:0];
        default: header3 <= pb_data[83:0];
      endcase
    end
  end

  // Vertical results
  assign v_result_op = v_result.valid;
  assign v_result_luma = !v_result.index[4];
  assign v_result_edge = v_result_luma ? v_result.index[3:2] : {1'b0, v_result.index[2]};
  assign v_result_row = v_result.index[1:0];

  always_comb begin
    v_left_we = v_result_op && v_result_edge == 2'd0;
    v_left_we_chroma = !v_result_luma;
    v_left_we_comp = v_result_row[1];
    v_left_we_field = v_result.field;
    v_left_we_group = line_group(v_result_luma, v_result.field, v_result.mb,
                               v_result_luma ? v_result_row : {1'b0, v_result_row[0]});
    v_store_p = v_result_op && v_result_edge != 2'd0;
    v_store_q = v_result_op && (v_result_luma ? v_result_edge == 2'd3 : v_result_edge == 2'd1);
    if (v_result_luma) begin
      v_store_p_block = block_index(1'b1, 1'b0, v_result_row, v_result_edge - 2'd1);
      v_store_q_block = block_index(1'b1, 1'b0, v_result_row, 2'd3);
    end else begin
      v_store_p_block = block_index(1'b0, v_result_row[1], {1'b0, v_result_row[0]}, 2'd0);
      v_store_q_block = block_index(1'b0, v_result_row[1], {1'b0, v_result_row[0]}, 2'd1);
    end
  end

  // Horizontal generator
  assign h_mb_length = (h_mixed && !h_mb) ? 5'd31 : 5'd23;
  assign h_pair_take = h_state == H_IDLE && pair_for_h && top_loaded;

  always_comb begin
    logic [2:0] segment;
    segment = h_count[4:2];
    h_emit = '0;
    h_mb_start = h_state == H_MB_WAIT && vh_pending && vh_age >= 5'(VERTICAL_TO_HORIZONTAL)
              && !(!h_mb && end_active && (!middle_done || bottom_request));
    h_mb_last = 1'b0;
    if (h_mb_start || h_state == H_MB) begin
      h_mb_last = h_count == h_mb_length;
      h_emit.valid = 1'b1;
      h_emit.mb = h_mb;
      h_emit.col = h_count[1:0];
      h_emit.last = h_mb && h_mb_last;
      if (h_mixed && !h_mb) begin
        h_emit.luma = segment < 3'd5;
        h_emit.comp = h_count[1];
        case (segment)
          3'd0, 3'd5: h_emit.pass = PASS_TOP;
          3'd1, 3'd6: h_emit.pass = PASS_BOTTOM;
          3'd2, 3'd7: h_emit.pass = PASS_JOINED;
          default:    h_emit.pass = PASS_NORMAL;
        endcase
        case (segment)
          3'd2, 3'd7: h_emit.edge_index = 2'd1;
          3'd3:       h_emit.edge_index = 2'd2;
          3'd4:       h_emit.edge_index = 2'd3;
          default:    h_emit.edge_index = 2'd0;
        endcase
        h_emit.last_top = segment == 3'd6 && h_count[1:0] == 2'd3;
      end else begin
        h_emit.luma = !h_count[4];
        h_emit.comp = h_count[1];
        h_emit.pass = PASS_NORMAL;
        h_emit.edge_index = h_count[4] ? {1'b0, h_count[2]} : h_count[3:2];
        h_emit.last_top = h_count == 5'd19 && (h_field ? h_mb : !h_mb);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_state <= H_IDLE;
      h_count <= 5'd0;
      h_mb <= 1'b0;
      h_mixed <= 1'b0;
    end else if (step) begin
      case (h_state)
        H_IDLE: begin
          if (h_pair_take) begin
            h_mb <= 1'b0;
            h_count <= 5'd0;
            h_mixed <= pair_mixed;
            h_state <= H_MB_WAIT;
          end
        end
        H_MB_WAIT: begin
          if (h_mb_start) begin
            h_count <= 5'd1;
            h_state <= H_MB;
          end
        end
        H_MB: begin
          h_count <= h_count + 5'd1;
          if (h_mb_last) begin
            h_count <= 5'd0;
            h_mb <= 1'b1;
            h_mixed <= 1'b0;
            h_state <= h_mb ? H_END : H_MB_WAIT;
          end
        end
        H_END: begin
          if (h_result_end) begin
            h_state <= H_IDLE;
          end
        end
        default: begin
          h_state <= H_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step && v_mb_start && !v_mb) begin
      pair_core <= v_core;
      pair_x <= v_x;
      pair_row <= header_row;
      pair_tag <= header_tag;
      pair_field <= header_field;
      pair_has_top <= header_row != 6'd0;
      pair_last_row <= header_row + 6'd1 == header_height;
      pair_last_col <= v_x + 7'd1 == header_width;
      pair_mixed <= !header_field && header_upper_field && header_row != 6'd0;
      pair_parity <= !v_parity;
    end
    if (step && h_pair_take) begin
      h_core <= pair_core;
      h_x <= pair_x;
      h_row <= pair_row;
      h_tag <= pair_tag;
      h_field <= pair_field;
      h_has_top <= pair_has_top;
      h_last_row <= pair_last_row;
      h_last_col <= pair_last_col;
      h_parity <= pair_parity;
    end
    if (step && h_result_end) begin
      end_core <= h_core;
      end_x <= h_x;
      end_row <= h_row;
      end_tag <= h_tag;
      end_field <= h_field;
      end_last_row <= h_last_row;
      end_last_col <= h_last_col;
      end_parity <= h_parity;
    end
  end

  // Top store loads for the next horizontal pair once the last one's top lines are sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_free <= 1'b1;
      top_loaded <= 1'b0;
      top_read_request <= 1'b0;
    end else if (step) begin
      if (pair_for_h && top_free) begin
        top_free <= 1'b0;
        top_read_request <= pair_has_top;
        top_loaded <= !pair_has_top;
      end
      if (lb_state == LB_READ && lb_kind == LB_TOP_READ && lb_phase == 3'd4 && lb_word) begin
        top_read_request <= 1'b0;
        top_loaded <= 1'b1;
      end
      if (h_pair_take) begin
        top_loaded <= 1'b0;
      end
      if (flush_done && flush_state == FLUSH_TOP) begin
        top_free <= 1'b1;
      end
    end
  end

  // Hand-over counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_for_h <= 1'b0;
      v_parity <= 1'b0;
      vh_pending <= 1'b0;
      vh_age <= 5'd31;
      h_age <= 5'd31;
    end else if (step) begin
      if (vh_age != 5'd31) begin
        vh_age <= vh_age + 5'd1;
      end
      if (h_age != 5'd31) begin
        h_age <= h_age + 5'd1;
      end
      if (v_mb_start) begin
        vh_pending <= 1'b1;
        vh_age <= 5'd1;
        if (!v_mb) begin
          pair_for_h <= 1'b1;
          v_parity <= !v_parity;
        end
      end
      if (h_mb_start) begin
        vh_pending <= 1'b0;
        h_age <= 5'd1;
      end
      if (h_pair_take) begin
        pair_for_h <= 1'b0;
      end
    end
  end

  // Horizontal token stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_decode <= '0;
      h_issue <= '0;
      h_wait1 <= '0;
      h_wait2 <= '0;
      h_result <= '0;
    end else if (step) begin
      h_decode <= h_emit;
      h_issue <= h_decode;
      h_wait1 <= h_issue;
      h_wait2 <= h_wait1;
      h_result <= h_wait2;
    end
  end

  // Horizontal edge strengths, indices and operand selection
  assign h_upper_edge = h_decode.pass == PASS_TOP || h_decode.pass == PASS_BOTTOM
                     || (h_decode.pass == PASS_NORMAL && h_decode.edge_index == 2'd0 && (!h_decode.mb || header_field));
  assign h_inner_top = h_decode.pass == PASS_NORMAL && h_decode.edge_index == 2'd0 && h_decode.mb && !header_field;

  always_comb begin
    logic [1:0] plane;
    logic [1:0] luma_col;
    logic [1:0] luma_edge;
    logic       upper_mb;
    logic [5:0] qp_p;
    logic [5:0] qp_q;
    plane = h_decode.luma ? 2'd0 : (h_decode.comp ? 2'd2 : 2'd1);
    luma_edge = h_decode.luma ? h_decode.edge_index : 2'd2;
    qp_q = qp(2'd0, h_decode.mb, plane);
    if (h_decode.pass == PASS_TOP) begin
      upper_mb = 1'b0;
    end else if (h_decode.pass == PASS_BOTTOM) begin
      upper_mb = 1'b1;
    end else begin
      upper_mb = (header_field && header_upper_field) ? h_decode.mb : 1'b1;
    end
    if (h_upper_edge) begin
      qp_p = qp(2'd2, upper_mb, plane);
    end else if (h_inner_top) begin
      qp_p = qp(2'd0, 1'b0, plane);
    end else begin
      qp_p = qp_q;
    end
    for (int line = 0; line < 4; line++) begin
      luma_col = h_decode.luma ? h_decode.col : {h_decode.col[0], 1'(line / 2)};
      if (h_decode.pass == PASS_TOP) begin
        h_bs_next[line] = header2[96 + 3 * int'(luma_col) +: 3];
      end else if (h_decode.pass == PASS_BOTTOM) begin
        h_bs_next[line] = header2[108 + 3 * int'(luma_col) +: 3];
      end else if (h_decode.edge_index == 2'd0 && h_decode.pass == PASS_NORMAL) begin
        if (h_upper_edge && header_row == 6'd0) begin
          h_bs_next[line] = 3'd0;
        end else if (h_decode.mb) begin
          h_bs_next[line] = header3[72 + 3 * int'(luma_col) +: 3];
        end else begin
          h_bs_next[line] = header2[96 + 3 * int'(luma_col) +: 3];
        end
      end else begin
        h_bs_next[line] = horizontal_bs(h_decode.mb, luma_edge, luma_col);
      end
      h_average_next[line] = qp_average(qp_p, qp_q);
    end
  end

  assign h_block_upper = block_index(h_decode.luma, h_decode.comp, 2'd0, h_decode.col);
  assign h_block_lower = block_index(h_decode.luma, h_decode.comp, 2'd1, h_decode.col);
  assign h_block_edge = block_index(h_decode.luma, h_decode.comp, h_decode.edge_index, h_decode.col);

  always_ff @(posedge clk) begin
    if (step) begin
      hf_bs <= h_bs_next;
      h_average <= h_average_next;
      hf_chroma <= !h_decode.luma;
      h_q_gather <= h_decode.pass == PASS_TOP || h_decode.pass == PASS_BOTTOM;
      h_q_parity <= h_decode.pass == PASS_BOTTOM;
      h_q_last <= h_decode.valid && h_decode.pass != PASS_TOP && h_decode.pass != PASS_BOTTOM;
      h_p_last <= h_decode.valid && h_decode.pass == PASS_JOINED;
      case (h_decode.pass)
        PASS_TOP, PASS_BOTTOM: h_q_block <= h_block_upper;
        PASS_JOINED:           h_q_block <= h_block_lower;
        default:               h_q_block <= h_block_edge;
      endcase
      if (h_decode.pass == PASS_JOINED) begin
        h_p_source <= P_STORE;
        h_p_block <= h_block_upper;
      end else if (h_upper_edge) begin
        h_p_source <= P_TOP;
        h_p_block <= h_block_upper;
      end else if (h_inner_top) begin
        h_p_source <= P_PARTIAL;
        h_p_block <= {2'b00, !h_decode.luma, h_decode.luma ? h_decode.col : {h_decode.comp, h_decode.col[0]}};
      end else begin
        h_p_source <= P_FORWARD;
        h_p_block <= h_block_upper;
      end
      h_top_chroma <= !h_decode.luma;
      h_top_comp <= h_decode.comp;
      h_top_col <= h_decode.col;
      h_top_field <= h_decode.pass != PASS_NORMAL || header_field;
      h_top_parity <= (h_decode.pass == PASS_NORMAL) ? h_decode.mb : h_decode.pass == PASS_BOTTOM;
    end
  end

  assign hf_op_valid = h_issue.valid;

  // The offsets belong to the pair in the issue stage, because the next header loads only after it
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      vf_index_a[line] = clip_index(v_average[line], header_offset_a);
      vf_index_b[line] = clip_index(v_average[line], header_offset_b);
      hf_index_a[line] = clip_index(h_average[line], header_offset_a);
      hf_index_b[line] = clip_index(h_average[line], header_offset_b);
    end
  end

  // Horizontal results
  function automatic route_t final_route(input logic luma, input logic mb, input logic [1:0] row,
                                         input logic [1:0] col);
    route_t route;
    logic   right;
    logic   bottom;
    route = '0;
    route.group = line_group(luma, h_field, mb, row);
    right = (luma ? col == 2'd3 : col[0]) && !h_last_col;
    if (luma || !h_field) begin
      bottom = luma ? (h_field ? row == 2'd3 : mb && row[1]) : mb && row[0];
      if (bottom) begin
        route.bottom_rows = 4'b1111;
        route.egress = h_last_row && !right;
      end else if (right) begin
        route.right_rows = 4'b1111;
      end else begin
        route.egress = 1'b1;
      end
    end else if (!row[0]) begin
      if (right) begin
        route.right_rows = 4'b1111;
      end else begin
        route.egress = 1'b1;
      end
    end else begin
      // Chroma block row 1 of a field MB: lines 8 to 11 wait for the other MB, lines 12 to 15 go down
      route.bottom_rows = 4'b1100;
      if (h_last_row && !right) begin
        route.egress = 1'b1;
      end else if (col[0]) begin
        route.right_rows = 4'b0011;
      end else begin
        route.middle_rows = 4'b0011;
      end
    end
    return route;
  endfunction

  assign h_result_upper = h_result.pass == PASS_TOP || h_result.pass == PASS_BOTTOM
                       || (h_result.pass == PASS_NORMAL && h_result.edge_index == 2'd0 && (!h_result.mb || h_field));
  assign h_result_inner_top = h_result.pass == PASS_NORMAL && h_result.edge_index == 2'd0 && h_result.mb && !h_field;
  assign h_result_last_edge = h_result.luma ? h_result.edge_index == 2'd3 : h_result.edge_index == 2'd1;

  assign h_p_final = h_result.valid && !h_result_upper;
  assign h_p_mb = h_result_inner_top ? 1'b0 : h_result.mb;
  assign h_p_row = h_result_inner_top ? (h_result.luma ? 2'd3 : 2'd1) : h_result.edge_index - 2'd1;
  assign h_q_final = h_result.valid && h_result_last_edge && (h_field || h_result.mb);
  assign h_p_route = final_route(h_result.luma, h_p_mb, h_p_row, h_result.col);
  assign h_q_route = final_route(h_result.luma, h_result.mb, h_result.edge_index, h_result.col);

  always_comb begin
    h_top_we = h_result.valid && h_result_upper;
    h_top_we_chroma = !h_result.luma;
    h_top_we_comp = h_result.comp;
    h_top_we_col = h_result.col;
    h_top_we_field = h_result.pass != PASS_NORMAL || h_field;
    h_top_we_parity = (h_result.pass == PASS_NORMAL) ? h_result.mb : h_result.pass == PASS_BOTTOM;
    h_store_gather = h_result.valid && (h_result.pass == PASS_TOP || h_result.pass == PASS_BOTTOM);
    h_store_parity = h_result.pass == PASS_BOTTOM;
    h_store_block = block_index(h_result.luma, h_result.comp, 2'd0, h_result.col);
    h_partial_we = h_result.valid && h_result_last_edge && !h_field && !h_result.mb;
    h_partial_index = {!h_result.luma, h_result.luma ? h_result.col : {h_result.comp, h_result.col[0]}};
    final_right_rows[0] = h_p_final ? h_p_route.right_rows : 4'b0000;
    final_middle_rows[0] = h_p_final ? h_p_route.middle_rows : 4'b0000;
    final_bottom_rows[0] = h_p_final ? h_p_route.bottom_rows : 4'b0000;
    final_group[0] = h_p_route.group;
    final_right_rows[1] = h_q_final ? h_q_route.right_rows : 4'b0000;
    final_middle_rows[1] = h_q_final ? h_q_route.middle_rows : 4'b0000;
    final_bottom_rows[1] = h_q_final ? h_q_route.bottom_rows : 4'b0000;
    final_group[1] = h_q_route.group;
    for (int port = 0; port < 2; port++) begin
      final_chroma[port] = !h_result.luma;
      final_comp[port] = h_result.comp;
      final_col[port] = h_result.col;
      final_field[port] = h_field;
    end
  end

  // Flush engine
  always_comb begin
    flush_ready = 1'b0;
    flush_skip = 1'b0;
    flush_last = 1'b0;
    flush_next = flush_count + 4'd1;
    flush_source = F_LEFT;
    flush_chroma = 1'b0;
    flush_comp = 1'b0;
    flush_col = 2'd0;
    flush_group = 3'd0;
    flush_push = '0;
    flush_push.pic = pair_tag;
    case (flush_state)
      FLUSH_LUMA: begin
        flush_ready = left_luma_ready;
        flush_skip = pair_x == 7'd0;
        flush_last = flush_count[2:0] == (pair_last_row ? 3'd7 : 3'd5);
        flush_group = flush_count[2:0];
        flush_push.x = {pair_x - 7'd1, 2'b11};
        flush_push.y = {pair_row, flush_count[2:0], 2'b00};
      end
      FLUSH_CHROMA: begin
        flush_ready = left_chroma_ready;
        flush_skip = pair_x == 7'd0;
        flush_chroma = 1'b1;
        flush_comp = flush_count[2];
        flush_last = flush_count[2] && flush_count[1:0] == (pair_last_row ? 2'd3 : 2'd2);
        if (!pair_last_row && flush_count[1:0] == 2'd2) begin
          flush_next = 4'd4;
        end
        flush_group = {1'b0, flush_count[1:0]};
        flush_push.x = {1'b0, pair_x - 7'd1, 1'b1};
        flush_push.y = {1'b0, pair_row, flush_count[1:0], 2'b00};
        flush_push.comp = flush_count[2] ? 2'd2 : 2'd1;
      end
      FLUSH_TOP: begin
        flush_ready = top_ready;
        flush_skip = !h_has_top;
        flush_source = F_TOP;
        flush_last = flush_count == 4'd11;
        flush_push.pic = h_tag;
        if (!flush_count[3]) begin
          flush_col = flush_count[1:0];
          flush_group = {2'b11, flush_count[2]};
          flush_push.x = {h_x, flush_count[1:0]};
          flush_push.y = {h_row - 6'd1, 2'b11, flush_count[2], 2'b00};
        end else begin
          flush_chroma = 1'b1;
          flush_comp = flush_count[1];
          flush_col = {1'b0, flush_count[0]};
          flush_group = 3'd3;
          flush_push.x = {1'b0, h_x, flush_count[0]};
          flush_push.y = {1'b0, h_row - 6'd1, 4'd12};
          flush_push.comp = flush_count[1] ? 2'd2 : 2'd1;
        end
      end
      default: begin
        flush_ready = end_ready;
        flush_skip = !end_field || end_last_row;
        flush_source = flush_count[1] ? F_RIGHT : F_MIDDLE;
        flush_chroma = 1'b1;
        flush_comp = flush_count[0];
        flush_col = {1'b0, flush_count[1]};
        flush_group = 3'd2;
        flush_last = flush_count[1:0] == (end_last_col ? 2'd3 : 2'd1);
        flush_push.pic = end_tag;
        flush_push.x = {1'b0, end_x, flush_count[1]};
        flush_push.y = {1'b0, end_row, 4'd8};
        flush_push.comp = flush_count[0] ? 2'd2 : 2'd1;
      end
    endcase
    flush_valid = flush_ready && !flush_skip;
    flush_push.valid = flush_valid;
    flush_push.data = flush_block;
  end

  // Egress pushes
  always_comb begin
    h_p_push = '0;
    h_p_push.valid = h_p_final && h_p_route.egress;
    h_p_push.data = hf_p_result;
    h_p_push.x = h_result.luma ? {h_x, h_result.col} : {1'b0, h_x, h_result.col[0]};
    h_p_push.y = h_result.luma ? {h_row, group_line(h_field, h_p_route.group)}
                               : {1'b0, h_row, group_line(h_field, h_p_route.group)[3:0]};
    h_p_push.comp = h_result.luma ? 2'd0 : (h_result.comp ? 2'd2 : 2'd1);
    h_p_push.field = h_field;
    h_p_push.pic = h_tag;
    h_q_push = h_p_push;
    h_q_push.valid = h_q_final && h_q_route.egress;
    h_q_push.data = hf_q_result;
    h_q_push.y = h_result.luma ? {h_row, group_line(h_field, h_q_route.group)}
                               : {1'b0, h_row, group_line(h_field, h_q_route.group)[3:0]};
    if (h_p_push.valid) begin
      port0 = h_p_push;
      port1 = h_q_push.valid ? h_q_push : flush_push;
    end else begin
      port0 = h_q_push.valid ? h_q_push : flush_push;
      port1 = '0;
      port1.valid = h_q_push.valid && flush_push.valid;
      port1.data = flush_push.data;
      port1.x = flush_push.x;
      port1.y = flush_push.y;
      port1.comp = flush_push.comp;
      port1.pic = flush_push.pic;
    end
  end

  assign flush_take = step && flush_valid && !(h_p_push.valid && h_q_push.valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push0_valid <= 1'b0;
      push1_valid <= 1'b0;
    end else begin
      push0_valid <= step && port0.valid;
      push1_valid <= step && port1.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step && port0.valid) begin
      push0_data <= port0.data;
      push0_x <= port0.x;
      push0_y <= port0.y;
      push0_comp <= port0.comp;
      push0_field <= port0.field;
      push0_pic <= port0.pic;
    end
    if (step && port1.valid) begin
      push1_data <= port1.data;
      push1_x <= port1.x;
      push1_y <= port1.y;
      push1_comp <= port1.comp;
      push1_field <= port1.field;
      push1_pic <= port1.pic;
    end
  end

  // Flush sequence and the left and end flags
  assign v_result_luma_done = v_result_op && v_result.mb && v_result.index == 5'd3;
  assign v_result_chroma_done = v_result_op && v_result.mb && v_result.index == 5'd19;
  assign h_result_end = h_result.valid && h_result.last;
  assign flush_done = step && flush_ready && (flush_skip || (flush_take && flush_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_LUMA;
      flush_count <= 4'd0;
      left_luma_pending <= 1'b0;
      left_chroma_pending <= 1'b0;
      left_write_pending <= 1'b0;
      left_luma_ready <= 1'b0;
      left_chroma_ready <= 1'b0;
      left_write_request <= 1'b0;
      top_ready <= 1'b0;
      end_ready <= 1'b0;
      end_active <= 1'b0;
      middle_done <= 1'b0;
    end else if (step) begin
      if (flush_take) begin
        flush_count <= flush_next;
      end
      if (flush_done) begin
        flush_count <= 4'd0;
        case (flush_state)
          FLUSH_LUMA: begin
            left_luma_ready <= 1'b0;
            left_luma_pending <= 1'b0;
            flush_state <= FLUSH_CHROMA;
          end
          FLUSH_CHROMA: begin
            left_chroma_ready <= 1'b0;
            left_chroma_pending <= 1'b0;
            flush_state <= FLUSH_TOP;
          end
          FLUSH_TOP: begin
            top_ready <= 1'b0;
            flush_state <= FLUSH_MIDDLE;
          end
          default: begin
            middle_done <= 1'b1;
            flush_state <= FLUSH_LUMA;
          end
        endcase
      end
      if (v_mb_start && !v_mb) begin
        left_luma_pending <= 1'b1;
        left_chroma_pending <= 1'b1;
        left_write_pending <= 1'b1;
      end
      if (v_result_luma_done) begin
        left_luma_ready <= 1'b1;
      end
      if (v_result_chroma_done) begin
        left_chroma_ready <= 1'b1;
        if (pair_x == 7'd0 || pair_last_row) begin
          left_write_pending <= 1'b0;
        end else begin
          left_write_request <= 1'b1;
        end
      end
      if (lb_state == LB_WRITE && lb_kind == LB_LEFT_WRITE && lb_phase[0]) begin
        left_write_request <= 1'b0;
        left_write_pending <= 1'b0;
      end
      if (h_result.valid && h_result.last_top) begin
        top_ready <= 1'b1;
      end
      if (h_result_end) begin
        end_ready <= 1'b1;
        end_active <= 1'b1;
      end
      if (pair_done_now) begin
        end_ready <= 1'b0;
        end_active <= 1'b0;
        middle_done <= 1'b0;
      end
    end
  end

  // Line-buffer engine
  always_comb begin
    lb_request_read = 1'b0;
    lb_request_write = 1'b0;
    lb_request_left = lb_kind == LB_LEFT_WRITE;
    lb_transfer = 1'b0;
    lb_transfer_half = lb_phase == 3'd4;
    lb_transfer_top = lb_kind == LB_TOP_READ;
    lb_transfer_word = lb_word;
    lb_assemble = 1'b0;
    lb_assemble_half = lb_phase[0];
    lb_assemble_bottom = lb_kind == LB_BOTTOM_WRITE;
    lb_assemble_word = lb_word;
    case (lb_kind)
      LB_LEFT_WRITE: lb_request_addr = {pair_x - 7'd1, 1'b1};
      LB_LEFT_READ:  lb_request_addr = {v_x - 7'd1, 1'b1};
      LB_TOP_READ:   lb_request_addr = {pair_x, lb_word};
      default:       lb_request_addr = {end_x, lb_word};
    endcase
    if (lb_state == LB_READ) begin
      lb_request_read = lb_phase == 3'd0;
      lb_transfer = lb_phase >= 3'd3;
    end
    if (lb_state == LB_WRITE) begin
      lb_assemble = 1'b1;
      lb_request_write = lb_phase[0];
    end
  end

  assign lb_start_write = left_write_request || bottom_request;
  assign left_read_go = left_read_request && !left_write_pending && !left_luma_pending && !left_chroma_pending;
  assign lb_start_read = left_read_go || top_read_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_state <= LB_IDLE;
      lb_kind <= LB_LEFT_WRITE;
      lb_phase <= 3'd0;
      lb_word <= 1'b0;
      bottom_request <= 1'b0;
      bottom_done <= 1'b0;
    end else if (step) begin
      case (lb_state)
        LB_IDLE: begin
          lb_phase <= 3'd0;
          lb_word <= 1'b0;
          if (left_write_request) begin
            lb_kind <= LB_LEFT_WRITE;
          end else if (bottom_request) begin
            lb_kind <= LB_BOTTOM_WRITE;
          end else if (left_read_go) begin
            lb_kind <= LB_LEFT_READ;
          end else begin
            lb_kind <= LB_TOP_READ;
          end
          if (lb_start_write) begin
            lb_state <= LB_WRITE;
          end else if (lb_start_read) begin
            lb_state <= LB_READ;
          end
        end
        LB_WRITE: begin
          lb_phase <= 3'd1;
          if (lb_phase[0]) begin
            lb_phase <= 3'd0;
            if (lb_kind == LB_BOTTOM_WRITE && !lb_word) begin
              lb_word <= 1'b1;
            end else begin
              lb_state <= LB_IDLE;
            end
            if (lb_kind == LB_BOTTOM_WRITE && lb_word) begin
              bottom_request <= 1'b0;
              bottom_done <= 1'b1;
            end
          end
        end
        LB_READ: begin
          lb_phase <= lb_phase + 3'd1;
          if (lb_phase == 3'd4) begin
            lb_phase <= 3'd0;
            if (lb_kind == LB_TOP_READ && !lb_word) begin
              lb_word <= 1'b1;
            end else begin
              lb_state <= LB_IDLE;
            end
          end
        end
        default: begin
          lb_state <= LB_IDLE;
        end
      endcase
      if (h_result_end) begin
        bottom_request <= 1'b1;
      end
      if (pair_done_now) begin
        bottom_done <= 1'b0;
      end
    end
  end

  // Left-context writes of the right store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_state <= CONTEXT_IDLE;
      context_count <= 4'd0;
    end else if (step) begin
      case (context_state)
        CONTEXT_IDLE: begin
          context_count <= 4'd0;
          if (h_result_end) begin
            context_state <= h_last_col ? CONTEXT_DONE : CONTEXT_RUN;
          end
        end
        CONTEXT_RUN: begin
          context_count <= context_count + 4'd1;
          if (context_count == 4'd11) begin
            context_state <= CONTEXT_DONE;
          end
        end
        default: begin
          if (pair_done_now) begin
            context_state <= CONTEXT_IDLE;
          end
        end
      endcase
    end
  end

  assign seq_a_wen = context_state == CONTEXT_RUN && step;
  assign seq_a_addr = {end_core, 6'd52 + {2'b00, context_count}};
  assign right_word = context_count;

  // Pair done
  // A newer vertical pair starts only after this pair's left-store work
  assign end_left_done = v_parity != end_parity || (!left_luma_pending && !left_chroma_pending && !left_write_pending);
  assign pair_done_now = end_active && middle_done && bottom_done && context_state == CONTEXT_DONE && end_left_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= step && pair_done_now;
    end
  end

  always_ff @(posedge clk) begin
    if (step && pair_done_now) begin
      pair_done_core <= end_core;
    end
  end

  assign busy = v_state != V_IDLE || start_taken || h_state != H_IDLE || pair_for_h || end_active || lb_state != LB_IDLE
             || left_luma_pending || left_chroma_pending || left_write_pending || push0_valid || push1_valid;

endmodule
