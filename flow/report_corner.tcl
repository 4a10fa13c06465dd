# Slack of a placed database at one corner, on placement parasitics
source $::env(PLATFORM_TCL)
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_db $out/3_place.odb
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $rc_script
estimate_parasitics -placement

set report $out/3_place_timing_$corner.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
