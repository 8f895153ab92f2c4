# ---------------------------------------------------------------------
# shift_hold.tcl   hold slack in scan shift on global-route parasitics
# ---------------------------------------------------------------------

# Run by grt_hold.tcl in a session of its own, on the database that the
# post-global-route hook writes (SHIFT_HOLD_ODB). It reads the shift
# constraints once the tree's parasitics are estimated, so that the port
# budgets count from the shift clock's mean, and writes every endpoint
# whose hold slack is under SHIFT_HOLD_AIM ps at either scene, with its
# slack at both (SHIFT_HOLD_TABLE).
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

set aim $::env(SHIFT_HOLD_AIM)
set endpoints {}
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $aim] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  puts "== shift hold at $scene"
  report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 1
}
set channel [open $::env(SHIFT_HOLD_TABLE) w]
puts $channel "scene\tendpoint\tslack_ps"
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay min -to $pin -scenes $scene]
    if {![llength $paths]} continue
    puts $channel [join [list $scene $name [get_property [lindex $paths 0] slack]] \t]
  }
}
close $channel
puts "shift hold: [dict size $endpoints] endpoints under $aim ps"
report_worst_slack -min -digits 1
