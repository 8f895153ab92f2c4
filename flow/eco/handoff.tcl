# ---------------------------------------------------------------------
# handoff.tcl   views and timing reports of a level, one corner
# ---------------------------------------------------------------------

set task   $::env(HANDOFF_TASK)
set corner $::env(HANDOFF_CORNER)
set level  $::env(DESIGN_NAME)
set out    $::env(HANDOFF_DIR)
file mkdir $out

# One corner a session. A hardened node below the level takes its view
# of the same corner. Shift timing reads the clock gate library copies
# (flow/scripts/gate_libraries.tcl gives the reason).
set libraries $::env(LIB_FILES)
if {$task eq "timing" && $::env(HANDOFF_MODE) eq "shift"} {
  source flow/scripts/gate_libraries.tcl
  set libraries [gate_libraries $libraries $::env(OBJECTS_DIR)/shift_liberty_$corner]
}
foreach lib $libraries {
  read_liberty [string map [list prec_node_slow.lib prec_node_$corner.lib] $lib]
}
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# Parasitics come before the constraints, because the port budgets count
# from the registers' mean clock arrival.
# The project's SDC with every sourced SDC written in, so that lines can
# be taken out of the whole
proc flatten {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend lines [flatten [file join [file dirname $file] $name]]
    } elseif {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> name]} {
      lappend lines [flatten $name]
    } else {
      lappend lines $line
    }
  }
  join $lines \n
}

# The abstract's obstructions cover the bounding box. On the L they are
# cut back to the two legs, so that the notch stays free for the link
# controller. The notch is the northeast quarter that no row reaches.
proc notch_obstructions {lef} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} return
  }
  set notch_x [expr {$notch_x / double($dbu)}]
  set notch_y [expr {$notch_y / double($dbu)}]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {!$inside || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        || $x2 <= $notch_x || $y2 <= $notch_y} {
      lappend result $line
      continue
    }
    if {$x1 < $notch_x} {
      lappend result "${indent}RECT  $x1 $y1 [format %.3f $notch_x] $y2 ;"
    }
    if {$y1 < $notch_y} {
      lappend result "${indent}RECT  [format %.3f [expr {max($x1, $notch_x)}]] $y1 $x2 [format %.3f $notch_y] ;"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
}

switch $task {
  view {
    # write_timing_model counts an input's driving cell into every arc,
    # which would hide hold at the level above. It counts an output's
    # set_load into every arc too, where the constraints are read after
    # the parasitics as here: the node's 10 fF stand-in for the top's
    # load then stood on top of the top's own load, and the node's views
    # read chain_out_data[5] 28.5 ps later at the smallest load than the
    # views that the top was built on (flow/scripts/write_views.tcl,
    # which reads the constraints first). Without either line, the
    # node's base view from here equals that one (run 024).
    set text [flatten $::env(HANDOFF_SDC)]
    regsub -all -line {^[ \t]*set_driving_cell.*$} $text "" text
    regsub -all -line {^[ \t]*set_load.*$} $text "" text
    set constraints $out/${level}_${corner}_view.sdc
    set channel [open $constraints w]
    puts $channel $text
    close $channel
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    if {$::env(HANDOFF_LEF)} {
      write_abstract_lef -bloat_occupied_layers $out/$level.lef
      notch_obstructions $out/$level.lef
    }
    source scripts/view_derate/derate_checks.tcl
    write_derated_model ${level}_$corner $out/${level}_$corner.lib $::env(REPORTS_DIR)
  }
  timing {
    set mode $::env(HANDOFF_MODE)
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    if {$corner eq "slow"} {
      write_sdc -no_timestamp $out/${level}_$mode.sdc
    }
    set report $out/timing/${mode}_$corner
    file mkdir [file dirname $report]
    foreach {check delay} {setup max hold min} {
      set channel [open ${report}_$check.rpt w]
      puts $channel "$level, mode $mode, corner $corner, $check, times in ps"
      close $channel
      report_worst_slack -$delay -digits 1 >> ${report}_$check.rpt
      report_tns -$delay -digits 1 >> ${report}_$check.rpt
      report_checks -path_delay $delay -group_path_count 20 -format end >> ${report}_$check.rpt
      report_checks -path_delay $delay -group_path_count 5 -digits 1 -fields {slew cap fanout} \
        >> ${report}_$check.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt
  }
}
