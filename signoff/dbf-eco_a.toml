# Arcachon-DBF sign-off of change A on the base's final database
include = "signoff/dbf-late.toml"
name = "dbf-eco_a"

[vars]
variant = "eco_a"
root = "build/eco"

# The change may add cells and wires; the pins, outline and clock tree of the base's final database stay.
# start.def is that database's DEF, copied by the change's flow step.
[frozen]
start = "$root/$variant/flow/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "change A adds logic in free sites and no flip-flop"
