# Runs the flow's stage checks with laypnr's own end checks narrowed to clocking and timing coverage
check_run {clocked timed}
source flow/stage_checks.tcl
