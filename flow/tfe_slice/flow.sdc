# Sense slice, flow constraints

source $::env(PROJECT_ROOT)/constraints/tfe_slice.func.sdc

# Free the test controls so that repair also sees the shift paths. They are
# static during a test and reach registers of every clock, so they get a bound
# instead of one clock's budget.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_max_delay 8.0 -from [get_ports {scan_en test_mode}]
