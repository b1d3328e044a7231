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
# The new flip-flops are sinks of existing free-running leaves.
except = ["u_ingress.check*", "u_ingress.row_after_kept*", "u_ingress.row_error*", "u_regs.irq_level*", "u_regs.row_err*"]
reason = "change B adds logic in free sites and 40 flip-flops on existing clock leaves of dbf_ingress and dbf_regs, at most eight sinks a leaf; no clock cell is added, moved or removed"
