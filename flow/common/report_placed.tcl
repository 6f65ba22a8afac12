foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -format end > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

report_worst_slack -max -digits 3 > $reports/summary.txt
report_tns -digits 3 >> $reports/summary.txt
report_worst_slack -min -digits 3 >> $reports/summary.txt
