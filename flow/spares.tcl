set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set row_height [ord::microns_to_dbu $::env(ROW_HEIGHT)]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH_UM)]
set core [$block getCoreArea]

# kept clear: macros with their halo, the pin escape in front of each pin
# edge (west in R0, east in MY) and hard blockages
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set escape [ord::microns_to_dbu $::env(SPARE_PIN_KEEPOUT_UM)]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$inst getOrient] eq "MY"} {
    lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $escape}] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $escape}] [$box yMin] [$box xMin] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# rows by height, and the fixed cells (taps) in each
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc clear_of {x1 y1 x2 y2} {
  foreach keepout $::keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 0
    }
  }
  return 1
}

# One cluster row from x on: each cell on the next free site, past any
# fixed cell. Returns the cells' x, or nothing if the row or the span ends.
proc pack_row {y x widths span} {
  if {![dict exists $::rows $y]} {
    return {}
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x1 row_x2 orient site
    if {$x < $row_x1 || $x >= $row_x2} {
      continue
    }
    set cursor [expr {$row_x1 + (($x - $row_x1) / $site) * $site}]
    set placed {}
    foreach width $widths {
      set moved 1
      while {$moved} {
        set moved 0
        if {[dict exists $::fixed $y]} {
          foreach taken [dict get $::fixed $y] {
            lassign $taken fx1 fx2
            if {$cursor < $fx2 && $cursor + $width > $fx1} {
              set cursor [expr {$row_x1 + (($fx2 - $row_x1 + $site - 1) / $site) * $site}]
              set moved 1
            }
          }
        }
      }
      if {$cursor + $width > $row_x2 || $cursor + $width > $x + $span
          || ![clear_of $cursor $y [expr {$cursor + $width}] [expr {$y + $::row_height}]]} {
        return {}
      }
      lappend placed $cursor
      set cursor [expr {$cursor + $width}]
    }
    return [list $orient $placed]
  }
  return {}
}

# the cluster's cells, spread over its rows by width, a tie cell first in
# each row
set tie_master [$db findMaster $::env(TIE_LO_CELL)]
set cluster_rows {}
set row_widths {}
for {set index 0} {$index < $::env(SPARE_ROWS)} {incr index} {
  lappend cluster_rows [list [list tie $tie_master]]
  lappend row_widths [$tie_master getWidth]
}
set cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 170 "The spare cell $name is not in the libraries."
  }
  regsub {_ASAP7_75t_\w+$} $name {} kind
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cells [list [string tolower $kind]_$copy $master]
  }
}
foreach cell [lsort -decreasing -integer -command {apply {{a b} {expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells] {
  set narrowest 0
  for {set index 1} {$index < [llength $row_widths]} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $narrowest]} {
      set narrowest $index
    }
  }
  lset cluster_rows $narrowest [concat [lindex $cluster_rows $narrowest] [list $cell]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [[lindex $cell 1] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set span [expr {2 * $cluster_width}]

# Every grid point gets a cluster at the nearest place within SPARE_REACH_UM
# where all its rows fit, searched in steps of one row.
proc fit_cluster {x y} {
  set bottom [expr {$::row_height * (($y - [$::core yMin]) / $::row_height) + [$::core yMin]}]
  set result {}
  foreach row $::cluster_rows {
    set widths [lmap cell $row {[lindex $cell 1] getWidth}]
    set packed [pack_row $bottom $x $widths $::span]
    if {![llength $packed]} {
      return {}
    }
    lappend result [list $bottom {*}$packed]
    set bottom [expr {$bottom + $::row_height}]
  }
  return $result
}

set offsets {}
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]
for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $row_height} {
  for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $row_height} {
    lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]

set clusters 0
set missed {}
set untouchable {}
set report [open $::env(REPORTS)/spares.txt w]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set fit {}
    foreach offset $offsets {
      lassign $offset distance dx dy
      set fit [fit_cluster [expr {$x + $dx - $cluster_width / 2}] [expr {$y + $dy - $::env(SPARE_ROWS) * $row_height / 2}]]
      if {[llength $fit]} {
        break
      }
    }
    set name [format "%sc%02d_r%02d" $prefix $column $row]
    if {![llength $fit]} {
      lappend missed $name
      puts $report [format "%s none within %.1f um of %.1f %.1f" $name [ord::dbu_to_microns $reach] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      continue
    }
    incr clusters
    set index 0
    foreach row_cells $cluster_rows placement $fit {
      lassign $placement y orient xs
      set low [odb::dbNet_create $block ${name}_low_$index]
      foreach cell $row_cells x $xs {
        lassign $cell kind master
        set inst_name [expr {$kind eq "tie" ? "${name}_tie_$index" : "${name}_$kind"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} {
          foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
              $iterm connect $low
            }
          }
        } else {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
              $iterm connect $low
            }
          }
        }
        if {![$master isSequential]} {
          lappend untouchable $inst
        }
      }
      lappend untouchable $low
      incr index
    }
    set cluster_x1 [tcl::mathfunc::min {*}[lmap placement $fit {lindex $placement 2 0}]]
    set cluster_y1 [lindex $fit 0 0]
    lappend keepouts [list $cluster_x1 $cluster_y1 [expr {$cluster_x1 + $span}] [expr {$cluster_y1 + $::env(SPARE_ROWS) * $row_height}]]
    puts $report [format "%s at %.3f %.3f" $name [ord::dbu_to_microns [lindex $fit 0 2 0]] [ord::dbu_to_microns [lindex $fit 0 0]]]
  }
}
close $report

# Supplies go on first, because global_connect passes over a dont_touch cell.
# The tree builder stops on a dont_touch flop (ODB-0370), so spare flops stay
# free, and no repair touches a flop whose clock is tied.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
utl::info FLW 171 "Placed $clusters spare clusters of [llength $cells] cells and $::env(SPARE_ROWS) tie cells each, [llength $missed] grid points without room."
