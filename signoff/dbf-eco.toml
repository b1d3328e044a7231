# Arcachon-DBF sign-off of the revision with both late changes: change B on change A's final database
include = "signoff/dbf-late.toml"
name = "dbf-eco"

[vars]
variant = "eco"
root = "build/eco"

# The change may add cells and wires; the pins, outline and clock tree of the database that it started from
# stay. start.def is that database's DEF, copied by the change's flow step.
[frozen]
start = "$root/$variant/flow/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# The new flip-flops are sinks of existing free-running leaves of the ingress, register block and register port.
except = ["u_ingress.previous_header_beat*", "u_ingress.row_after_kept*", "u_ingress.row_error*", "u_regs.row_err*", "u_regport.u_row_error_irq_sync*"]
reason = "change B adds its logic in free sites and 30 flip-flops on existing free-running clock leaves of dbf_ingress, dbf_regs and dbf_regport, at most eight sinks a leaf; no clock cell is added, moved or removed"

# The ROW_ERR interrupt level into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.row_error_irq"]
reason = "change B's interrupt level, ROW_ERR and its enable registered in clk, reaches the reg_irq flip-flop through a two-flop synchronizer of its own (specification, Clocks, resets and modes)"
