set figures_file $::env(ECO_FIGURES)
file delete $figures_file

source flow/load.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

source flow/eco_nets.tcl
set before [net_snapshot $block]
remove_fillers
global_route -start_incremental

# cones of the changed endpoints, from the patched netlist
source $::env(ECO_CONES)

# The database keeps the brackets of a flattened register name escaped.
proc find_inst {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 170 "The release database has no cell $name."
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 171 "[$inst getName]/$pin is not connected."
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# New flops take the master, clock leaf and scan enable of a flop of the
# same bank, and go into its scan chain just ahead of it. The chain grows by
# one flop each.
set reference [find_inst $::env(ECO_REFERENCE_FLOP)]
set reference_master [$reference getMaster]
set chain_net [pin_net $reference SI]
[$reference findITerm SI] disconnect
set new_cells {}
set new_flops {}
set flop_index 0
foreach root $eco_roots {
  lassign $root kind endpoint
  if {$kind ne "flop" || [$block findInst $endpoint] ne "NULL"} {
    continue
  }
  set flop [odb::dbInst_create $block $reference_master $endpoint]
  [$flop findITerm CLK] connect [pin_net $reference CLK]
  [$flop findITerm SE] connect [pin_net $reference SE]
  [$flop findITerm SI] connect $chain_net
  set chain_net [new_net ${prefix}_flop_$flop_index]
  [$flop findITerm QN] connect $chain_net
  incr flop_index
  lappend new_cells $flop
  lappend new_flops $endpoint
}
[$reference findITerm SI] connect $chain_net

# An input port's logic hangs on its input buffer, as in the release.
proc leaf_net {kind name} {
  global block nets
  switch $kind {
    net {
      if {![dict exists $nets $name]} {
        dict set nets $name [new_net $name]
      }
      return [dict get $nets $name]
    }
    pin {
      set slash [string last / $name]
      return [pin_net [find_inst [string range $name 0 [expr {$slash - 1}]]] [string range $name [expr {$slash + 1}] end]]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 172 "The release database has no connected port $name."
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [string match input* [$buffer getName]]} {
          return [pin_net $buffer Y]
        }
      }
      return $net
    }
  }
  utl::error FLW 173 "Unknown leaf kind $kind."
}

set nets [dict create]
foreach row $eco_cells {
  lassign $row name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 174 "No master $master_name."
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach row $eco_pins {
  lassign $row name pin kind target
  [[$block findInst $name] findITerm $pin] connect [leaf_net $kind $target]
}

# each endpoint moves to its new cone, and the old cone is swept
set dead_nets {}
foreach root $eco_roots {
  lassign $root kind endpoint net_kind target
  set net [leaf_net $net_kind $target]
  if {$kind eq "flop"} {
    set input [[find_inst $endpoint] findITerm D]
  } else {
    set bterm [$block findBTerm $endpoint]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 175 "Output $endpoint has no output buffer."
    }
    set input [[$driver getInst] findITerm A]
  }
  if {[$input getNet] ne "NULL"} {
    lappend dead_nets [$input getNet]
    $input disconnect
  }
  $input connect $net
}

proc unloaded {net} {
  expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == ([driver_of $net] ne "" ? 1 : 0)}
}

set removed {}
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[catch {$net getName}] || ![unloaded $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  if {![tcl::mathop::* {*}[lmap output $outputs {unloaded $output}]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
}
puts "removed [llength $removed] cells: $removed"

# Each new cell starts at the mean of the placed cells that it connects
# with, and the legalizer then moves only new cells.
set placed [dict create]
foreach inst $new_cells {
  dict set placed $inst [$reference getLocation]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        lassign [expr {[dict exists $placed $other_inst] ? [dict get $placed $other_inst] : [$other_inst getLocation]}] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set placed $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
dict for {inst location} $placed {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed [unroute_changed $block $before]
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set drc_report [file dirname $figures_file]/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
write_db $::env(ECO_FUNCTION_DB)

if {![file exists $drc_report]} {
  utl::error FLW 176 "The router wrote no marker report $drc_report."
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# the scan chain list of the release, with the new flops counted
set chains_in [open $::env(ECO_START_CHAINS)]
set chains_out [open $::env(ECO_CHAINS) w]
set grown 0
foreach line [split [string trimright [read $chains_in] \n] \n] {
  if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(\s.*)$} $line -> chain clock count rest] && $chain == $::env(ECO_SCAN_CHAIN)} {
    set line [format "%s%s%*d%s" $chain $clock [string length $count] [expr {$count + [llength $new_flops]}] $rest]
    incr grown
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
if {$grown != 1} {
  utl::error FLW 177 "Scan chain $::env(ECO_SCAN_CHAIN) is not in $::env(ECO_START_CHAINS) once."
}

set out [open $figures_file w]
puts $out [join {format eco_function 1} \t]
puts $out [join [list added [llength $new_cells]] \t]
puts $out [join [list flops [llength $new_flops] {*}$new_flops] \t]
puts $out [join [list removed [llength $removed] {*}$removed] \t]
puts $out [join [list changed $changed] \t]
puts $out [join [list markers $markers] \t]
puts $out end
close $out
