# ---------------------------------------------------------------------
# write_views.tcl   node timing view and abstract, one corner
# ---------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the cluster.
set corner    $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)
set database  $::env(VIEW_ODB)
file mkdir $directory

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $database

# ---------------------------------------------------------------------
# Constraints without driving cells
# ---------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, so
# the cluster would read the node's hold 25 ps better than flat timing.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
regsub -all -line {^[ \t]*set_driving_cell.*$} $text "" text
set constraints [file join $directory prec_node_$corner.sdc]
set sink [open $constraints w]
puts $sink $text
close $sink

set ::clock_tree_built 1
read_sdc $constraints

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# The routed database has its extraction beside it. Before routing, the
# clock is estimated on M5, where it will be routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers [file join $directory prec_node.lef]
}
source scripts/view_derate/derate_checks.tcl
write_derated_model prec_node_$corner [file join $directory prec_node_$corner.lib] \
  $::env(REPORTS_DIR)
