source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl
source eco/eco.tcl

# Rev A's database is read from the flow's folder, and all that the ECO writes goes to its own.
open_clocked_stage 9_final
set build $eco

# REV A UNDER REV B BUDGETS
read_eco_parasitics 1_before
report_scene_timing "rev A under rev B constraints"
report_missing "rev A under rev B constraints" $eco/1_before_missed.rpt
report_port_slacks "rev A under rev B constraints"
report_checks -path_delay max -scenes func_slow -to [get_ports ts_*] -fields {slew capacitance fanout}
report_checks -path_delay max -scenes func_slow -from [get_ports {tc*_data* tc*_valid}] -fields {slew capacitance fanout}
