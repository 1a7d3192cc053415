set modes {func shift}
set corners {ss tt ff}
set report [open $::env(REPORTS)/handoff_arcs.txt w]

# ports that a mode holds by case analysis or that reach no cell, which
# can have no arc
set held [dict create]
set signals {}
set unread {}
set file [open $::env(FINAL_DIR)/$::env(TOP)_func_ss.block]
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    signal { lappend signals [lindex $line 1] }
    unread { lappend unread [lindex $line 1] }
  }
}
close $file
if {![llength $signals]} {
  error "$::env(FINAL_DIR)/$::env(TOP)_func_ss.block lists no ports"
}
foreach mode $modes {
  set file [open $::env(FINAL_DIR)/$::env(TOP).$mode.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
      foreach name $names {
        dict lappend held $name $mode
      }
    }
  }
  close $file
}

# Every signal port needs an arc in at least one mode's late and early
# model at each corner, unless both modes hold it or it reaches no cell.
set failures {}
foreach corner $corners {
  foreach model {late early} {
    set with_arc [dict create]
    foreach mode $modes {
      set lib $::env(FINAL_DIR)/$::env(TOP)_${mode}_${corner}_$model.lib
      set file [open $lib]
      set text [read $file]
      close $file
      set starts [regexp -all -indices -inline {\mpin\("([^"]+)"\)} $text]
      if {![llength $starts]} {
        error "$lib has no pins"
      }
      set without {}
      foreach {whole name} $starts {next -} [concat [lrange $starts 2 end] {{-1 -1} {-1 -1}}] {
        set pin [string range $text {*}$name]
        set end [expr {[lindex $next 0] < 0 ? [string length $text] : [lindex $next 0]}]
        if {![dict exists $with_arc $pin]} {
          dict set with_arc $pin {}
        }
        if {[regexp {timing\s*\(} [string range $text [lindex $whole 1] $end]]} {
          dict lappend with_arc $pin $mode
        } else {
          lappend without $pin
        }
      }
      puts $report "[file tail $lib]: [expr {[llength $starts] / 2 - [llength $without]}] of [expr {[llength $starts] / 2}] pins\
        with arcs[expr {[llength $without] ? ", none on [join $without {, }]" : ""}]"
    }
    foreach pin [dict keys $with_arc] {
      if {$pin ni $signals} {
        lappend failures "$corner $model: FAIL $pin is no port of $::env(TOP)"
      }
    }
    foreach pin $signals {
      if {[dict exists $with_arc $pin] && [llength [dict get $with_arc $pin]]} {
        continue
      }
      set modes_held [expr {[dict exists $held $pin] ? [lsort -unique [dict get $held $pin]] : {}}]
      if {$modes_held eq [lsort $modes]} {
        puts $report "$corner $model: $pin has no arc, held by case analysis in every mode"
      } elseif {$pin in $unread} {
        puts $report "$corner $model: $pin has no arc, it reaches no cell"
      } else {
        lappend failures "$corner $model: FAIL $pin has no arc in any mode"
      }
    }
  }
}
foreach failure $failures {
  puts $report $failure
  puts $failure
}
close $report
if {[llength $failures]} {
  exit 1
}
