# ---------------------------------------------------------------------
# grt_repair.tcl   port buffers, slew and hold on global-route parasitics
# ---------------------------------------------------------------------

# The top's post-global-route hook. Repair stops at the tree in the flow's
# own scripts (route.mk), and run 018 reached sign-off with 80 pins over
# the 200 ps transition limit. On run 018's routed guides, repair_design
# with incremental rerouting took 16 s and left only port nets and two
# clock nets over the limit.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------

# The output buffers start beside their pins, but global placement pulls
# them towards the logic: in run 018 the buffer of chain_out_data[261]
# stood 104 um from its pin, and repair_design leaves a net that ends at
# a port as it is, so the port saw 257 ps at sign-off. An output buffer
# more than PORT_BUFFER_NEAR um from its pin, whose port's slew is above
# PORT_SLEW_AIM ps, moves beside the pin, and repair_design then sizes
# and buffers the longer net on its other side.
global_route -start_incremental
set moved 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getIoType] ne "OUTPUT"} continue
  set slew [get_property [sta::get_port_pin [get_ports [$term getName]]] slew_max_rise]
  if {$slew <= $::env(PORT_SLEW_AIM)} continue
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] != 1} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  lassign [$term getFirstPinLocation] found px py
  lassign [[lindex $iterms 0] getAvgXY] found ix iy
  set away [expr {(abs($px - $ix) + abs($py - $iy)) / double($dbu)}]
  if {$away <= $::env(PORT_BUFFER_NEAR)} continue
  # The legalizer takes the cell to the nearest free site inside the core.
  $inst setLocation $px $py
  utl::info FLW 891 [format "%s: %.1f ps, buffer %s moved %.1f um to its pin." [$term getName] \
    $slew [$inst getName] $away]
  incr moved
}
utl::info FLW 892 "$moved output buffers moved to their pins."
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------
# Slew, capacitance and hold
# ---------------------------------------------------------------------

# repair_design reads the routes as they stood when it started, so a net
# that a round reroutes is read again by the next of GRT_REPAIR_ROUNDS.
for {set round 0} {$round < $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_$round.rpt
  estimate_parasitics -global_routing
}
report_check_types -max_slew -max_capacitance -violators -digits 1

# ---------------------------------------------------------------------
# Setup and hold in both modes
# ---------------------------------------------------------------------

source flow/prec_cluster/grt_hold.tcl
report_worst_slack -max -digits 1
report_tns -digits 1

# Hold buffers that the routed clock no longer needs leave the paths
# that miss setup (grt_hold.tcl). A later repair in the same session
# stopped on EST-0104 until the parasitics were estimated from
# placement once and then from the routes again.
global_route -start_incremental
strip_spare_hold [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_STRIP_GUARD)}]
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_strip.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
utl::info FLW 896 "[drop_emptied_nets] emptied nets dropped."
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Setup, then hold, each at its margin, on the routed parasitics
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_setup.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
estimate_parasitics -global_routing

# Hold in scan shift, read in a session of its own (grt_hold.tcl)
global_route -start_incremental
set port_aim [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SHIFT_HOLD_PORT_EXTRA)}]
mend_shift_hold $::env(HOLD_SLACK_MARGIN) $port_aim \
  $::env(SHIFT_HOLD_BUFFER) {*}$::env(SHIFT_HOLD_DELAYS) $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_shift.rpt
estimate_parasitics -global_routing
set left [shift_hold_needs after $::env(HOLD_SLACK_MARGIN) $port_aim]
utl::info FLW 897 "[dict size $left] endpoints short of their hold aim in shift after the mend."
check_placement -verbose

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# The flow writes its global route report (5_global_route.rpt,
# report_metrics) before it calls this hook, and its own repair is off, so
# that report reads the route before any repair: in run 024 it read
# -53.37 ps where the hook's last reading was -7.0 ps. The figures after
# the hook go in a report of their own, with the worst path of each kind.
set repaired $::env(REPORTS_DIR)/5_1_grt_repaired.rpt
report_worst_slack -max -digits 1 > $repaired
report_tns -digits 1 >> $repaired
report_worst_slack -min -digits 1 >> $repaired
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $repaired
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $repaired
