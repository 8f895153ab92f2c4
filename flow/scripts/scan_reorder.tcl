# ---------------------------------------------------------------------
# scan_reorder.tcl   the top's chains reordered by clock leaf
# ---------------------------------------------------------------------

# Sourced by clock_taps.tcl once the tree is final and before timing
# repair. The stitch (scan_stitch.tcl) orders each chain by place, before
# there is a tree, so neighbours in a chain hang on different leaves: in
# run 018, 3,796 of the top's 8,165 scan inputs needed hold buffers
# (5,519 of the 10,216), since the derates apply to the whole clock path
# below the point where two leaves part. Each chain keeps its flops and
# its ends; its flops are grouped by the net on their clock pin, the
# groups are ordered by the mean of their places in the stitched order,
# and each group keeps the stitched order inside it, run from the end
# nearer the element before it.
#
# A chain that passes from a clk_axi flop to a clk_core element, or back,
# gets a lockup latch (DLLx1) on the launching flop's clock net at each
# change. In run 018 every hold miss over 20 ps at sign-off was such a
# step (u_axi_regs/axi_rdata[13] into u_sequencer/done_count[29], -77.8 ps
# at SS), which the repair constraints leave out (flow_func.sdc). The
# clk_axi groups of a chain are kept together, between its clk_core
# groups where there are any, so that a chain changes clock at most twice.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# The element a net feeds in a chain, through buffers and lockup latches
# of an earlier reorder: an SI pin of a scan flop, or the D pin of the
# segment's lockup latch. The cells passed are added to ::scan_buffers
# with their output pin.
proc chain_successor {net chain} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $term
      } elseif {[$inst getName] eq "scan_lockup_$chain" && $pin eq "D"} {
        lappend found $term
      } elseif {[string match BUF* $master] || [string match scan_cross_lockup_* [$inst getName]]} {
        set output [$inst findITerm [expr {[string match BUF* $master] ? "Y" : "Q"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          dict set ::scan_buffers [$inst getName] [[$output getMTerm] getName]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 871 "Chain $chain: [llength $found] chain inputs follow [$net getName]."
  }
  lindex $found 0
}

# Cells passed that are left driving nothing go, and so on up.
proc prune_scan_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    dict for {name output} $::scan_buffers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $output] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} { incr loads }
        }
        if {[llength [$net getBTerms]]} { incr loads }
      }
      if {$loads} continue
      foreach term [$inst getITerms] { $term disconnect }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      dict unset ::scan_buffers $name
      incr removed
      set again 1
    }
  }
  return $removed
}

# Instances on clk_axi, by their database names
set axi_flops {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk_axi]] {
  dict set axi_flops [[sta::sta_to_db_inst [$pin instance]] getName] 1
}

set ::scan_buffers {}
set ::scan_latch_index 0
set crossings 0
set before_steps 0
set after_steps 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tail [$block findInst scan_lockup_$chain]
  if {$tail eq "NULL"} { utl::error FLW 872 "No scan_lockup_$chain." }

  # The chain as stitched
  set flops {}
  set net $port_net
  while {1} {
    set term [chain_successor $net $chain]
    set inst [$term getInst]
    if {$inst eq $tail} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { utl::error FLW 873 "[$inst getName] drives no net." }
    if {[llength $flops] > 100000} { utl::error FLW 874 "Chain $chain does not end." }
  }

  # Groups by clock net, in stitched order
  set groups {}
  set index 0
  set last ""
  foreach inst $flops {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock ne $last} { incr before_steps }
    set last $clock
    dict lappend groups $clock [list $index $inst]
    incr index
  }
  set core {}
  set axi {}
  dict for {clock members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] \
                    / double([llength $members])}]
    set entry [list $mean [lmap member $members { lindex $member 1 }]]
    if {[dict exists $axi_flops [[lindex $members 0 1] getName]]} {
      lappend axi $entry
    } else {
      lappend core $entry
    }
  }
  set core [lsort -real -index 0 $core]
  set axi  [lsort -real -index 0 $axi]
  set ordered $core
  if {[llength $axi]} {
    set axi_mean [expr {[tcl::mathop::+ {*}[lmap entry $axi { lindex $entry 0 }]] / double([llength $axi])}]
    set at 0
    while {$at < [llength $core] && [lindex $core $at 0] < $axi_mean} { incr at }
    if {[llength $core] >= 2} { set at [expr {max(1, min($at, [llength $core] - 1))}] }
    set ordered [concat [lrange $core 0 [expr {$at - 1}]] $axi [lrange $core $at end]]
  }
  # Each group runs from its member nearer the element before it.
  set order {}
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found px py
  foreach entry $ordered {
    set members [lindex $entry 1]
    lassign [[lindex $members 0] getLocation] x0 y0
    lassign [[lindex $members end] getLocation] x1 y1
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    lassign [[lindex $members end] getLocation] px py
  }

  # Stitch again, with a lockup latch at each change of clock
  set source $port_net
  set source_clock [[$tail findITerm CLK] getNet]
  set source_axi 0
  set source_inst ""
  foreach inst [concat $order [list $tail]] {
    set input [expr {$inst eq $tail ? "D" : "SI"}]
    set term [$inst findITerm $input]
    $term disconnect
    set is_axi [dict exists $axi_flops [$inst getName]]
    if {$is_axi != $source_axi} {
      while {[$block findInst scan_cross_lockup_$::scan_latch_index] ne "NULL"} {
        incr ::scan_latch_index
      }
      set latch [odb::dbInst_create $block $lockup_master scan_cross_lockup_$::scan_latch_index]
      set anchor [expr {$source_inst eq "" ? $inst : $source_inst}]
      lassign [$anchor getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $source_clock
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block scan_cross_$::scan_latch_index]
      [$latch findITerm Q] connect $source
      incr crossings
    }
    $term connect $source
    if {$inst ne $tail} {
      set source [[$inst findITerm QN] getNet]
      set source_clock [[$inst findITerm CLK] getNet]
      set source_axi $is_axi
      set source_inst $inst
    }
  }
  set last ""
  foreach inst $order {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock ne $last} { incr after_steps }
    set last $clock
  }
  set axi_count 0
  foreach entry $axi { incr axi_count [llength [lindex $entry 1]] }
  utl::info FLW 875 [format "Chain %d: %d flops on %d clock nets, %d of them on clk_axi." $chain \
    [llength $order] [dict size $groups] $axi_count]
}
set removed [prune_scan_buffers]
utl::info FLW 876 "Scan chains reordered by clock net: $before_steps clock-net runs before,\
  $after_steps after; $crossings lockup latches where a chain changes clock; $removed cells\
  left without load removed."
