# ---------------------------------------------------------------------
# macro_detours.tcl   two-pin signal nets led round the macros
# ---------------------------------------------------------------------

# Sourced by clock_taps.tcl, whose repeater_points, ::macro_boxes and
# ::core_corners it uses, before timing repair. repair_design buffers a
# net along its Steiner tree, which runs straight over a macro, and can
# place no buffer inside one. In run 018 four bits of node 3's link ran
# from buffers at node 3's south edge to buffers at its north edge, 157 um
# apart, and reached up to 602 ps of slew at sign-off. A two-pin net
# between standard cells that is longer than MACRO_DETOUR_SPAN um, and
# whose both L shapes run more than MACRO_DETOUR_OVER um inside macros,
# gets repeaters every MACRO_DETOUR_SPAN um along the L or Z that keeps
# out of the macros; repair then sizes them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set detour_master [[ord::get_db] findMaster $::env(MACRO_DETOUR_BUFFER)]
if {$detour_master eq "NULL"} {
  utl::error FLW 881 "No master $::env(MACRO_DETOUR_BUFFER)."
}

# Length of an L from (xa, ya) to (xb, yb) inside the macros, its first
# leg level or upright
proc l_blocked {xa ya xb yb level} {
  set corner [expr {$level ? [list $xb $ya] : [list $xa $yb]}]
  lassign $corner xc yc
  set blocked 0.0
  foreach box $::macro_boxes {
    set blocked [expr {$blocked + [overlap $xa $ya $xc $yc $box] + [overlap $xc $yc $xb $yb $box]}]
  }
  return $blocked
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set terms [$net getITerms]
  if {[llength $terms] != 2} continue
  set driver ""
  set load ""
  foreach term $terms {
    if {[[[$term getInst] getMaster] isBlock]} { set driver ""; break }
    if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { set load $term }
  }
  if {$driver eq "" || $load eq ""} continue
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set x0 [expr {$x0 / double($dbu)}]
  set y0 [expr {$y0 / double($dbu)}]
  set x1 [expr {$x1 / double($dbu)}]
  set y1 [expr {$y1 / double($dbu)}]
  if {[distance $x0 $y0 $x1 $y1] <= $::env(MACRO_DETOUR_SPAN)} continue
  set blocked [expr {min([l_blocked $x0 $y0 $x1 $y1 1], [l_blocked $x0 $y0 $x1 $y1 0])}]
  if {$blocked <= $::env(MACRO_DETOUR_OVER)} continue
  lappend candidates [list $net $load $x0 $y0 $x1 $y1 $blocked]
}

set index 0
set added 0
foreach candidate $candidates {
  lassign $candidate net load x0 y0 x1 y1 blocked
  set points [repeater_points $x0 $y0 $x1 $y1 $::env(MACRO_DETOUR_SPAN) $::macro_boxes]
  if {![llength $points]} continue
  $load disconnect
  set feed $net
  foreach point $points {
    lassign $point x y
    set repeater [odb::dbInst_create $block $detour_master macro_detour_buffer_$index]
    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $block macro_detour_$index]
    [$repeater findITerm Y] connect $feed
    incr index
    incr added
  }
  $load connect $feed
  utl::info FLW 882 [format "%s: %.1f um inside macros on either L from (%.1f, %.1f) to\
    (%.1f, %.1f), %d repeaters round them." [$net getName] $blocked $x0 $y0 $x1 $y1 [llength $points]]
}
global_connect
utl::info FLW 883 "[llength $candidates] two-pin nets across macros, $added repeaters added."
