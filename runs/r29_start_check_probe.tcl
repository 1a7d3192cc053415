# Probe of run R29's final database, the source of the start check figures in
# runs/r26_r29_clock_pads_run.rst: run from a build folder holding R29's results as
#   PCORNER=slow make tcl SCRIPT=runs/r29_start_check_probe.tcl THREADS=2   (and PCORNER=fast)
set ::env(CORNERS) $::env(PCORNER)
source flow/load_corners.tcl
read_db build/final/limequat_srt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef build/final/limequat_srt.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef build/final/limequat_srt.spef
foreach sink {u_sequencer.clock_gate_1 u_sequencer.accept_toggle_reg u_host_bridge.command_error_reg} {
  set pins [get_pins -of_objects [get_cells $sink]]
  set inputs {}
  set outputs {}
  foreach p $pins {
    set dir [get_property $p direction]
    set n [get_property $p lib_pin_name]
    if {$dir eq "input" && $n ni {CLK}} { lappend inputs $p }
  }
  set arr [get_property [get_pins $sink/CLK] arrival_max_rise]
  puts "$sink clock pin arrival $arr"
  if {$sink eq "u_sequencer.clock_gate_1"} {
    # paths launched by the gated flops
    set flops {}
    set todo [list [get_pins $sink/GCLK]]
    while {[llength $todo]} {
      set drv [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach ld [get_pins -of_objects [get_nets -of_objects $drv] -filter "direction == input"] {
        set c [get_cells -of_objects $ld]
        if {[string match BUF* [get_property $c ref_name]]} {
          lappend todo [get_pins -of_objects $c -filter "direction == output"]
        } else {
          lappend flops $c
        }
      }
    }
    puts "  gated loads: [llength $flops]"
    set worst 1e9
    foreach f $flops {
      foreach pp [get_pins -of_objects $f -filter "direction == output"] {
        set s [get_property $pp slack_max]
        if {$s ne "" && $s < $worst} {set worst $s}
      }
    }
    puts "  worst setup slack launched through the gate's loads: $worst"
  } else {
    foreach pp [get_pins -of_objects [get_cells $sink] -filter "direction == output"] {
      puts "  launch slack at [get_full_name $pp]: [get_property $pp slack_max]"
    }
  }
  foreach p $inputs {
    puts "  [get_full_name $p]: setup [get_property $p slack_max] hold [get_property $p slack_min]"
  }
}
