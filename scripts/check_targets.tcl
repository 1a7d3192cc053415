read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Walk from a clock pin back through buffers and inverters to what drives
# the branch: a clock gate, a port or other logic.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return port
      }
      return none
    }
    set master [[$driver getInst] getMaster]
    if {[is_clock_gate $master]} {
      return gate
    }
    if {![is_repeater $master]} {
      return logic
    }
    set net ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
    if {$net eq ""} {
      return none
    }
  }
  return none
}

# Spares are counted apart: they serve later changes and are no part of the
# function, its clock gating or its Vt mix.
set spares [dict create]
set flops 0
set gated 0
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    dict incr spares $name
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[is_flop $master]} {
    incr flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_source $clock_pin] eq "gate"} {
      incr gated
    }
  }
}

if {!$cells || !$flops} {
  result 0 netlist "no standard cells or no flops found"
  exit 1
}

set gated_pct [expr {100.0 * $gated / $flops}]
result [expr {$gated_pct >= 95.0}] clock_gating \
  [format "%d of %d flops behind a clock gate (%.1f%%, at least 95%%)" $gated $flops $gated_pct]

set slvt_pct [expr {100.0 * $slvt / $cells}]
result [expr {$slvt_pct <= 32.0}] slvt_share \
  [format "%d of %d cells SLVT (%.1f%%, at most 32%%)" $slvt $cells $slvt_pct]

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
result [expr {$hold_pct < 8.0}] hold_buffers \
  [format "%.1f of %.1f um2 in hold buffers (%.2f%%, under 8%%)" $hold_area $cell_area $hold_pct]

set spare_count [tcl::mathop::+ 0 {*}[dict values $spares]]
puts "spares $spare_count cells, left out of the figures above: [join [lmap {name count} [lsort -stride 2 $spares] {list $name $count}] {, }]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
