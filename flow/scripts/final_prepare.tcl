# ---------------------------------------------------------------------
# final_prepare.tcl   the top's hook ahead of the final report
# ---------------------------------------------------------------------

# M8 and M9 get their resistance, so that the drop analysis runs.
source flow/prec_cluster/layer_rc.tcl

# The L-shaped die makes OpenDB reserve the notch with obstructions of its
# own on every layer. The final report deletes every routing obstruction
# before it writes the DEF, and stops on the first of these (ODB-1111).
# They are left in place; the project's own obstructions still go.
rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
proc ::odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} return
  ::odb::dbObstruction_destroy_any $obstruction
}
