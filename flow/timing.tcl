source flow/load.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the shift report holds scan_en at the flops alone and times what they clock.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS)/timing_$::env(MODE).txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set out [open $report w]
puts $out "mode $::env(MODE), slow corner, placed, estimated parasitics, times in ps"
puts $out [format "wns setup %.1f hold %.1f" $setup_wns $hold_wns]
puts $out [format "tns setup %.1f hold %.1f" $setup_tns $hold_tns]
puts $out [format "worst setup endpoints %d violating" [sta::endpoint_violation_count max]]
puts $out [format "worst hold endpoints %d violating" [sta::endpoint_violation_count min]]
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report.hold
check_setup -verbose > $report.check
exec cat $report.check $report.setup $report.hold >> $report
file delete $report.setup $report.hold $report.check
