# ---------------------------------------------------------------------
# eco_fix.tcl   setup and hold repair after the ECO route
# ---------------------------------------------------------------------

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set level   $::env(DESIGN_NAME)
set corners $::env(ECO_CORNERS)
set margin  $::env(ECO_HOLD_MARGIN)
set start   [clock seconds]
file mkdir $results $reports

# Fill, taps and macros carry no logic of the level.
proc physical {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}}
}

proc nets_of {instances} {
  set nets {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Sign-off's via resistances, so that an own extraction reads as its own
proc extract {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut ne "NULL"} { $cut setResistance $ohms }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc report_state {stage} {
  puts "== $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner $::corners {
    puts [format "%-8s setup %7.2f   hold %7.2f" $corner [worst_slack -max -scene $corner] \
      [worst_slack -min -scene $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators > $::reports/${stage}_electrical.rpt
  foreach corner $::corners {
    report_checks -scenes $corner -path_delay min -group_path_count 50 -format end \
      > $::reports/${stage}_hold_$corner.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 50 -format end \
      > $::reports/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -digits 1 > $::reports/${stage}_hold_${corner}_path.rpt
    report_checks -scenes $corner -path_delay max -digits 1 > $::reports/${stage}_setup_${corner}_path.rpt
  }
}

# ---------------------------------------------------------------------
# Libraries, database and constraints
# ---------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_FIX_ODB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/eco/wire_type.tcl

# Clock wires as read, for the check after the route
set clock_record [clock_wire_record $block]

# The stage's route is timed on the extraction that the stage wrote after
# its database. Extracting here would come before the route, and
# extract_parasitics re-encodes the wires that it reads (2,050,251 wire
# entries became 369,483 on this node), which the detailed router then
# reads as about 550,000 violations. Parasitics come before the
# constraints, because the port budgets count from the registers' mean
# clock arrival.
set spef $::env(ECO_FIX_SPEF)
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_FIX_ODB)]} {
  error "$spef is missing or older than $::env(ECO_FIX_ODB)"
}
foreach corner $corners { read_spef -corner $corner $spef }

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_state routed

# ---------------------------------------------------------------------
# Frozen objects and the stage's record
# ---------------------------------------------------------------------

# Clock nets and the cells that drive them are kept from every repair.
# Clock gates are left free of the mark, because a dont-touch gate stops
# the buffering of its enable net (RSZ-3006 on run 012's node), and the
# clock nets' own mark keeps their drive.
set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]
        && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "frozen: $clock_nets clock nets, $clock_cells clock-tree drivers"

set before {}
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}
set before_count [dict size $before]

# Output ports keep the drive that the level above was built on
# (port_drive.tcl gives the reason).
source flow/eco/port_drive.tcl
set port_record [port_drivers $block]

# Fill cells by master and place
set filler_at {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  dict set filler_at [list [[$inst getMaster] getName] $x $y] [$inst getName]
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------

# Where ECO_SESSIONS lists them, each mode and corner reads its hold on
# the stage's input in a session of its own (hold_sessions.tcl).
set hold_aim [expr {$margin + $::env(ECO_FIX_HOLD)}]
set sessions [info exists ::env(ECO_SESSIONS)]
if {$sessions} {
  source flow/eco/hold_sessions.tcl
  set spef_of {}
  foreach {corner name} $::env(ECO_SPEF_NAMES) { dict set spef_of $corner $spef }
  set ::env(ECO_NEEDS_AIM) $hold_aim
  set input_tables [session_tables $::env(ECO_FIX_ODB) $spef_of routed]
  set input_setup [session_worst $input_tables setup]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Registers, latches and clock gates keep their masters. A resized one
# would move its clock pin under clock wires that stay as they are, and a
# dont-touch mark would stop the buffering of its data pins instead. The
# tree's dummy loads drive nothing and are left out.
set families {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set drives 0
    foreach pin [$inst getITerms] { if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set drives 1 } }
    if {$drives && [regexp {^(.+?)x\d} [[$inst getMaster] getName] match family]} {
      dict set families ${family}x* 1
    }
  }
}
set_dont_use [dict keys $families]
puts "masters kept on clock sinks: [dict keys $families]"

# Transition and setup. ECO_FIX_SETUP_REPAIR = 0 leaves setup repair out
# (the level's configuration gives the reason).
repair_design -slew_margin $::env(ECO_FIX_SLEW_MARGIN) -verbose
if {![info exists ::env(ECO_FIX_SETUP_REPAIR)] || $::env(ECO_FIX_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_FIX_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
} else {
  puts "setup repair left out (ECO_FIX_SETUP_REPAIR = 0)"
}

# Hold, stopping where setup would fail; with ECO_SESSIONS the sessions'
# needs are mended by hand instead, read as the transition repair left
# the database (eco.tcl gives the reason).
if {$sessions} {
  set repaired_odb $::env(OBJECTS_DIR)/eco_fix_sessions_repaired.odb
  write_db $repaired_odb
  set repaired_tables [session_tables $repaired_odb $spef_of repaired]
  file delete $repaired_odb
  mend_hold $repaired_tables eco_fix_hold
} else {
  repair_timing -hold -hold_margin $hold_aim -setup_margin 0 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
}

# repair_timing -hold leaves a few endpoints in each round (RSZ-0064).
# Each gets a buffer of its own on its load pin.
set leftovers 0
set mended {}
set leftover_paths {}
if {!$sessions} {
  set leftover_paths [find_timing_paths -path_delay min -group_path_count 500 -slack_max [expr {$hold_aim - 0.1}]]
}
foreach path $leftover_paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[dict exists $mended $name] || [get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  dict set mended $name 1
  incr leftovers
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net $net -load_pins $pin \
    -buffer_name eco_fix_hold_$leftovers -net_name eco_fix_hold_net_$leftovers
}
puts "hold endpoints mended by hand: $leftovers"
set port_resized [keep_port_drive $block $port_record]
puts "port drivers resized to their recorded drive: [llength $port_resized] $port_resized"
report_state repaired

# ---------------------------------------------------------------------
# Changed instances
# ---------------------------------------------------------------------

proc sequential {inst} {
  expr {[llength [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]] > 0}
}

# A master that differs only in its Vt suffix is a Vt swap.
proc vt_family {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }

proc count_changes {} {
  set counts [dict create added 0 resized 0 vt_swapped 0 moved 0 removed 0 registers_added 0]
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set seen $name 1
    if {![dict exists $::before $name]} {
      dict incr counts added
      if {[sequential $inst]} { dict incr counts registers_added }
      continue
    }
    lassign [dict get $::before $name] old_master x y
    if {$old_master ne $master} {
      dict incr counts [expr {[vt_family $old_master] eq [vt_family $master] ? "vt_swapped" : "resized"}]
    } elseif {[list $x $y] ne [$inst getLocation]} {
      dict incr counts moved
    }
  }
  dict for {name record} $::before { if {![dict exists $seen $name]} { dict incr counts removed } }
  return $counts
}

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changes [count_changes]
puts "changes: $changes"
set changed 0
foreach kind {added resized vt_swapped moved} { incr changed [dict get $changes $kind] }
set share [expr {100.0 * $changed / $before_count}]

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

# Only the nets on new, resized, swapped or moved cells lose their wires
# and are routed again. A clock net among them would keep its wires, so
# it is counted as a failure instead.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical $inst]} continue
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master x y
    if {$old_master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
  }
  lappend touched $inst
}
set rerouted {}
set clock_touched 0
foreach net [nets_of $touched] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_touched
    continue
  }
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets to reroute: [llength $rerouted]"

# New cells' supply pins are joined before the router reads them
global_connect
global_route -end_incremental

# A detailed route on a routed block can stop with DRT-1231 on a pin that
# the change did not touch. That pin's net loses its wires too, unless it
# is a clock net, and the route runs again. The pins are kept in the
# reports, so that a later run of the stage clears them before its first
# route.
proc clear_pins {file} {
  set found 0
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} { set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $name]] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr found
  }
  return $found
}
set access_record $reports/route_access.log
file delete $reports/route_drc.rpt

if {[llength $rerouted]} {
  puts "pins cleared from earlier runs: [clear_pins $access_record]"
  # Clock wires go to the router as FIXED (wire_type.tcl) and come back
  # ROUTED.
  puts "clock wires fixed for the route: [set_clock_wire_type $block FIXED]"
  set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
    -droute_end_iter 64 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/route_$attempt.log
    if {![catch { tee -file $route_log [list detailed_route {*}$route_args] } message]} break
    puts "detailed route attempt $attempt: $message"
    if {$attempt == 3 || ![string match *1231* $message]} { error $message }
    exec grep {does not have access point} $route_log >> $access_record
    if {![clear_pins $route_log]} { error "no pin named in $route_log" }
  }
  puts "clock wires routed again: [set_clock_wire_type $block ROUTED]"
}
# Any clock wire that differs from the stage's input fails the stage.
set clock_wires_moved [clock_wires_changed $block $clock_record ROUTED]
puts "clock wires that differ from the input: [llength $clock_wires_moved] [lrange $clock_wires_moved 0 9]"

# Fill goes in after routing. Fill cells that land exactly where one
# stood take its name back, so that only the displaced ones count as
# changed.
filler_placement -prefix ECO_FIX_FILL_ $::env(FILL_CELLS)
set restored 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] || ![string match ECO_FIX_FILL_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $filler_at [list [[$inst getMaster] getName] $x $y]]} continue
  $inst rename [dict get $filler_at [list [[$inst getMaster] getName] $x $y]]
  incr restored
}
puts "fill cells kept: $restored of [dict size $filler_at]"

global_connect
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
check_antennas -report_file $reports/antennas.rpt

# ---------------------------------------------------------------------
# Revision
# ---------------------------------------------------------------------

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

set table [open $reports/changed_instances.tsv w]
puts $table [join {level before_instances added resized vt_swapped moved removed registers_added changed changed_pct rerouted_nets route_violations} \t]
puts $table [join [list $level $before_count {*}[dict values $changes] \
  $changed [format %.2f $share] [llength $rerouted] $violations] \t]
close $table

# Timing of the revision on its own extraction, which comes after the
# database is written, because it re-encodes the wires
extract $results/eco.spef
foreach corner $corners { read_spef -corner $corner $results/eco.spef }
report_state final

set setup [worst_slack -max]
set hold  [worst_slack -min]
# With ECO_SESSIONS each mode and corner is read on the revision in a
# session of its own, and the worst of them counts. Where the input
# missed setup already, the revision fails only if it is worse.
set setup_floor 0.0
if {$sessions} {
  set ::env(ECO_NEEDS_AIM) $margin
  set final_tables [session_tables $results/6_1_fill.odb [dict map {corner file} $spef_of {set file $results/eco.spef}] final]
  set setup [session_worst $final_tables setup]
  set hold  [session_worst $final_tables hold]
  set setup_floor [expr {min(0.0, $input_setup)}]
}
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] match memory
close $status
puts [format "run time %d min, peak memory %.1f GB" [expr {([clock seconds] - $start) / 60}] \
  [expr {$memory / 1048576.0}]]

# The step fails where the revision breaks its own rules. Its database
# then goes to the reports, so that make does not finish it next time.
set failures {}
if {[dict get $changes registers_added]} { lappend failures "[dict get $changes registers_added] registers added" }
if {[dict get $changes removed]} { lappend failures "[dict get $changes removed] cells removed" }
if {$clock_touched} { lappend failures "$clock_touched clock nets on changed cells" }
if {[llength $clock_wires_moved]} { lappend failures "[llength $clock_wires_moved] clock wires changed" }
if {$violations} { lappend failures "$violations routing violations" }
set weaker [weaker_ports $block $port_record]
if {[llength $weaker]} { lappend failures "[llength $weaker] output ports driven weaker than recorded: [lrange $weaker 0 4]" }
if {$setup < $setup_floor} { lappend failures [format "setup %.2f ps" $setup] }
if {$hold < $margin} { lappend failures [format "hold %.2f ps, under the %s ps margin" $hold $margin] }
if {[llength $failures]} {
  file rename -force $results/6_1_fill.odb $reports/6_1_fill.odb
  file rename -force $results/6_1_fill.sdc $reports/6_1_fill.sdc
  error "ECO fix of $level: [join $failures {, }]"
}
