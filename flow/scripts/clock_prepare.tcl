# ---------------------------------------------------------------------
# clock_prepare.tcl   SRAM clock pins off the tree, clock wire RC
# ---------------------------------------------------------------------

# The stock estimate of 51 ohm/um for clock wires is far above M5, where
# the tree is routed (M4 to M6), and it inflates insertion delay.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------

# The tree builder puts macros on a tree of their own and balances it only
# coarsely against the registers. Every clock pin of a macro that
# HUNG_MACROS names is therefore disconnected here and hung on the
# register tree afterwards: the SRAMs at each level, and at the top the
# hardened partitions too (clock_taps.tcl).
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend clock_nets [[$term getNet] getName]
    }
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $::env(HUNG_MACROS) [$master getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_nets} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}
utl::info FLW 831 "[llength $::macro_clock_pins] macro clock pins taken off the clock\
  source nets until the tree is built."

# ---------------------------------------------------------------------
# Clock gate copies by region
# ---------------------------------------------------------------------

# One clock gate serves each enable, and its registers can span the whole
# partition (up to 171 um, width plus height), where the tree builder
# leaves long leaf nets. The registers of such a gate are halved along the
# longer side until each group spans at most CLOCK_GATE_SPAN, and every
# group but the first gets a copy of the gate at its middle, on the same
# clock, enable and test enable. The copy and its net must not share a
# name, or a SPEF node of the net reads as a pin of the copy.
proc gate_groups {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
         [gate_groups [lrange $sorted $half end] $span]
}

set dbu    [$block getDbUnitsPerMicron]
set copies 0
set gates  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set groups [gate_groups $sinks $::env(CLOCK_GATE_SPAN)]
  if {[llength $groups] < 2} continue
  incr gates

  foreach group [lrange $groups 1 end] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$copies]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set branch [odb::dbNet_create $block gated_clock_copy_$copies]
    [$copy findITerm GCLK] connect $branch
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $branch
    }
    incr copies
  }
}
global_connect
utl::info FLW 832 "$gates clock gates copied $copies times by region."
