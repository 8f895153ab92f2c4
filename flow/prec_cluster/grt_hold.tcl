# ---------------------------------------------------------------------
# grt_hold.tcl   hold buffers on global-route parasitics, both modes
# ---------------------------------------------------------------------

# Sourced by grt_repair.tcl. Two procedures:
#  strip_spare_hold   takes hold buffers off paths that miss setup where
#                     the routed clock no longer needs them
#  mend_shift_hold    gives the endpoints that miss hold in scan shift
#                     buffers of their own on their load pins

# Worst slack through a pin at one scene, of one kind (min or max)
proc slack_through {pin scene kind} {
  set paths [find_timing_paths -path_delay $kind -through $pin -scenes $scene]
  if {![llength $paths]} { return 1e9 }
  get_property [lindex $paths 0] slack
}

# Delay from a buffer's input to its output on the scene's min path
proc buffer_delay {inst scene} {
  set output [get_pins -of_objects $inst -filter "direction==output"]
  set paths [find_timing_paths -path_delay min -through $output -scenes $scene]
  if {![llength $paths]} { return 0.0 }
  set arrivals {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_full_name [$pin instance]] eq [get_full_name $inst]} {
      lappend arrivals [get_property $point arrival]
    }
  }
  if {[llength $arrivals] < 2} { return 0.0 }
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# A buffer out of its net: its loads go over to its input net. remove_buffers
# refuses the hold buffers on input ports (RSZ-0097), so it is done in
# the database. A buffer that drives a port stays.
proc take_out_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return 0 }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} { return 0 }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  lappend ::emptied_nets [$output getName]
  return 1
}

# The nets that take_out_buffer emptied go once the parasitics are
# estimated again: destroyed while the estimate still listed them, they
# stopped the next repair with EST-0104.
proc drop_emptied_nets {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $::emptied_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr dropped
  }
  set ::emptied_nets {}
  return $dropped
}
set ::emptied_nets {}

# ---------------------------------------------------------------------
# Spare hold buffers on setup-failing paths
# ---------------------------------------------------------------------

# The repair after the tree reads clock arrivals from placement
# estimates. On run 019's global route the symbol port slice's registers
# read 44 ps after the clock mean at fast and its reference register 19
# ps before, and sym_data[142] reached it through seven hold buffers
# (about 290 ps at SS) with 69 ps of hold slack to spare at fast, while
# its setup failed by 95 ps at sign-off. A hold buffer (named hold*) on
# the worst path of an endpoint that misses setup is removed where, at
# each scene, the hold slack through it less its own delay there stays
# at or above aim ps; the hold repair that follows puts back what the
# removal costs elsewhere.
proc strip_spare_hold {aim} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {![string match hold* $name] || ![string match BUF* [get_property $inst ref_name]]} continue
      dict set candidates $name 1
    }
  }
  set removed 0
  set kept 0
  foreach name [dict keys $candidates] {
    set inst [get_cells $name]
    set output [get_pins -of_objects $inst -filter "direction==output"]
    if {[slack_through $output slow max] >= 0} continue
    set spare 1
    foreach scene {slow fast} {
      set left [expr {[slack_through $output $scene min] - [buffer_delay $inst $scene]}]
      if {$left < $aim} { set spare 0; break }
    }
    if {!$spare} { incr kept; continue }
    if {[take_out_buffer $name]} { incr removed } else { incr kept }
  }
  utl::info FLW 893 "[dict size $candidates] hold buffers on setup-failing paths: $removed\
    removed, $kept kept for hold."
  return $removed
}

# ---------------------------------------------------------------------
# Hold in scan shift
# ---------------------------------------------------------------------

# The flow repairs hold on the func constraints only. Shift times every
# flop on one clock, with the port budgets counted from that clock's mean:
# the reset pins, whose hold is false in func, and the AXI inputs, whose
# reference register in func shares the divider's branch and gains its
# reconvergence credit, missed hold in shift by up to 66 ps at SS in run
# 019. One session holds one mode here (a second mode in the same session
# crashed the timer), so a child session reads the database with the
# shift constraints and lists what each endpoint short of its aim needs
# at each scene (shift_hold.tcl). Paths from SHIFT_HOLD_PORTS aim higher,
# SHIFT_HOLD_PORT_EXTRA ps above the margin: on run 019's routes
# sign-off read rst_axi_n into its synchronizer at -66.3 ps at SS, where
# the flow's shift constraints on the global route read -15.5 ps, since
# sign-off's reference register sat 15 ps before the mean and the routed
# tree put the synchronizer's leaf later. Each endpoint gets a chain of
# hold buffers on its load pin, as many as the larger need of the two
# scenes calls for at each buffer's least delay there, where its func
# setup slack at slow leaves room for them at their greatest delay. Up to
# run 021 the child session left the registers behind clock gates
# untimed (gate_libraries, sourced below), and the AXI inputs and the AXI reset
# synchronizer took their needs from func and from sign-off's figures
# instead; those stand-ins are gone.
# The child session reads copies of the libraries with clock gates, the
# conditions taken off the gates' GCLK groups: with SE at 1 in shift, no
# rising edge passed a gate, and the child session left every register
# behind one untimed, the AXI registers and the AXI reset synchronizer
# among them (the same blind spot read in flat timing, 41,912 endpoints
# on run 021). flow/scripts/gate_libraries.tcl holds the procedure and
# its reason.
source flow/scripts/gate_libraries.tcl

proc shift_hold_needs {tag aim port_aim} {
  set odb $::env(RESULTS_DIR)/5_1_grt_shift.odb
  set table $::env(REPORTS_DIR)/shift_hold_$tag.tsv
  write_db $odb
  set ::env(SHIFT_HOLD_ODB) $odb
  set ::env(SHIFT_HOLD_TABLE) $table
  set ::env(SHIFT_HOLD_AIM) $aim
  set ::env(SHIFT_HOLD_PORT_AIM) $port_aim
  set kept {}
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    dict set kept $key $::env($key)
    set ::env($key) [gate_libraries $::env($key) $::env(OBJECTS_DIR)/shift_liberty]
  }
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  set failed [catch {exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    flow/prec_cluster/shift_hold.tcl > $::env(LOG_DIR)/5_1_shift_hold_$tag.log 2>@1} message]
  dict for {key value} $kept { set ::env($key) $value }
  if {$failed} { error $message }
  file delete $odb
  set needs {}
  set channel [open $table]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] scene pin need
    dict set needs $pin $scene $need
  }
  close $channel
  return $needs
}

proc mend_shift_hold {aim port_aim cell least_slow least_fast most_slow setup_margin} {
  set needs [shift_hold_needs before $aim $port_aim]
  set mended 0
  set buffers 0
  set short {}
  dict for {name scenes} $needs {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set count 0
    foreach {scene least} [list slow $least_slow fast $least_fast] {
      if {![dict exists $scenes $scene]} continue
      set count [expr {max($count, int(ceil([dict get $scenes $scene] / $least)))}]
    }
    if {$count < 1} continue
    set room [expr {int(floor(([slack_through $pin slow max] - $setup_margin) / $most_slow))}]
    if {$room < $count} {
      lappend short [format "%s (%d of %d)" $name [expr {max($room, 0)}] $count]
      set count $room
    }
    # Each buffer is placed a little further from the pin than the last:
    # at one place, the second of a chain stopped the resizer (SIGFPE).
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set k 0} {$k < $count} {incr k} {
      set net [get_nets -of_objects $pin]
      set x [expr {$px / double($dbu) - 0.5 * ($k + 1)}]
      set y [expr {$py / double($dbu)}]
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location [list $x $y] \
        -buffer_name shift_hold_${mended}_$k -net_name shift_hold_net_${mended}_$k
      incr buffers
    }
    if {$count > 0} { incr mended }
  }
  utl::info FLW 894 "[dict size $needs] endpoints short of their hold aim in shift; $mended\
    mended with $buffers buffers."
  foreach entry $short {
    utl::warn FLW 895 "Func setup leaves room for fewer shift hold buffers than needed: $entry."
  }
  return $buffers
}
