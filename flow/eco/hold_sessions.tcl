# ---------------------------------------------------------------------
# hold_sessions.tcl   hold of each mode and corner in sessions of its own
# ---------------------------------------------------------------------

# Sourced by eco.tcl and eco_fix.tcl where ECO_SESSIONS lists the sessions
# as mode:corner. A probe of the top's ECO on run 021's layout, with the
# slow and fast corners loaded in one session, timed the capture path of
# the generated clock clk_axi to the divider's gate with its slow arrival
# (565.9 ps) at fast, where a session with the fast corner alone read
# 361.9 ps, and read clk_axi's hold at fast at -123.5 ps against +10.0 ps
# (run record 022); the cause inside the timer was not read. The stage's
# own session therefore holds the slow corner alone, in func, and each
# listed mode and corner is timed in a child session of its own
# (hold_needs.tcl) on a written database and that corner's parasitics.

# Each child's table as a dict kind -> name -> ps. The children run side
# by side, two threads each; one that fails, or writes no table, stops
# the stage.
proc session_tables {odb spef_of tag} {
  set folder $::env(OBJECTS_DIR)/eco_sessions
  file mkdir $folder
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  set script $folder/$tag.sh
  set channel [open $script w]
  puts $channel "status=0"
  foreach session $::env(ECO_SESSIONS) {
    lassign [split $session :] mode corner
    set table $folder/${tag}_${mode}_$corner.tsv
    file delete $table
    set sdc [expr {$mode eq "func" ? $::env(ECO_SDC) : $::env(ECO_SHIFT_SDC)}]
    puts $channel "ECO_NEEDS_MODE=$mode ECO_NEEDS_CORNER=$corner ECO_NEEDS_ODB=$odb\
      ECO_NEEDS_SPEF=[dict get $spef_of $corner] ECO_NEEDS_SDC=$sdc ECO_NEEDS_TABLE=$table\
      ECO_NEEDS_AIM=$::env(ECO_NEEDS_AIM) ECO_NEEDS_RANGE=$::env(ECO_NEEDS_RANGE)\
      ECO_NEEDS_LIBERTY=$folder/liberty_${mode}_$corner\
      $openroad -exit -no_init -no_splash -threads 2 flow/eco/hold_needs.tcl\
      > $::env(LOG_DIR)/6_eco_${tag}_${mode}_$corner.log 2>&1 &"
    puts $channel "pids=\"\$pids \$!\""
  }
  puts $channel "for pid in \$pids; do wait \$pid || status=1; done"
  puts $channel "exit \$status"
  close $channel
  set failed [catch {exec bash $script} message]
  set tables {}
  foreach session $::env(ECO_SESSIONS) {
    lassign [split $session :] mode corner
    set table $folder/${tag}_${mode}_$corner.tsv
    if {$failed || ![file exists $table]} {
      error "hold session $mode at $corner ($tag) failed, see $::env(LOG_DIR)/6_eco_${tag}_${mode}_$corner.log"
    }
    set channel [open $table]
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] kind name ps
      dict set rows $kind $name $ps
    }
    close $channel
    dict set tables $session $rows
    puts [format "%-16s setup %8.2f ps   hold %8.2f ps   %d under the hold aim" $session \
      [dict get $rows worst setup] [dict get $rows worst hold] \
      [expr {[dict exists $rows hold] ? [dict size [dict get $rows hold]] : 0}]]
  }
  return $tables
}

# Worst setup and hold over the sessions
proc session_worst {tables kind} {
  set worst 1e9
  dict for {session rows} $tables { set worst [expr {min($worst, [dict get $rows worst $kind])}] }
  return $worst
}

# Each endpoint short of its aim in any session gets a chain of hold
# buffers on its load pin, as many as the largest need calls for at the
# buffer's least delay at that session's corner (ECO_HOLD_DELAYS: corner
# and ps, then 'most' and the greatest delay at slow), where the setup
# slack left at slow, in the sessions' tables and in the stage's own
# session, gives room for them at their greatest delay past
# ECO_HOLD_SETUP_ROOM ps. An endpoint that is not a cell's input pin, or
# sits on a clock net, is listed and left.
proc mend_hold {tables prefix} {
  set delays $::env(ECO_HOLD_DELAYS)
  set most   [dict get $delays most]
  set counts {}
  set room_of {}
  dict for {session rows} $tables {
    lassign [split $session :] mode corner
    if {[dict exists $rows hold]} {
      dict for {name need} [dict get $rows hold] {
        set count [expr {int(ceil($need / [dict get $delays $corner]))}]
        if {![dict exists $counts $name] || [dict get $counts $name] < $count} { dict set counts $name $count }
      }
    }
    if {$corner eq "slow" && [dict exists $rows setup]} {
      dict for {name slack} [dict get $rows setup] {
        if {![dict exists $room_of $name] || [dict get $room_of $name] > $slack} { dict set room_of $name $slack }
      }
    }
  }
  set mended 0
  set buffers 0
  set short {}
  set left {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name count} $counts {
    if {$count < 1} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} { lappend left $name; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { lappend left $name; continue }
    set slack [expr {[dict exists $room_of $name] ? [dict get $room_of $name] : $::env(ECO_NEEDS_RANGE)}]
    set paths [find_timing_paths -path_delay max -to $pin]
    if {[llength $paths]} { set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}] }
    set room [expr {int(floor(($slack - $::env(ECO_HOLD_SETUP_ROOM)) / $most))}]
    if {$room < $count} {
      lappend short [format "%s (%d of %d, setup %.1f ps)" $name [expr {max($room, 0)}] $count $slack]
      set count $room
    }
    # Each buffer stands a little further from the pin than the last.
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    for {set k 0} {$k < $count} {incr k} {
      set net [get_nets -of_objects $pin]
      set x [expr {$px / double($dbu) - 0.5 * ($k + 1)}]
      set y [expr {$py / double($dbu)}]
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net $net -load_pins $pin -location [list $x $y] \
        -buffer_name ${prefix}_${mended}_$k -net_name ${prefix}_net_${mended}_$k
      incr buffers
    }
    if {$count > 0} { incr mended }
  }
  puts "hold sessions: [dict size $counts] endpoints short of the aim; $mended mended with $buffers buffers"
  foreach entry $short { puts "  setup leaves room for fewer hold buffers: $entry" }
  foreach name $left { puts "  not a data input pin of a cell, left: $name" }
  return $buffers
}

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------

# The input ports that ECO_PORT_BUFFERS lists get a buffer of
# ECO_PORT_BUFFER between pin and logic (port_buffers.tcl), before the
# repairs and the sessions read the database. The step is called here
# because only the top's stages source this file: the node's ECO
# configuration lists no such port, and eco.tcl, which the node's ECO
# stage is stamped on, stays as its revision was built. In the fix stage
# the listed ports already meet their buffer alone, and nothing is added.
if {[info exists ::env(ECO_PORT_BUFFERS)]} {
  source flow/eco/port_buffers.tcl
  set port_buffers [buffer_bare_inputs $::env(ECO_PORT_BUFFERS) $::env(ECO_PORT_BUFFER)]
  puts "port buffers added: [llength $port_buffers] $port_buffers"
}
