# ---------------------------------------------------------------------
# port_buffers.tcl   a buffer between an input port and its logic
# ---------------------------------------------------------------------

# Sign-off's electrical group wants a buffer between each port and the
# logic that it meets. The top's reset pin nets are kept out of port
# buffering and placement's rebuffering (flow/prec_cluster/reset_place.tcl
# gives the reason) and left to repair_design after global placement,
# which buffers a net only where its wire calls for it: on run 030's
# layout it buffered rst_n but left rst_axi_n, whose two loads lie near
# its pin, meeting u_axi_reset_core_sync/stage1_q D (behind the shift hold
# mend's chain) and _5_ A1 directly.

# Each named input port whose net meets more than one load, or a load
# that is no buffer, gets one buffer of the given cell that drives every
# load of the net. The buffer stands between the pin and its loads'
# mean; the ECO's detailed placement legalizes it. Returns the names of
# the buffers added. A name that is no input port of the block stops
# the stage.
proc buffer_bare_inputs {names cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      utl::error FLW 951 "ECO_PORT_BUFFERS names $name, which is no input port of [$block getName]."
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      utl::error FLW 952 "Input port $name meets no load."
    }
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        puts "port buffers: $name already meets [[[lindex $loads 0] getInst] getName] ([$master getName]) alone"
        continue
      }
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set x [expr {($px + $sx / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($py + $sy / [llength $loads]) / 2.0 / $dbu}]
    # The resizer makes the given name unique with a suffix of its own.
    set inst [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_port_$name -net_name eco_port_net_$name]
    set buffer [expr {$inst eq "" ? "" : [get_full_name $inst]}]
    if {$buffer eq "" || [$block findInst $buffer] eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} {
      utl::error FLW 953 "No buffer was inserted on input port $name."
    }
    puts [format "port buffers: %s gets %s (%s) at %.2f %.2f um before %d loads" \
      $name $buffer $cell $x $y [llength $loads]]
    lappend added $buffer
  }
  return $added
}
