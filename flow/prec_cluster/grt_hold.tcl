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
# setup slack at slow leaves room for them at their greatest delay.
proc shift_hold_needs {tag aim port_aim} {
  set odb $::env(RESULTS_DIR)/5_1_grt_shift.odb
  set table $::env(REPORTS_DIR)/shift_hold_$tag.tsv
  write_db $odb
  set ::env(SHIFT_HOLD_ODB) $odb
  set ::env(SHIFT_HOLD_TABLE) $table
  set ::env(SHIFT_HOLD_AIM) $aim
  set ::env(SHIFT_HOLD_PORT_AIM) $port_aim
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    flow/prec_cluster/shift_hold.tcl > $::env(LOG_DIR)/5_1_shift_hold_$tag.log 2>@1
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

# The AXI registers are clocked through the divider's gate, which shift
# holds open; OpenSTA passes no edge through an ICG whose enable is held
# at 1, so the child session leaves them untimed. Their inputs are read
# in func instead, where the reference register shares the divider's
# branch: sign-off's func hold slack on axi_wdata[1] (+41.2 ps at SS in
# run 019) exceeded its shift slack (-34.4 ps) by that branch's
# reconvergence credit (76.5 ps). Paths from SHIFT_FUNC_PORTS therefore
# aim SHIFT_FUNC_PORT_EXTRA ps above the margin in func.
proc func_port_needs {ports aim} {
  set needs {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -from $ports \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $aim] {
      set name [get_full_name [get_property $path endpoint]]
      dict set needs $name $scene [expr {$aim - [get_property $path slack]}]
    }
  }
  return $needs
}

# Pins that neither of the flow's views times for hold in shift: the AXI
# reset synchronizer's first stage is clocked through the divider's gate,
# which the shift view leaves untimed, and its D pin has no hold check in
# func, where the reset pins are false for hold. Sign-off times it in
# shift (rst_axi_n into u_axi_reset_sync/stage1_q at -23.5 ps SS and
# -8.1 ps FF on run 020, with no buffer of the mend on it). Each entry of
# SHIFT_HOLD_FIXED is a pin and what sign-off found it short by at slow
# and at fast, in ps; it needs that plus the margin.
proc fixed_needs {entries aim} {
  set needs {}
  foreach {name slow fast} $entries {
    if {[get_pins -quiet $name] eq ""} {
      utl::error FLW 899 "SHIFT_HOLD_FIXED names $name, which is not a pin of the design."
    }
    dict set needs $name slow [expr {$slow + $aim}]
    dict set needs $name fast [expr {$fast + $aim}]
  }
  return $needs
}

proc merge_needs {first second} {
  dict for {name scenes} $second {
    dict for {scene need} $scenes {
      if {![dict exists $first $name $scene] || [dict get $first $name $scene] < $need} {
        dict set first $name $scene $need
      }
    }
  }
  return $first
}

proc mend_shift_hold {aim port_aim func_ports func_aim fixed cell least_slow least_fast most_slow setup_margin} {
  set needs [shift_hold_needs before $aim $port_aim]
  set func_needs [func_port_needs $func_ports $func_aim]
  utl::info FLW 898 "[dict size $func_needs] endpoints from [llength $func_ports] func ports\
    short of $func_aim ps of hold in func."
  set needs [merge_needs $needs $func_needs]
  set fixed_needs [fixed_needs $fixed $port_aim]
  utl::info FLW 900 "[dict size $fixed_needs] pins that neither view times take fixed needs."
  set needs [merge_needs $needs $fixed_needs]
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
