# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TFE_STAGE).odb

# Judge with the sign-off constraints of functional mode, at the slow corner
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(TFE_STAGE)_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -path_group core_clk -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -format short >> $report
report_checks -path_delay max -path_group core_clk -fields {slew cap fanout} -digits 3 >> $report
report_design_area >> $report

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Placed timing: WNS %.3f ns, TNS %.3f ns at the slow corner (%s)" $wns $tns $report]
report_design_area

set ::env(PICTURE_PNG) $::env(REPORTS_DIR)/$::env(TFE_STAGE).png
source $::env(TFE_FLOW)/common/picture.tcl
