# ---------------------------------------------------------------------
# hold_needs.tcl   hold needs and setup room of one mode at one corner
# ---------------------------------------------------------------------

# Run by hold_sessions.tcl in a session of its own: one corner's
# libraries, the database ECO_NEEDS_ODB, the parasitics ECO_NEEDS_SPEF and
# the constraints ECO_NEEDS_SDC. It writes to ECO_NEEDS_TABLE, for every
# endpoint whose hold slack lies under ECO_NEEDS_AIM ps, how many ps it
# needs ('hold'), and for every endpoint whose setup slack lies under
# ECO_NEEDS_RANGE ps, that slack ('setup'); the last row gives the worst
# slacks of the session ('worst'). A shift session reads the clock gate
# library copies (flow/scripts/gate_libraries.tcl gives the reason).
set corner $::env(ECO_NEEDS_CORNER)
set mode   $::env(ECO_NEEDS_MODE)
set aim    $::env(ECO_NEEDS_AIM)
set range  $::env(ECO_NEEDS_RANGE)

set libraries $::env([string toupper $corner]_LIB_FILES)
if {$mode eq "shift"} {
  source flow/scripts/gate_libraries.tcl
  set libraries [gate_libraries $libraries $::env(ECO_NEEDS_LIBERTY)]
}
foreach lib $libraries { read_liberty $lib }
read_db $::env(ECO_NEEDS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics come before the constraints, because the port budgets count
# from the registers' mean clock arrival.
read_spef $::env(ECO_NEEDS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_NEEDS_SDC)
set_propagated_clock [all_clocks]

set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $aim] {
  lappend rows [list hold [get_full_name [get_property $path endpoint]] \
    [format %.2f [expr {$aim - [get_property $path slack]}]]]
}
set holds [llength $rows]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $range] {
  lappend rows [list setup [get_full_name [get_property $path endpoint]] \
    [format %.2f [get_property $path slack]]]
}
set setup [worst_slack -max]
set hold  [worst_slack -min]
lappend rows [list worst setup [format %.2f $setup]] [list worst hold [format %.2f $hold]]

puts "== $mode at $corner"
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators
puts [format "%s %s: setup %.2f ps, hold %.2f ps, %d endpoints under the hold aim of %s ps" \
  $mode $corner $setup $hold $holds $aim]

set channel [open $::env(ECO_NEEDS_TABLE).part w]
puts $channel "kind\tname\tps"
foreach row $rows { puts $channel [join $row \t] }
close $channel
file rename -force $::env(ECO_NEEDS_TABLE).part $::env(ECO_NEEDS_TABLE)
