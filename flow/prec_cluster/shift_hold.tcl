# ---------------------------------------------------------------------
# shift_hold.tcl   hold slack in scan shift on global-route parasitics
# ---------------------------------------------------------------------

# Run by grt_hold.tcl in a session of its own, on the database that the
# post-global-route hook writes (SHIFT_HOLD_ODB). It reads the shift
# constraints once the tree's parasitics are estimated, so that the port
# budgets count from the shift clock's mean, and writes, for every
# endpoint short of its aim at either scene, how many ps it needs there
# (SHIFT_HOLD_TABLE): the aim is SHIFT_HOLD_AIM ps on every path and
# SHIFT_HOLD_PORT_AIM ps on paths from the ports SHIFT_HOLD_PORTS.
source $::env(SCRIPTS_DIR)/load.tcl
set sdc $::env(RESULTS_DIR)/5_1_grt_shift.sdc
set channel [open $sdc w]
puts $channel "# empty: shift_hold.tcl reads the shift constraints after the parasitics"
close $channel
load_design [file tail $::env(SHIFT_HOLD_ODB)] [file tail $sdc]
file delete $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

set aim      $::env(SHIFT_HOLD_AIM)
set port_aim $::env(SHIFT_HOLD_PORT_AIM)
set ports    [get_ports $::env(SHIFT_HOLD_PORTS)]
set needs {}
foreach scene {slow fast} {
  foreach {from limit} [list {} $aim $ports $port_aim] {
    set args [list -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit]
    if {[llength $from]} { lappend args -from $from }
    foreach path [find_timing_paths {*}$args] {
      set name [get_full_name [get_property $path endpoint]]
      set need [expr {$limit - [get_property $path slack]}]
      if {![dict exists $needs $name $scene] || [dict get $needs $name $scene] < $need} {
        dict set needs $name $scene $need
      }
    }
  }
  puts "== shift hold at $scene"
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 1
  report_checks -path_delay min -scenes $scene -from $ports -format end -group_path_count 10 -digits 1
}
set channel [open $::env(SHIFT_HOLD_TABLE) w]
puts $channel "scene\tendpoint\tneed_ps"
dict for {name scenes} $needs {
  dict for {scene need} $scenes { puts $channel [join [list $scene $name $need] \t] }
}
close $channel
puts "shift hold: [dict size $needs] endpoints short of $aim ps, or of $port_aim ps from\
  $::env(SHIFT_HOLD_PORTS)"
report_worst_slack -min -digits 1
