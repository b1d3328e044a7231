// Fault inputs of the idle-state check, chosen by +idle_fault=NAME
module dbf_idle_fault;

  string fault = "";

  initial begin
    void'($value$plusargs("idle_fault=%s", fault));
    case (fault)
      "line_enable": force u_lb_ram.g_row[11].u_sram.A_MEN = 1'b1;
      "root_enable": force u_datapath_gate.enable = 1'b1;
      default: $fatal(1, "idle-state fault: unknown fault '%s'", fault);
    endcase
    $display("idle-state fault: %s forced high", fault);
  end

endmodule

bind dbf dbf_idle_fault u_idle_fault ();
