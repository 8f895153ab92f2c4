# ---------------------------------------------------------------------
# gate_libraries.tcl   clock gate library copies for shift timing
# ---------------------------------------------------------------------

# The platform's clock gates carry the rising edge from CLK to GCLK only
# in an arc without a condition, beside two conditional arcs for the
# falling edge. OpenSTA takes it as their default and disables it once a
# condition holds by case analysis: with SE at 1 in shift, no rising edge
# passes a gate, and every register behind one goes untimed. A shift
# session reads copies of the libraries with clock gates, the conditions
# taken off the gates' GCLK groups (gate_library.awk beside this file);
# the list keeps its order and every other library. The top's shift view
# at global route (grt_hold.tcl), the ECO's hold needs and the hand-off
# views source it.
proc gate_libraries {libraries folder} {
  file mkdir $folder
  set list {}
  foreach library $libraries {
    set reader [expr {[string match *.gz $library] ? "gzip -dc" : "cat"}]
    if {[catch {exec {*}$reader $library | grep -c clock_gating_integrated_cell} count]} { set count 0 }
    if {$count > 0} {
      set copy [file join $folder [file rootname [file tail $library]][expr {[string match *.gz $library] ? "" : [file extension $library]}]]
      if {[catch {exec {*}$reader $library | awk -v name=$library -f flow/scripts/gate_library.awk > $copy 2> $copy.log}]} {
        utl::error FLW 891 "Clock gates of $library: [string trim [read [set channel [open $copy.log]]]][close $channel]"
      }
      utl::info FLW 890 [string trim [read [set channel [open $copy.log]]]][close $channel]
      set library $copy
    }
    lappend list $library
  }
  return $list
}
