# Top level, flow constraints

source $::env(PROJECT_ROOT)/constraints/tfe_top.func.sdc

# Free the test controls so that repair also sees the shift paths. They are
# static during a test and reach registers of every clock, so they get a bound
# instead of one clock's budget.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_max_delay 8.0 -from [get_ports {scan_en test_mode}]

# Time the scan ports too, so that hold repair covers the first and last flop
# of every chain. Their shift budgets of 16 ns don't fit the core_clk period,
# so the flow holds the core_clk chains to 2 ns, tighter than shift mode needs.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
for {set bit 0} {$bit < 42} {incr bit} {
  if {$bit < 36 && $bit % 9 == 8} {
    continue
  }
  set_input_delay -max 2.0 {*}$core_outside [get_ports "scan_in\[$bit\]"]
  set_output_delay -max 2.0 {*}$core_outside [get_ports "scan_out\[$bit\]"]
}
