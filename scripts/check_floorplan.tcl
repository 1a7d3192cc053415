read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) - max($ax1, $bx1) > 1e-3 && min($ay2, $by2) - max($ay1, $by1) > 1e-3}]
}

proc blocked {area} {
  lassign $area x1 y1 x2 y2
  foreach blockage [[ord::get_db_block] getBlockages] {
    lassign [box $blockage] bx1 by1 bx2 by2
    if {$bx1 <= $x1 + 1e-3 && $by1 <= $y1 + 1e-3 && $bx2 >= $x2 - 1e-3 && $by2 >= $y2 - 1e-3} {
      return 1
    }
  }
  return 0
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

set die [box $block]
lassign $die die_x1 die_y1 die_x2 die_y2
set core_box [$block getCoreArea]
set core [list [microns [$core_box xMin]] [microns [$core_box yMin]] [microns [$core_box xMax]] [microns [$core_box yMax]]]
lassign $core core_x1 core_y1 core_x2 core_y2
set core_w [expr {$core_x2 - $core_x1}]
set core_h [expr {$core_y2 - $core_y1}]
set row $::env(ROW_HEIGHT)
set site $::env(SITE_WIDTH)

# settings held to the specification's floorplan targets
result [expr {$::env(UTILIZATION_PCT) == 54}] settings/utilization "starting utilization $::env(UTILIZATION_PCT)%"
result [expr {$::env(ASPECT_RATIO) == 1.6}] settings/aspect "aspect ratio $::env(ASPECT_RATIO)"
result [expr {$::env(TOP_SIGNAL_LAYER) eq "M7" && [regexp {^M[1-7]-M[1-7]$} $::env(SIGNAL_LAYERS)] \
  && [regexp {^M[1-7]-M[1-7]$} $::env(CLOCK_LAYERS)]}] settings/layers \
  "signals $::env(SIGNAL_LAYERS), clocks $::env(CLOCK_LAYERS), top $::env(TOP_SIGNAL_LAYER)"
result [expr {[lsort $::env(MACRO_ORIENTATIONS)] eq {MY R0}}] settings/orientations $::env(MACRO_ORIENTATIONS)
result [expr {$::env(MACRO_EDGE_GAP) >= 14 && $::env(MACRO_PIN_ROWS) >= 20 && $::env(MACRO_PIN_CHANNEL) >= $::env(MACRO_PIN_ROWS)}] \
  settings/spacing "edge gap $::env(MACRO_EDGE_GAP) um, pin rows $::env(MACRO_PIN_ROWS) um, channel $::env(MACRO_PIN_CHANNEL) um"

# die size from the synthesized area
set frozen [expr {100.0 * ($::env(DIE_CELL_AREA_UM2) + $::env(DIE_MACRO_AREA_UM2)) / ($::env(CORE_WIDTH) * $::env(CORE_HEIGHT))}]
result [expr {abs($frozen - $::env(UTILIZATION_PCT)) < 0.5}] die/utilization [format "%.2f%% at the die's derivation" $frozen]
result [expr {abs($core_w - $::env(CORE_WIDTH)) < 1e-3 && abs($core_h - $::env(CORE_HEIGHT)) < 1e-3}] die/core \
  [format "core %.3f x %.3f um" $core_w $core_h]
set aspect [expr {$core_w / $core_h}]
set die_aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
result [expr {abs($aspect / 1.6 - 1) < 0.02 && abs($die_aspect / 1.6 - 1) < 0.02}] die/aspect \
  [format "core %.3f, die %.3f" $aspect $die_aspect]

# placed utilization, fill and decap left out
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
result [expr {$placed <= $::env(PLACED_UTILIZATION_MAX_PCT)}] placed/utilization \
  [format "%.1f%% of the core, at most %s%%" $placed $::env(PLACED_UTILIZATION_MAX_PCT)]

# macros: upright, on the placement grid, flush with an edge or clear of it,
# and rows in front of the pin edge
result [expr {[llength $macros] == 10}] macros/count "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set bounds [box $inst]
  lassign $bounds x1 y1 x2 y2
  set orientation [$inst getOrient]
  result [expr {$orientation in $::env(MACRO_ORIENTATIONS)}] macros/orientation "$name $orientation"
  result [expr {[on_grid [expr {$x1 - $core_x1}] $site] && [on_grid [expr {$y1 - $core_y1}] $row] \
    && $x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2}] macros/grid \
    [format "%s at %.3f %.3f" $name [expr {$x1 - $core_x1}] [expr {$y1 - $core_y1}]]
  set gaps [list [expr {$x1 - $core_x1}] [expr {$y1 - $core_y1}] [expr {$core_x2 - $x2}] [expr {$core_y2 - $y2}]]
  set edges_ok 1
  foreach gap $gaps {
    if {$gap >= $row && $gap < $::env(MACRO_EDGE_GAP)} {
      set edges_ok 0
    }
  }
  result $edges_ok macros/edges [format "%s gaps west %.2f south %.2f east %.2f north %.2f um" $name {*}$gaps]

  # a sliver under one row is blocked
  set slivers {}
  lassign $gaps west south east north
  if {$west > 0 && $west < $row} { lappend slivers [list $core_x1 $y1 $x1 $y2] }
  if {$south > 0 && $south < $row} { lappend slivers [list $x1 $core_y1 $x2 $y1] }
  if {$east > 0 && $east < $row} { lappend slivers [list $x2 $y1 $core_x2 $y2] }
  if {$north > 0 && $north < $row} { lappend slivers [list $x1 $y2 $x2 $core_y2] }
  foreach sliver $slivers {
    result [blocked $sliver] macros/sliver "$name [format {%.3f %.3f %.3f %.3f} {*}$sliver]"
  }

  # pins on M4 at the west edge in R0 and the east edge in MY
  if {$orientation eq "MY"} {
    set front [list $x2 $y1 [expr {$x2 + $::env(MACRO_PIN_ROWS)}] $y2]
  } else {
    set front [list [expr {$x1 - $::env(MACRO_PIN_ROWS)}] $y1 $x1 $y2]
  }
  lassign $front fx1 fy1 fx2 fy2
  set clear [expr {$fx1 >= $core_x1 - 1e-3 && $fx2 <= $core_x2 + 1e-3}]
  foreach other $macros {
    if {$other ne $inst && [overlap $front [box $other]]} {
      set clear 0
    }
  }
  result $clear macros/pin_rows "$name, $::env(MACRO_PIN_ROWS) um in front of its [expr {$orientation eq {MY} ? {east} : {west}}] edge"
}

# narrow channels between macros are blocked
set channels 0
set open {}
foreach first $macros {
  lassign [box $first] ax1 ay1 ax2 ay2
  foreach second $macros {
    lassign [box $second] bx1 by1 bx2 by2
    set channel {}
    if {$bx1 > $ax2 && $bx1 - $ax2 < $::env(NARROW_CHANNEL) && min($ay2, $by2) > max($ay1, $by1)} {
      set channel [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
    }
    if {$by1 > $ay2 && $by1 - $ay2 < $::env(NARROW_CHANNEL) && min($ax2, $bx2) > max($ax1, $bx1)} {
      set channel [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
    }
    if {[llength $channel]} {
      incr channels
      if {![blocked $channel]} {
        lappend open "[$first getName] and [$second getName]"
      }
    }
  }
}
result [expr {![llength $open]}] keepout/channels \
  "$channels channels under $::env(NARROW_CHANNEL) um between macros[expr {[llength $open] ? ", open: [join $open {; }]" : ", all blocked"}]"

# keep-outs: no row and no cell within the halo of a macro
set halo $::env(MACRO_HALO)
set keepouts {}
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $halo + 1e-3}] [expr {$y1 - $halo + 1e-3}] [expr {$x2 + $halo - 1e-3}] [expr {$y2 + $halo - 1e-3}]]
}
set intruders 0
foreach row_object [$block getRows] {
  set bounds [box $row_object]
  foreach keepout $keepouts {
    if {[overlap $bounds $keepout]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keepout/rows "$intruders rows within $halo um of a macro"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set bounds [box $inst]
  foreach keepout $keepouts {
    if {[overlap $bounds $keepout]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keepout/cells "$intruders cells within $halo um of a macro"

# pins grouped per interface on their edges, core clock at the south center
set sides {
  west {adc_clk adc_rst_n adc_valid adc_data_a adc_data_b}
  north {dec_valid dec_ready dec_kind dec_last dec_data}
  east {det_valid det_ready det_last det_data}
  south {hclk hresetn hsel haddr htrans hwrite hsize hready hwdata hreadyout hresp hrdata irq
    core_clk core_rst_n test_mode scan_en scan_in scan_out}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  set expected ""
  dict for {side bases} $sides {
    if {$base in $bases} {
      set expected $side
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box [lindex $pins 0]] px1 py1 px2 py2
  set side ""
  if {abs($px1 - $die_x1) < 1e-3} { set side west }
  if {abs($px2 - $die_x2) < 1e-3} { set side east }
  if {abs($py1 - $die_y1) < 1e-3} { set side south }
  if {abs($py2 - $die_y2) < 1e-3} { set side north }
  if {$side ne $expected} {
    lappend misplaced "$name on $side, expected [expr {$expected eq {} ? {a listed side} : $expected}]"
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {![regexp {^M[1-7]$} $layer]} {
        lappend misplaced "$name on $layer"
      }
    }
  }
  if {$name in {core_clk core_rst_n} && abs(($px1 + $px2) / 2 - ($die_x1 + $die_x2) / 2) > 0.05 * ($die_x2 - $die_x1)} {
    lappend misplaced "$name away from the south center"
  }
}
result [expr {![llength $misplaced]}] pins/sides [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {; }] : "[llength [$block getBTerms]] ports on their interface's edge"}]

# supply layers carry supplies only
set foreign 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[regexp {^M[89]$} [[$shape getTechLayer] getName]]} {
        incr foreign
      }
    }
  }
}
result [expr {$foreign == 0}] layers/supply "$foreign signal shapes on M8 or M9"

# scan: every flop is a scan flop but the reset synchronizer stages, which
# are the only flops with an asynchronous reset
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Spare flops stay out of the chains until a change takes them, so those
# whose clock is still on a spare tie net are left out by name.
set plain {}
set scan {}
set reset_stages 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && $clock_net ne "NULL"
      && [string match $::env(SPARE_PREFIX)*_low_* [$clock_net getName]]} {
    incr spare_flops
    continue
  }
  if {[string match SDF* [$master getName]]} {
    dict set scan $inst [clock_port [[$inst findITerm CLK] getNet]]
  } elseif {[string match DFFASR* [$master getName]]} {
    incr reset_stages
  } else {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain]}] scan/flops \
  "[dict size $scan] scan flops, $reset_stages reset synchronizer stages, $spare_flops spare flops left out, [llength $plain] other flops [lrange $plain 0 4]"

# first stages of synchronizers, each followed by its next stage
set first_stage {}
dict for {inst clock} $scan {
  if {[string match *u_*sync* [$inst getName]]} {
    set previous [flop_behind [[$inst findITerm D] getNet]]
    if {$previous ne "" && [string match *u_*sync* [$previous getName]]} {
      dict set first_stage $previous $inst
    }
  }
}

# The scan flop or input port that drives a net through buffers and
# inverters, as {flop inst}, {port name} or {break reason}. Chains are traced
# back from their scan output because a net has one driver, whereas a flop's
# output may also fan out through buffers to functional logic and ports.
proc previous_in_chain {net input} {
  global scan
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list break "$input, which is unconnected"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list break "[$net getName] with [llength $drivers] drivers"]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $scan $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list break "[$net getName] driven by [$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
    set input "[$inst getName] pin A"
  }
  return [list break "more than 64 buffers in series at $input"]
}

# chains traced from each scan output back to its scan input
set chained {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set input "scan_out\[$chain\]"
    set order {}
    set problems {}
    set start ""
    while {$start eq ""} {
      lassign [previous_in_chain $net $input] kind found
      if {$kind eq "flop"} {
        if {$found in $order} {
          lappend problems "loops at [$found getName]"
          break
        }
        set order [linsert $order 0 $found]
        set net [[$found findITerm SI] getNet]
        set input "[$found getName] pin SI"
      } elseif {$kind eq "port"} {
        set start $found
      } else {
        lappend problems "breaks at $found"
        break
      }
    }
    if {$start ne "scan_in\[$chain\]"} {
      set from [expr {[llength $order] ? [[lindex $order 0] getName] : "scan_out\[$chain\]"}]
      lappend problems "does not reach scan_in\[$chain\] back from $from[expr {$start ne {} ? ", starts at $start" : ""}]"
    }
    if {![llength $order]} {
      lappend problems "holds no flop"
    }
    foreach inst $order {
      if {[dict get $scan $inst] ne $clock} {
        lappend problems "[$inst getName] on [dict get $scan $inst]"
      }
      if {[dict exists $chained $inst]} {
        lappend problems "[$inst getName] in two chains"
      }
      dict set chained $inst $chain
    }
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {[dict exists $first_stage $inst] && [lindex $order [expr {$index + 1}]] ne [dict get $first_stage $inst]} {
        lappend problems "[$inst getName] is a first stage not followed by its next stage"
      }
    }
    result [expr {![llength $problems]}] scan/chain_$chain \
      "[llength $order] flops on $clock[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ""}]"
  }
}
set unchained {}
dict for {inst clock} $scan {
  if {![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
}
result [expr {![llength $unchained]}] scan/coverage \
  "[dict size $chained] of [dict size $scan] scan flops in chains, [dict size $first_stage] synchronizer first stages each followed by its next stage[expr {[llength $unchained] ? ", not chained: [join [lrange $unchained 0 4] {, }]" : ""}]"

# spares: complete clusters as planned, one near every register, clear of
# the pin escape, every input tied, no output read
set prefix $::env(SPARE_PREFIX)
set plan [dict create $::env(TIE_LO_CELL) $::env(SPARE_ROWS)]
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name count
  dict set plan $name $count
}
set spare_kinds [dict create]
set cluster_kinds [dict create]
set cluster_boxes [dict create]
set misnamed {}
set untouched {}
set floating {}
set read {}
set escaped {}
set escape $::env(SPARE_PIN_KEEPOUT_UM)
set escapes $keepouts
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  if {[$inst getOrient] eq "MY"} {
    lappend escapes [list $x2 $y1 [expr {$x2 + $escape}] $y2]
  } else {
    lappend escapes [list [expr {$x1 - $escape}] $y1 $x1 $y2]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    continue
  }
  set master [$inst getMaster]
  set kind [$master getName]
  dict incr spare_kinds $kind
  if {![regexp "^(${prefix}c\[0-9\]+_r\[0-9\]+)_" $name -> cluster]} {
    lappend misnamed $name
    continue
  }
  dict incr cluster_kinds [list $cluster $kind]
  dict lappend cluster_boxes $cluster [box $inst]
  if {![$master isSequential] && ![$inst isDoNotTouch]} {
    lappend untouched $name
  }
  foreach area $escapes {
    if {[overlap [box $inst] $area]} {
      lappend escaped $name
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || ![regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
        lappend floating "$name/[$mterm getName]"
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])
              && ![regexp {^TIE(LO|HI)} $kind]} {
      lappend read "$name/[$mterm getName]"
    }
  }
}

set complete {}
set incomplete {}
dict for {cluster boxes} $cluster_boxes {
  set whole [expr {[dict size [dict filter $cluster_kinds key [list $cluster *]]] == [dict size $plan]}]
  dict for {kind count} $plan {
    if {![dict exists $cluster_kinds [list $cluster $kind]] || [dict get $cluster_kinds [list $cluster $kind]] != $count} {
      set whole 0
    }
  }
  if {$whole} {
    set x1 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    lappend complete [list $cluster [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  } else {
    lappend incomplete $cluster
  }
}
result [expr {[llength $complete] == $::env(SPARE_CLUSTERS) && ![llength $incomplete] && ![llength $misnamed]}] spares/clusters \
  "[llength $complete] complete clusters, $::env(SPARE_CLUSTERS) planned[expr {[llength $incomplete] ? ", incomplete: [join [lrange $incomplete 0 4] {, }]" : ""}][expr {[llength $misnamed] ? ", outside a cluster: [join [lrange $misnamed 0 4] {, }]" : ""}]"
set wrong {}
dict for {kind count} $plan {
  set found [expr {[dict exists $spare_kinds $kind] ? [dict get $spare_kinds $kind] : 0}]
  if {$found != $count * $::env(SPARE_CLUSTERS)} {
    lappend wrong "$kind $found for [expr {$count * $::env(SPARE_CLUSTERS)}]"
  }
}
dict for {kind count} $spare_kinds {
  if {![dict exists $plan $kind]} {
    lappend wrong "$kind $count, not planned"
  }
}
result [expr {![llength $wrong]}] spares/kinds \
  "[tcl::mathop::+ 0 {*}[dict values $spare_kinds]] spare cells in [dict size $spare_kinds] kinds[expr {[llength $wrong] ? ", [join $wrong {; }]" : ", each as planned"}]"

# the register farthest from a complete cluster
set farthest 0.0
set farthest_name none
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
      || [string match $prefix* [$inst getName]]} {
    continue
  }
  lassign [box $inst] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set nearest inf
  foreach entry $complete {
    lassign $entry cluster cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
result [expr {$farthest <= $::env(SPARE_MAX_DISTANCE_UM)}] spares/distance \
  [format "every register within %.1f um of a complete cluster, farthest %s, at most %s um" $farthest $farthest_name $::env(SPARE_MAX_DISTANCE_UM)]
result [expr {![llength $escaped]}] spares/keepout \
  "[llength $escaped] spare cells in a macro halo or within $escape um of a pin edge [lrange $escaped 0 4]"
result [expr {![llength $floating]}] spares/tied \
  "[llength $floating] spare inputs not on a tie cell[expr {[llength $floating] ? ": [join [lrange $floating 0 4] {, }]" : ""}]"
result [expr {![llength $read]}] spares/outputs \
  "[llength $read] spare outputs read[expr {[llength $read] ? ": [join [lrange $read 0 4] {, }]" : ""}]"
result [expr {![llength $untouched]}] spares/dont_touch \
  "[llength $untouched] spare gates without dont_touch [lrange $untouched 0 4]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
