# Constraints for the layout steps: the functional mode with scan_en free

source constraints/func.sdc

# Scan enable
# Layout leaves scan_en free, so that the shift paths get hold repair and scan_en gets a buffer tree timed
# within the core cycle. test_mode stays at 0: it is static, and the shift mode's reset bypass has the whole
# shift period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# Data slew
# Long nets behind 1x cells reached 1.4 ns of slew at the slow corner, within the library's 2.5 ns, and cost up
# to 1.2 ns a stage there. The layout keeps data slews to 0.6 ns, so that repair buffers such nets.
set_max_transition 0.6 [current_design]
