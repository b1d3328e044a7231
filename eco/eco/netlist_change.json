{
  "module": "dbf_change_b",
  "prefix": "change_b",
  "registers": {
    "previous_header_beat": "u_ingress.previous_header_beat",
    "row_error": "u_ingress.row_error",
    "row_after_kept": "u_ingress.row_after_kept",
    "row_err": "u_regs.row_err",
    "row_error_irq": "u_regs.row_error_irq",
    "u_row_error_irq_sync.": "u_regport.u_row_error_irq_sync."
  },
  "inputs": {
    "clk": {"port": "clk"},
    "reg_clk": {"port": "reg_clk"},
    "rst_n": {"pin": "u_regs.restart/RESET_B"},
    "reg_side_rst_n": {"pin": "u_regport.u_irq_enable_sync.q/RESET_B"},
    "beat": {"pin": "u_ingress.beat[{bit}]/Q"},
    "pair_core": {"pin": "u_ingress.pair_core[{bit}]/Q"},
    "slot_col": {"pin": "u_ingress.slot_col[{bit}]/Q"},
    "header_row": {"pin": "u_ingress.skid[{bit}]/Q", "offset": 19},
    "header_height": {"pin": "u_ingress.skid[{bit}]/Q", "offset": 13},
    "cores": {"pin": "u_regs.cores[{bit}]/Q"},
    "restart": {"pin": "u_regs.restart/Q"},
    "access": {"pin": "u_regs.done/D"},
    "turn": {"pin": "u_regport.turn/Q"},
    "held_we": {"pin": "u_regport.held_we[{bit}]/Q"},
    "held_addr": {"pin": "u_regport.held_addr[{bit}]/Q"},
    "held_clear_0": {"pin": "u_regport.held_wdata[2]/Q"},
    "held_clear_1": {"pin": "u_regport.held_wdata[5]/Q"},
    "irq_enable": {"pin": "u_regs.irq_enable[2]/Q"}
  },
  "splices": {
    "status_read_bit": {"pin": "u_regs.rdata[2]/D", "output": "status_read_bit_changed"},
    "reg_irq_next": {"pin": "u_regport.reg_irq/D", "output": "reg_irq_next_changed"}
  },
  "beside": {
    "u_regs.row_err": "u_regs.irq_enable[2]",
    "u_regport.u_row_error_irq_sync.": "u_regport.u_irq_enable_sync.q"
  }
}
