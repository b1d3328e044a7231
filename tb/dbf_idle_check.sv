// Idle state of the datapath, bound into dbf beside a bench run
module dbf_idle_check (
  input logic       clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic [3:0] slot_full,
  input logic       start_valid,
  input logic [3:0] in_flight,
  input logic       pair_done,
  input logic       slot_release,
  input logic [4:0] egress_count,
  input logic       egress_out_valid,
  input logic       root_clock,
  input logic [1:0] capture_clock
);

  localparam int LINE_MACROS = 12;
  localparam int PAIR_MACROS = 4;
  localparam int GATES = 3;
  localparam int REPORT_LIMIT = 10;
  localparam string GATE_NAMES [GATES] = '{"u_datapath_gate", "u_seq.g_capture[0].u_gate",
                                            "u_seq.g_capture[1].u_gate"};

  bit idle = 0;
  longint idle_cycles = 0;
  longint violations = 0;
  string first_violation = "";

  function automatic void violation(string what);
    string text;
    text = $sformatf("%s at %0.3f ns", what, $realtime);
    if (violations == 0)
      first_violation = text;
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("idle-state violation: %s", text);
  endfunction

  // Gate enables (GATE, SCE) at the cells' pins
  logic [GATES-1:0][1:0] gate_enables;

  assign gate_enables[0] = {u_datapath_gate.u_cell.GATE, u_datapath_gate.u_cell.SCE};

  for (genvar slot = 0; slot < 2; slot++) begin : g_gate
    assign gate_enables[slot + 1] = {u_seq.g_capture[slot].u_gate.u_cell.GATE,
                                     u_seq.g_capture[slot].u_gate.u_cell.SCE};
  end

  // SRAM enables at the macro pins
  logic [LINE_MACROS-1:0][2:0] line_enables;
  logic [PAIR_MACROS-1:0][1:0] pair_enables;

  for (genvar row = 0; row < LINE_MACROS; row++) begin : g_line
    assign line_enables[row] = {u_lb_ram.g_row[row].u_sram.A_MEN, u_lb_ram.g_row[row].u_sram.A_WEN,
                                u_lb_ram.g_row[row].u_sram.A_REN};
  end

  for (genvar bank = 0; bank < PAIR_MACROS; bank++) begin : g_pair
    assign pair_enables[bank] = {u_pb_ram.g_bank[bank].u_sram.B_MEN, u_pb_ram.g_bank[bank].u_sram.B_REN};
  end

  // Idle cycles
  // Idleness is taken from the units' own state as the specification words it, not from the root
  // gate's enable, so that a term missing there shows up here. We sample at the falling edge, where the
  // state has settled and the gates and macros are about to take what the next rising edge sees.
  // Unknown state never counts as idle.
  always @(negedge clk) begin
    idle = core_rst_n === 1'b1 && scan_en === 1'b0
        && slot_full === 4'b0000
        && start_valid === 1'b0 && in_flight === 4'b0000
        && pair_done === 1'b0 && slot_release === 1'b0
        && egress_count === 5'd0 && egress_out_valid === 1'b0;
    if (idle) begin
      idle_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_enables[gate][1] !== 1'b0)
          violation($sformatf("%s.u_cell.GATE high", GATE_NAMES[gate]));
        if (gate_enables[gate][0] !== 1'b0)
          violation($sformatf("%s.u_cell.SCE high", GATE_NAMES[gate]));
      end
      for (int row = 0; row < LINE_MACROS; row++) begin
        if (line_enables[row][2] !== 1'b0)
          violation($sformatf("u_lb_ram.g_row[%0d].u_sram.A_MEN high", row));
        if (line_enables[row][1] !== 1'b0)
          violation($sformatf("u_lb_ram.g_row[%0d].u_sram.A_WEN high", row));
        if (line_enables[row][0] !== 1'b0)
          violation($sformatf("u_lb_ram.g_row[%0d].u_sram.A_REN high", row));
      end
      for (int bank = 0; bank < PAIR_MACROS; bank++) begin
        if (pair_enables[bank][1] !== 1'b0)
          violation($sformatf("u_pb_ram.g_bank[%0d].u_sram.B_MEN high", bank));
        if (pair_enables[bank][0] !== 1'b0)
          violation($sformatf("u_pb_ram.g_bank[%0d].u_sram.B_REN high", bank));
      end
    end
  end

  // Gated clocks: no rising edge after an idle cycle
  always @(posedge root_clock)
    if (idle)
      violation("rising edge of u_datapath_gate.gclk");

  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    always @(posedge capture_clock[slot])
      if (idle)
        violation($sformatf("rising edge of u_seq.g_capture[%0d].u_gate.gclk", slot));
  end

  // The bench can finish at time 0, so the run's name is read here
  final begin
    string run_name;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "?";
    if (violations == 0)
      $display("idle-state run %s: %0d idle cycles checked, 0 violations", run_name, idle_cycles);
    else
      $display("idle-state run %s: %0d idle cycles checked, %0d violations, first %s", run_name, idle_cycles,
               violations, first_violation);
  end

endmodule

bind dbf dbf_idle_check u_idle_check (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .scan_en(scan_en),
  .slot_full(u_ingress.slot_full),
  .start_valid(u_sched.start_valid),
  .in_flight(u_sched.in_flight),
  .pair_done(u_seq.pair_done),
  .slot_release(u_seq.slot_release),
  .egress_count(u_egress.count),
  .egress_out_valid(u_egress.out_valid),
  .root_clock(u_datapath_gate.gclk),
  .capture_clock(u_seq.capture_clk)
);
