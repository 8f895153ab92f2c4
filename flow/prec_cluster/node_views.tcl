# ---------------------------------------------------------------------
# node_views.tcl   node abstract and timing view, one corner
# ---------------------------------------------------------------------

set view_name $::env(VIEW_NAME)
set view_dir  $::env(VIEW_DIR)
set node_odb  $::env(NODE_ODB)
file mkdir $view_dir

# Libraries of one corner
# Each corner gets a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $node_odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc,
# which hides the top's hold margin at the node's ports.
set source [open $::env(NODE_SDC)]
set text [read $source]
close $source
regsub -all -line {^[ \t]*set_driving_cell.*$} $text "" text
set filtered [file join $view_dir prec_node_$view_name.sdc]
set sink [open $filtered w]
puts $sink $text
close $sink
read_sdc $filtered

# Parasitics by stage
set stage 0
regexp {^([0-9])_} [file tail $node_odb] -> stage
set spef [file rootname $node_odb].spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {$stage >= 3} {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Views
write_abstract_lef -bloat_occupied_layers [file join $view_dir prec_node.lef]
source scripts/view_derate/derate_checks.tcl
write_derated_model prec_node_$view_name [file join $view_dir prec_node_$view_name.lib] \
    $::env(REPORTS_DIR)
