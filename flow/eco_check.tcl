set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set database $::env(ECO_CHECK_DB)
set parasitics $::env(ECO_PARASITICS)
set figures_file $::env(ECO_FIGURES)
file delete $figures_file

# one corner a session, so that every reference pin of the port budgets is
# chosen at this corner alone
set ::env(CORNERS) $corner
source flow/load_corners.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints pick their reference pins from the parasitics at hand, and
# a load that they set is timed wrongly until the parasitics are read again,
# so they are read on both sides.
proc annotate {parasitics} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
}

annotate $parasitics
set ::clock_tree_built [expr {$::env(ECO_CLOCKS) eq "propagated"}]
read_sdc $::env(SDC_[string toupper $mode])

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# shift mode holds scan_en at the flops alone.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
}
annotate $parasitics

# figures
set lines [list [list format eco_check 1] [list mode $mode] [list corner $corner] [list database $database]]
if {$parasitics eq "placement"} {
  lappend lines [list parasitics placement -]
} else {
  lappend lines [list parasitics spef $parasitics]
}
# Drivers without parasitics count only where their net has a load, since
# the tree builder's dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
set found {}
set drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number kind]} {
    dict set found $kind $number
    incr listed $number
  } elseif {[string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
if {[dict size $found] != 2 || [llength $drivers] != $listed} {
  utl::error FLW 170 "Unread parasitic annotation report: $annotation"
}
set loaded 0
foreach driver $drivers {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    utl::error FLW 171 "The parasitic annotation report names $driver, which is no pin."
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                         [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    incr loaded
  }
}
lappend lines [list unannotated $loaded [expr {[llength $drivers] - $loaded}]]
foreach {check side} {setup max hold min} {
  lappend lines [list $check \
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
    [sta::endpoint_violation_count $side]]
}
# the electrical slacks come in ps and fF already
lappend lines [list slew [sta::max_slew_violation_count] [format %.1f [sta::max_slew_check_slack]]]
lappend lines [list capacitance [sta::max_capacitance_violation_count] [format %.2f [sta::max_capacitance_check_slack]]]
set fanout_slack [sta::max_fanout_check_slack]
lappend lines [list fanout [sta::max_fanout_violation_count] \
  [expr {abs($fanout_slack) > 1e20 ? "unlimited" : [format %.0f $fanout_slack]}]]
lappend lines [list end]

# worst paths and every electrical miss, for the reader
set paths [file rootname $figures_file]_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 200 >> $paths

set out [open $figures_file w]
foreach line $lines {
  puts $out [join $line \t]
}
close $out
