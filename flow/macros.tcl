set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set site $::env(SITE_WIDTH)
set row $::env(ROW_HEIGHT)
set channel $::env(MACRO_PIN_CHANNEL)

# Macro rows step by eight rows, which also keeps their M4 pins on track.
set step [expr {8 * $row}]

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 110 "Expected one $master named $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Pins sit on the west edge in R0 and on the east edge in MY.
proc place_at {inst x y orientation} {
  global core_x core_y
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 111 [format "%-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set window_a0 [find_macro fakeregfile_128x64 *u_window_a0.u_macro]
set window_a1 [find_macro fakeregfile_128x64 *u_window_a1.u_macro]
set window_b0 [find_macro fakeregfile_128x64 *u_window_b0.u_macro]
set window_b1 [find_macro fakeregfile_128x64 *u_window_b1.u_macro]
set neighbor0 [find_macro fakeram_256x128 *u_neighbor*0.u_macro]
set neighbor1 [find_macro fakeram_256x128 *u_neighbor*1.u_macro]
set previous0 [find_macro fakeram_256x128 *u_previous*0.u_macro]
set previous1 [find_macro fakeram_256x128 *u_previous*1.u_macro]
set phase [find_macro fakeregfile_64x64 *u_phase*.u_macro]
set taps [find_macro fakeram7_64x256 *u_tap_ram.u_macro]
lassign [macro_size $window_a0] window_w window_h
lassign [macro_size $neighbor0] decision_w decision_h
lassign [macro_size $phase] phase_w phase_h
lassign [macro_size $taps] tap_w tap_h

# sample window, west third: two columns of two banks centered on the sample
# pins, reader B flush west, reader A nearer the first pass, pins east
set window_y [snap_down [expr {$core_h / 2 - $window_h}] $step]
set window_top_y [snap_up [expr {$window_y + $window_h}] $step]
set window_b_x 0
set window_a_x [snap_up [expr {$window_b_x + $window_w + $channel}] $site]
place_at $window_b1 $window_b_x $window_y MY
place_at $window_b0 $window_b_x $window_top_y MY
place_at $window_a1 $window_a_x $window_y MY
place_at $window_a0 $window_a_x $window_top_y MY

# Decision arrays are flush north in two back-to-back pairs with their pins
# facing away from each other. The width left over goes to the first pass,
# the decision channel between the pairs and the output stage, in that order.
set fixed [expr {$window_a_x + $window_w + 4 * $decision_w + $channel}]
set spare [expr {$core_w - $fixed - $::env(FIRST_PASS_MIN_WIDTH) - $::env(DECISION_CHANNEL_MIN_WIDTH)}]
if {$spare < 0} {
  utl::error FLW 112 [format "The core is %.1f um short of the macro row." [expr {-$spare}]]
}
set first_pass_w [expr {$::env(FIRST_PASS_MIN_WIDTH) + 0.45 * $spare}]
set decision_channel [expr {$::env(DECISION_CHANNEL_MIN_WIDTH) + 0.35 * $spare}]
set decision_y [snap_down [expr {$core_h - $decision_h}] $step]
set neighbor0_x [snap_up [expr {$window_a_x + $window_w + $first_pass_w}] $site]
set neighbor1_x [snap_up [expr {$neighbor0_x + $decision_w}] $site]
set previous0_x [snap_up [expr {$neighbor1_x + $decision_w + $decision_channel}] $site]
set previous1_x [snap_up [expr {$previous0_x + $decision_w}] $site]
place_at $neighbor0 $neighbor0_x $decision_y R0
place_at $neighbor1 $neighbor1_x $decision_y MY
place_at $previous0 $previous0_x $decision_y R0
place_at $previous1 $previous1_x $decision_y MY

# tap store flush south in the columns between the pairs, pins east toward
# the register file; phase history west of it under the neighbor pair, pins
# east toward the smoother
set channel_x [expr {$neighbor1_x + $decision_w}]
set tap_x [snap_down [expr {$channel_x + ($previous0_x - $channel_x - $tap_w) / 2}] $site]
if {$tap_x < $channel_x || $tap_x + $tap_w > $previous0_x} {
  utl::error FLW 113 "The tap store does not fit between the decision pairs."
}
set phase_x [snap_down [expr {$tap_x - $channel - $phase_w}] $site]
place_at $taps $tap_x 0 MY
place_at $phase $phase_x 0 MY

# Edges of placed macros in core coordinates, as {name x1 y1 x2 y2}.
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend edges [list $inst [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box yMin] / double($dbu) - $core_y}] \
    [expr {[$box xMax] / double($dbu) - $core_x}] [expr {[$box yMax] / double($dbu) - $core_y}]]
}

proc blockage {x1 y1 x2 y2 soft} {
  global core_x core_y dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
    [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

# A macro flush with the core leaves a sliver under one row, which is blocked.
foreach edge $edges {
  lassign $edge inst x1 y1 x2 y2
  if {$y2 < $core_h && $core_h - $y2 < $row} {
    blockage $x1 $y2 $x2 $core_h 0
  }
  if {$y1 > 0 && $y1 < $row} {
    blockage $x1 0 $x2 $y1 0
  }
  if {$x1 > 0 && $x1 < $row} {
    blockage 0 $y1 $x1 $y2 0
  }
  if {$x2 < $core_w && $core_w - $x2 < $row} {
    blockage $x2 $y1 $core_w $y2 0
  }
}

# narrow channels between macros take buffers only
set narrow $::env(NARROW_CHANNEL)
foreach first $edges {
  foreach second $edges {
    lassign $first a ax1 ay1 ax2 ay2
    lassign $second b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && $bx1 - $ax2 < $narrow && min($ay2, $by2) > max($ay1, $by1)} {
      blockage $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}] 1
    }
    if {$by1 >= $ay2 && $by1 - $ay2 < $narrow && min($ax2, $bx2) > max($ax1, $bx1)} {
      blockage [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1 1
    }
  }
}
