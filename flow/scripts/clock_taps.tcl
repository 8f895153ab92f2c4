# ---------------------------------------------------------------------
# clock_taps.tcl   the top's clock taps, then clock_repair.tcl
# ---------------------------------------------------------------------

# The top's post-tree hook. It moves the divider's clock gate and each
# partition's clock pin to the tree pin that balances them, releases the
# cells fixed ahead of global placement, and then runs the common repair
# script, which hangs the SRAMs on the register tree and repairs timing.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc distance {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Place of an instance pin in microns
proc place_of {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# ---------------------------------------------------------------------
# Divided clock and partition taps
# ---------------------------------------------------------------------

# Mean slow arrival at the register clock pins of a clock, clock gates
# and macros left out
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set instance [$pin instance]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
    if {[string match ICG* [get_property $instance ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Move a clock pin to the free-running tree pin within reach whose arrival
# is nearest the target, each micron counting SRAM_CLOCK_WIRE ps. Delay
# buffers that the tree builder put ahead of the pin go first.
proc retap {pin_name target reach} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] instance_name
  set instance_name [join [lrange [split $pin_name /] 0 end-1] /]
  set clock_pin [[$block findInst $instance_name] findITerm [lindex [split $pin_name /] end]]

  # A pin that clock_prepare.tcl took off the tree has no net: it is
  # connected to its tap here, and clock_repair.tcl leaves it alone.
  set removed 0
  set hung    [expr {[$clock_pin getNet] eq "NULL"}]
  while {!$hung} {
    set net    [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *delaybuf* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    set feed   [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    if {[$net getITermCount] > 1} break
    foreach term [$buffer getITerms] { $term disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_pin connect $feed
    incr removed
  }
  if {!$hung && [$clock_pin getNet] eq "NULL"} { $clock_pin connect $net }
  estimate_parasitics -placement

  if {$hung} {
    set before "no tree"
    set keep {}
    foreach entry $::macro_clock_pins {
      if {"[lindex $entry 0]/[lindex $entry 1]" ne $pin_name} { lappend keep $entry }
    }
    set ::macro_clock_pins $keep
  } else {
    set before [format %.1f [get_property [get_pins $pin_name] arrival_max_rise]]
  }
  lassign [place_of [get_pins $pin_name]] gx gy
  set best {}
  set pending [list [[[$block findBTerm clk] getNet] getName]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending name]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      lassign [place_of $pin] x y
      set away [distance $x $y $gx $gy]
      if {$away <= $reach} {
        set error [expr {abs([get_property $pin arrival_max_rise] - $target) + $::env(SRAM_CLOCK_WIRE) * $away}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $name [get_property $pin arrival_max_rise] $away]
        }
      }
      if {[get_property $pin direction] ne "input"} continue
      set cell [$pin instance]
      if {![string match BUF* [get_property $cell ref_name]]} continue
      set output [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "direction==output"]]
      if {[$output getNet] ne "NULL"} { lappend pending [[$output getNet] getName] }
    }
  }
  if {$best eq ""} {
    utl::error FLW 845 "No free-running tree pin lies within $reach um of $pin_name."
  }
  lassign $best error tap_name tap_arrival away
  if {!$hung} { $clock_pin disconnect }
  $clock_pin connect [$block findNet $tap_name]
  estimate_parasitics -placement
  utl::info FLW 846 [format "%s: %d delay buffers removed, moved from %s ps to %s (%.1f ps,\
    %.1f um away), aiming at %.1f ps." $pin_name $removed $before $tap_name $tap_arrival $away $target]
}

# The tree builder pads the divider's clock gate with a chain of delay
# buffers, and clk_axi then reached its registers 570 ps after the core
# registers' mean (1,345 against 772 ps): hold misses of 620 ps on
# clk_core to clk_axi paths and setup misses of 430 ps back. The gate is
# moved so that the clk_axi registers' mean meets the clk_core mean.
if {[info exists ::env(DIVIDER_GATE)]} {
  estimate_parasitics -placement
  set gate_pin "$::env(DIVIDER_GATE)/CLK"
  set shift [expr {[mean_arrival clk_axi] - [mean_arrival clk_core]}]
  retap $gate_pin [expr {[get_property [get_pins $gate_pin] arrival_max_rise] - $shift}] $::env(DIVIDER_REACH)
  utl::info FLW 847 [format "clk_axi mean %.1f ps, clk_core mean %.1f ps." \
    [mean_arrival clk_axi] [mean_arrival clk_core]]
}

# The tree builder clocked the nodes 370 ps before the top's registers,
# against a node insertion delay of 128 to 238 ps, and top to node paths
# missed setup by up to 290 ps. Each node clock pin moves to the tree pin
# that lands the middle of its insertion delay on the core registers' mean.
if {[info exists ::env(PARTITION_LIB)]} {
  set source [open $::env(PARTITION_LIB)]
  set text [read $source]
  close $source
  set latencies {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 848 "No $kind in $::env(PARTITION_LIB)."
    }
    lappend latencies $value
  }
  set insertion [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
  set core_mean [mean_arrival clk_core]
  foreach instance [$block getInsts] {
    if {![string match $::env(PARTITION_MASTER) [[$instance getMaster] getName]]} continue
    retap "[$instance getName]/clk" [expr {$core_mean - $insertion}] $::env(PARTITION_REACH)
  }
}


# Cells fixed ahead of global placement (the reset synchronizer and the
# symbol slice's handshake registers) are released, so that repair may
# resize them and the legalizer keeps them near their place.
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "FIRM" && ![[$instance getMaster] isBlock]} {
    $instance setPlacementStatus PLACED
  }
}

source flow/scripts/clock_repair.tcl
