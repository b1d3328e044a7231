# Timing of a late change's final layout in one mode at one corner: the base's report, limits and the scheduler

source flow/eco_base_step.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt

# Scheduler loop: lag check, pick and counter update in one cycle
set scheduler [get_cells {u_sched.*}]
report_checks -path_delay $side -from $scheduler -to $scheduler -format full_clock_expanded -digits 3 > ${report}_scheduler.rpt
report_checks -path_delay $side -through [get_pins -of_objects $scheduler] -group_path_count 5 -format end -digits 3 \
    >> ${report}_scheduler.rpt
