// Arcachon-DBF: MBAFF deblocking filter for four decoding cores.
// Pairs arrive in per-core slots of the pair buffer, the row scheduler starts them by the lag rule, the
// edge sequencer runs the vertical and horizontal phases through the two edge filters, and every block
// leaves through the egress once no later edge can change it. The datapath sits behind one root clock gate.
module dbf #(
  parameter int FILTER_LINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic [3:0]   in_credit,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [8:0]   out_x,
  output logic [10:0]  out_y,
  output logic [1:0]   out_comp,
  output logic         out_field,
  output logic [3:0]   out_pic,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset and clocks
  logic core_rst_n;
  logic datapath_clk;
  logic datapath_enable;

  dbf_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  dbf_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gclk(datapath_clk)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register side
  logic        reg_access;
  logic        reg_access_we;
  logic [5:0]  reg_access_addr;
  logic [2:0]  reg_access_wdata;
  logic [31:0] reg_access_rdata;
  logic        reg_access_done;
  logic        enable;
  logic [1:0]  cores;
  logic        restart;
  logic        idle;
  logic [2:1]  irq_enable;
  logic        core_reset_status;
  logic        core_reset_clear;

  dbf_regport u_regport (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .access(reg_access),
    .we(reg_access_we),
    .addr(reg_access_addr),
    .wdata(reg_access_wdata),
    .rdata(reg_access_rdata),
    .done(reg_access_done),
    .core_reset_irq_enable(irq_enable[1]),
    .core_reset_clear(core_reset_clear),
    .core_reset_status(core_reset_status)
  );

  logic       pair_done;
  logic [1:0] pair_done_core;

  dbf_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(reg_access),
    .we(reg_access_we),
    .addr(reg_access_addr),
    .wdata(reg_access_wdata),
    .rdata(reg_access_rdata),
    .done(reg_access_done),
    .enable(enable),
    .cores(cores),
    .restart(restart),
    .idle(idle),
    .pair_done(pair_done),
    .irq_enable(irq_enable),
    .core_reset_status(core_reset_status),
    .core_reset_clear(core_reset_clear)
  );

  // Ingress and scheduler, on the free clock
  logic             slot_release;
  logic [1:0]       slot_release_core;
  logic             seq_a_wen;
  logic [7:0]       seq_a_addr;
  logic [127:0]     seq_a_wdata;
  logic             pb_a_wen;
  logic [7:0]       pb_a_addr;
  logic [127:0]     pb_a_wdata;
  logic [3:0]       slot_full;
  logic [3:0][6:0]  slot_width;
  logic [3:0][6:0]  slot_col;
  logic [3:0][5:0]  slot_row;
  logic [3:0][5:0]  slot_height;
  logic             ingress_idle;

  dbf_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .in_credit(in_credit),
    .enable(enable),
    .restart(restart),
    .slot_release(slot_release),
    .slot_release_core(slot_release_core),
    .seq_a_wen(seq_a_wen),
    .seq_a_addr(seq_a_addr),
    .seq_a_wdata(seq_a_wdata),
    .pb_a_wen(pb_a_wen),
    .pb_a_addr(pb_a_addr),
    .pb_a_wdata(pb_a_wdata),
    .slot_full(slot_full),
    .slot_width(slot_width),
    .slot_col(slot_col),
    .slot_row(slot_row),
    .slot_height(slot_height),
    .idle(ingress_idle)
  );

  logic       seq_ready;
  logic       start_valid;
  logic [1:0] start_core;
  logic [1:0] lead;
  logic       sched_busy;

  dbf_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(enable),
    .restart(restart),
    .cores(cores),
    .slot_full(slot_full),
    .slot_width(slot_width),
    .seq_ready(seq_ready),
    .start_valid(start_valid),
    .start_core(start_core),
    .pair_done(pair_done),
    .pair_done_core(pair_done_core),
    .lead(lead),
    .busy(sched_busy)
  );

  // Root gate of the datapath
  // The gate stays open one cycle past each pulse that the datapath sends to the free-running side, so that
  // no pulse is held high by a stopped clock. It is also open during reset, so that the datapath's registers
  // see clock edges while the reset is applied.
  logic seq_busy;
  logic egress_empty;

  assign datapath_enable = ~core_rst_n | sched_busy | seq_busy | start_valid | pair_done | slot_release | ~egress_empty;

  assign idle = ingress_idle & ~(|slot_full) & ~sched_busy & ~seq_busy & egress_empty;

  // Memories
  logic         pb_b_ren;
  logic [7:0]   pb_b_addr;
  logic [127:0] pb_b_rdata;

  dbf_pb_ram u_pb_ram (
    .clk_a(clk),
    .a_wen(pb_a_wen),
    .a_addr(pb_a_addr),
    .a_wdata(pb_a_wdata),
    .clk_b(datapath_clk),
    .b_ren(pb_b_ren),
    .b_addr(pb_b_addr),
    .b_rdata(pb_b_rdata),
    .test_mode(test_mode)
  );

  logic              lb_men;
  logic              lb_wen;
  logic              lb_ren;
  logic [7:0]        lb_addr;
  logic [11:0][63:0] lb_wdata;
  logic [11:0][1:0]  lb_half_we;
  logic [11:0][63:0] lb_rdata;

  dbf_lb_ram u_lb_ram (
    .clk(datapath_clk),
    .men(lb_men),
    .wen(lb_wen),
    .ren(lb_ren),
    .addr(lb_addr),
    .wdata(lb_wdata),
    .half_we(lb_half_we),
    .rdata(lb_rdata),
    .test_mode(test_mode)
  );

  // Datapath control
  logic            hold;
  logic [1:0]      step_phase;
  logic            step;
  logic [127:0]    pb_data;
  logic [3:0]      right_word;

  logic            vf_op_valid;
  logic [3:0][2:0] vf_bs;
  logic [3:0][5:0] vf_index_a;
  logic [3:0][5:0] vf_index_b;
  logic            vf_chroma;
  logic [127:0]    vf_p_block;
  logic [127:0]    vf_q_block;
  logic [127:0]    vf_p_result;
  logic [127:0]    vf_q_result;

  logic            hf_op_valid;
  logic [3:0][2:0] hf_bs;
  logic [3:0][5:0] hf_index_a;
  logic [3:0][5:0] hf_index_b;
  logic            hf_chroma;
  logic [127:0]    hf_p_block;
  logic [127:0]    hf_q_block;
  logic [127:0]    hf_p_result;
  logic [127:0]    hf_q_result;

  logic            v_p_left;
  logic            v_store_p;
  logic [4:0]      v_store_p_block;
  logic            v_store_q;
  logic [4:0]      v_store_q_block;
  logic [4:0]      h_q_block;
  logic            h_q_gather;
  logic            h_q_parity;
  logic            h_q_last;
  logic [1:0]      h_p_source;
  logic [4:0]      h_p_block;
  logic            h_p_last;
  logic            h_store_gather;
  logic            h_store_parity;
  logic [4:0]      h_store_block;
  logic            h_partial_we;
  logic [2:0]      h_partial_index;

  logic            context_we;
  logic [3:0]      context_word;
  logic            v_left_chroma;
  logic            v_left_comp;
  logic [2:0]      v_left_group;
  logic            v_left_field;
  logic            v_left_we;
  logic            v_left_we_chroma;
  logic            v_left_we_comp;
  logic [2:0]      v_left_we_group;
  logic            v_left_we_field;
  logic            h_top_chroma;
  logic            h_top_comp;
  logic [1:0]      h_top_col;
  logic            h_top_field;
  logic            h_top_parity;
  logic            h_top_we;
  logic            h_top_we_chroma;
  logic            h_top_we_comp;
  logic [1:0]      h_top_we_col;
  logic            h_top_we_field;
  logic            h_top_we_parity;
  logic [1:0][3:0] final_right_rows;
  logic [1:0][3:0] final_middle_rows;
  logic [1:0][3:0] final_bottom_rows;
  logic [1:0]      final_chroma;
  logic [1:0]      final_comp;
  logic [1:0][1:0] final_col;
  logic [1:0][2:0] final_group;
  logic [1:0]      final_field;

  logic            lb_request_read;
  logic            lb_request_write;
  logic [7:0]      lb_request_addr;
  logic            lb_request_left;
  logic            lb_transfer;
  logic            lb_transfer_half;
  logic            lb_transfer_top;
  logic            lb_transfer_word;
  logic            lb_assemble;
  logic            lb_assemble_half;
  logic            lb_assemble_bottom;
  logic            lb_assemble_word;

  logic [1:0]      flush_source;
  logic            flush_chroma;
  logic            flush_comp;
  logic [1:0]      flush_col;
  logic [2:0]      flush_group;
  logic [127:0]    flush_block;

  logic [127:0]    left_view;
  logic [127:0]    top_view;

  logic         push0_valid;
  logic [127:0] push0_data;
  logic [8:0]   push0_x;
  logic [10:0]  push0_y;
  logic [1:0]   push0_comp;
  logic         push0_field;
  logic [3:0]   push0_pic;
  logic         push1_valid;
  logic [127:0] push1_data;
  logic [8:0]   push1_x;
  logic [10:0]  push1_y;
  logic [1:0]   push1_comp;
  logic         push1_field;
  logic [3:0]   push1_pic;

  dbf_seq #(
    .FILTER_LINES(FILTER_LINES)
  ) u_seq (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .hold(hold),
    .scan_en(scan_en),
    .step_phase(step_phase),
    .step(step),
    .start_valid(start_valid),
    .start_core(start_core),
    .seq_ready(seq_ready),
    .slot_col(slot_col),
    .pair_done(pair_done),
    .pair_done_core(pair_done_core),
    .slot_release(slot_release),
    .slot_release_core(slot_release_core),
    .busy(seq_busy),
    .pb_b_ren(pb_b_ren),
    .pb_b_addr(pb_b_addr),
    .pb_b_rdata(pb_b_rdata),
    .pb_data(pb_data),
    .seq_a_wen(seq_a_wen),
    .seq_a_addr(seq_a_addr),
    .right_word(right_word),
    .vf_op_valid(vf_op_valid),
    .vf_bs(vf_bs),
    .vf_index_a(vf_index_a),
    .vf_index_b(vf_index_b),
    .vf_chroma(vf_chroma),
    .hf_op_valid(hf_op_valid),
    .hf_bs(hf_bs),
    .hf_index_a(hf_index_a),
    .hf_index_b(hf_index_b),
    .hf_chroma(hf_chroma),
    .hf_p_result(hf_p_result),
    .hf_q_result(hf_q_result),
    .v_p_left(v_p_left),
    .v_store_p(v_store_p),
    .v_store_p_block(v_store_p_block),
    .v_store_q(v_store_q),
    .v_store_q_block(v_store_q_block),
    .h_q_block(h_q_block),
    .h_q_gather(h_q_gather),
    .h_q_parity(h_q_parity),
    .h_q_last(h_q_last),
    .h_p_source(h_p_source),
    .h_p_block(h_p_block),
    .h_p_last(h_p_last),
    .h_store_gather(h_store_gather),
    .h_store_parity(h_store_parity),
    .h_store_block(h_store_block),
    .h_partial_we(h_partial_we),
    .h_partial_index(h_partial_index),
    .context_we(context_we),
    .context_word(context_word),
    .v_left_chroma(v_left_chroma),
    .v_left_comp(v_left_comp),
    .v_left_group(v_left_group),
    .v_left_field(v_left_field),
    .v_left_we(v_left_we),
    .v_left_we_chroma(v_left_we_chroma),
    .v_left_we_comp(v_left_we_comp),
    .v_left_we_group(v_left_we_group),
    .v_left_we_field(v_left_we_field),
    .h_top_chroma(h_top_chroma),
    .h_top_comp(h_top_comp),
    .h_top_col(h_top_col),
    .h_top_field(h_top_field),
    .h_top_parity(h_top_parity),
    .h_top_we(h_top_we),
    .h_top_we_chroma(h_top_we_chroma),
    .h_top_we_comp(h_top_we_comp),
    .h_top_we_col(h_top_we_col),
    .h_top_we_field(h_top_we_field),
    .h_top_we_parity(h_top_we_parity),
    .final_right_rows(final_right_rows),
    .final_middle_rows(final_middle_rows),
    .final_bottom_rows(final_bottom_rows),
    .final_chroma(final_chroma),
    .final_comp(final_comp),
    .final_col(final_col),
    .final_group(final_group),
    .final_field(final_field),
    .lb_request_read(lb_request_read),
    .lb_request_write(lb_request_write),
    .lb_request_addr(lb_request_addr),
    .lb_request_left(lb_request_left),
    .lb_transfer(lb_transfer),
    .lb_transfer_half(lb_transfer_half),
    .lb_transfer_top(lb_transfer_top),
    .lb_transfer_word(lb_transfer_word),
    .lb_assemble(lb_assemble),
    .lb_assemble_half(lb_assemble_half),
    .lb_assemble_bottom(lb_assemble_bottom),
    .lb_assemble_word(lb_assemble_word),
    .flush_source(flush_source),
    .flush_chroma(flush_chroma),
    .flush_comp(flush_comp),
    .flush_col(flush_col),
    .flush_group(flush_group),
    .flush_block(flush_block),
    .push0_valid(push0_valid),
    .push0_data(push0_data),
    .push0_x(push0_x),
    .push0_y(push0_y),
    .push0_comp(push0_comp),
    .push0_field(push0_field),
    .push0_pic(push0_pic),
    .push1_valid(push1_valid),
    .push1_data(push1_data),
    .push1_x(push1_x),
    .push1_y(push1_y),
    .push1_comp(push1_comp),
    .push1_field(push1_field),
    .push1_pic(push1_pic)
  );

  // Edge filters
  dbf_vfilt #(
    .FILTER_LINES(FILTER_LINES)
  ) u_vfilt (
    .clk(datapath_clk),
    .hold(hold),
    .step_phase(step_phase),
    .step(step),
    .op_valid(vf_op_valid),
    .p_block(vf_p_block),
    .q_block(vf_q_block),
    .bs(vf_bs),
    .index_a(vf_index_a),
    .index_b(vf_index_b),
    .chroma(vf_chroma),
    .result_valid(),
    .p_result(vf_p_result),
    .q_result(vf_q_result)
  );

  dbf_hfilt #(
    .FILTER_LINES(FILTER_LINES)
  ) u_hfilt (
    .clk(datapath_clk),
    .hold(hold),
    .step_phase(step_phase),
    .step(step),
    .op_valid(hf_op_valid),
    .p_block(hf_p_block),
    .q_block(hf_q_block),
    .bs(hf_bs),
    .index_a(hf_index_a),
    .index_b(hf_index_b),
    .chroma(hf_chroma),
    .result_valid(),
    .p_result(hf_p_result),
    .q_result(hf_q_result)
  );

  // Block store and line stores
  dbf_transpose u_transpose (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .step(step),
    .pb_data(pb_data),
    .left_view(left_view),
    .v_p_left(v_p_left),
    .vf_p_block(vf_p_block),
    .vf_q_block(vf_q_block),
    .vf_p_result(vf_p_result),
    .vf_q_result(vf_q_result),
    .v_store_p(v_store_p),
    .v_store_p_block(v_store_p_block),
    .v_store_q(v_store_q),
    .v_store_q_block(v_store_q_block),
    .h_issue(hf_op_valid),
    .h_q_block(h_q_block),
    .h_q_gather(h_q_gather),
    .h_q_parity(h_q_parity),
    .h_q_last(h_q_last),
    .h_p_source(h_p_source),
    .h_p_block(h_p_block),
    .h_p_last(h_p_last),
    .top_view(top_view),
    .hf_p_block(hf_p_block),
    .hf_q_block(hf_q_block),
    .hf_q_result(hf_q_result),
    .h_store_gather(h_store_gather),
    .h_store_parity(h_store_parity),
    .h_store_block(h_store_block),
    .h_partial_we(h_partial_we),
    .h_partial_index(h_partial_index)
  );

  dbf_reorder u_reorder (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .step(step),
    .lb_men(lb_men),
    .lb_wen(lb_wen),
    .lb_ren(lb_ren),
    .lb_addr(lb_addr),
    .lb_wdata(lb_wdata),
    .lb_half_we(lb_half_we),
    .lb_rdata(lb_rdata),
    .lb_request_read(lb_request_read),
    .lb_request_write(lb_request_write),
    .lb_request_addr(lb_request_addr),
    .lb_request_left(lb_request_left),
    .lb_transfer(lb_transfer),
    .lb_transfer_half(lb_transfer_half),
    .lb_transfer_top(lb_transfer_top),
    .lb_transfer_word(lb_transfer_word),
    .lb_assemble(lb_assemble),
    .lb_assemble_half(lb_assemble_half),
    .lb_assemble_bottom(lb_assemble_bottom),
    .lb_assemble_word(lb_assemble_word),
    .pb_data(pb_data),
    .context_we(context_we),
    .context_word(context_word),
    .v_left_chroma(v_left_chroma),
    .v_left_comp(v_left_comp),
    .v_left_group(v_left_group),
    .v_left_field(v_left_field),
    .left_view(left_view),
    .v_left_we(v_left_we),
    .v_left_we_chroma(v_left_we_chroma),
    .v_left_we_comp(v_left_we_comp),
    .v_left_we_group(v_left_we_group),
    .v_left_we_field(v_left_we_field),
    .vf_p_result(vf_p_result),
    .h_top_chroma(h_top_chroma),
    .h_top_comp(h_top_comp),
    .h_top_col(h_top_col),
    .h_top_field(h_top_field),
    .h_top_parity(h_top_parity),
    .top_view(top_view),
    .h_top_we(h_top_we),
    .h_top_we_chroma(h_top_we_chroma),
    .h_top_we_comp(h_top_we_comp),
    .h_top_we_col(h_top_we_col),
    .h_top_we_field(h_top_we_field),
    .h_top_we_parity(h_top_we_parity),
    .hf_p_result(hf_p_result),
    .hf_q_result(hf_q_result),
    .final_right_rows(final_right_rows),
    .final_middle_rows(final_middle_rows),
    .final_bottom_rows(final_bottom_rows),
    .final_chroma(final_chroma),
    .final_comp(final_comp),
    .final_col(final_col),
    .final_group(final_group),
    .final_field(final_field),
    .flush_source(flush_source),
    .flush_chroma(flush_chroma),
    .flush_comp(flush_comp),
    .flush_col(flush_col),
    .flush_group(flush_group),
    .flush_block(flush_block),
    .right_word(right_word),
    .seq_a_wdata(seq_a_wdata)
  );

  // Egress
  dbf_egress u_egress (
    .clk(datapath_clk),
    .rst_n(core_rst_n),
    .push0_valid(push0_valid),
    .push0_data(push0_data),
    .push0_x(push0_x),
    .push0_y(push0_y),
    .push0_comp(push0_comp),
    .push0_field(push0_field),
    .push0_pic(push0_pic),
    .push1_valid(push1_valid),
    .push1_data(push1_data),
    .push1_x(push1_x),
    .push1_y(push1_y),
    .push1_comp(push1_comp),
    .push1_field(push1_field),
    .push1_pic(push1_pic),
    .hold(hold),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_x(out_x),
    .out_y(out_y),
    .out_comp(out_comp),
    .out_field(out_field),
    .out_pic(out_pic),
    .out_ready(out_ready),
    .empty(egress_empty)
  );

endmodule
