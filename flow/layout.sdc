# Constraints for the layout steps: the functional mode with scan_en free

source constraints/func.sdc

# Scan enable
# Layout leaves scan_en free, so that the shift paths get hold repair and scan_en gets a buffer tree timed
# within the core cycle. test_mode stays at 0: it is static, and the shift mode's reset bypass has the whole
# shift period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# Clock slew
# The clock tree is built and repaired to 0.6 ns at its sinks, as before. Data nets keep the library's limits
# (2.5 ns) and sign-off's electrical margins, which the routed repair holds: a global 0.6 ns limit on data nets
# put 190,000 um2 of buffers into the layout, 4 points of utilization, and cost setup slack instead of gaining it
# (runs/area-1.rst). Setup repair sizes and buffers the nets whose slow edges hurt a late path.
set_max_transition 0.6 -clock_path [all_clocks]
