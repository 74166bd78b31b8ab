# Register paths of a placed layout

source $::env(PROJECT_ROOT)/scripts/timing_setup.tcl

# Report the worst register-to-register endpoints and the worst path in full
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -from $registers -to $registers -fields {fanout} -digits 1

# Report the worst paths from the inputs and to the outputs
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -format end
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -format end
