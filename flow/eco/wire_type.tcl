# ---------------------------------------------------------------------
# wire_type.tcl   Wire type of routed nets, for the ECO routes
# ---------------------------------------------------------------------

# The detailed router treats a net whose wire begins with a FIXED path as
# fixed: it neither rips up nor reroutes it, and keeps incremental rip-up
# in every pass. Without that, routing the signal nets again moved wire
# segments of 178 of the node's clock nets (run 021's revision), though
# the clock trees are frozen. The ECO stages give every clock net's wire
# the FIXED type before their routes and the ROUTED type after them.
#
# OpenDB has no setter for a wire's type, so the wire is written again
# through the wire encoder from what the decoder reads of it. Rectangles
# are read from the wire's own entries, since the decoder's rectangle
# call is not reachable from Tcl. Each rewrite is checked entry by entry
# against the old wire: the same number of entries, the same operands,
# the same opcodes, except the type bits of the path opcodes. A rewrite
# that differs stops the stage.

# Opcode field of a wire entry and the type bits of a path opcode, as the
# OpenDB wire codec lays them out
set ::wire_op_mask   0x1f
set ::wire_type_mask 0xe0
set ::wire_path_ops  {0 1 2 13}
set ::wire_rect_op   14
set ::wire_type_bits {FIXED 0x40 ROUTED 0x60}

proc wire_entries {wire} {
  set entries {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend entries [list [$wire getOpcode $i] [$wire getData $i]]
  }
  return $entries
}

# The wire as decoder steps, with each rectangle's four offsets taken
# from the entries that hold it
proc wire_steps {wire entries} {
  set rects {}
  set count [llength $entries]
  for {set i 0} {$i < $count} {incr i} {
    if {([lindex $entries $i 0] & $::wire_op_mask) != $::wire_rect_op} continue
    set offsets {}
    for {set k 0} {$k < 4} {incr k} { lappend offsets [lindex $entries [expr {$i + $k}] 1] }
    lappend rects $offsets
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set rect 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $::odb::dbWireDecoder_PATH      { lappend steps [list path [$decoder getLayer]] } \
      $::odb::dbWireDecoder_JUNCTION  { lappend steps [list junction [$decoder getJunctionValue]] } \
      $::odb::dbWireDecoder_SHORT     { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]] } \
      $::odb::dbWireDecoder_VWIRE     { lappend steps [list vwire [$decoder getJunctionValue] [$decoder getLayer]] } \
      $::odb::dbWireDecoder_POINT     { lappend steps [list point {*}[$decoder getPoint]] } \
      $::odb::dbWireDecoder_POINT_EXT { lappend steps [list point_ext {*}[$decoder getPoint_ext]] } \
      $::odb::dbWireDecoder_VIA       { lappend steps [list via [$decoder getVia]] } \
      $::odb::dbWireDecoder_TECH_VIA  { lappend steps [list tech_via [$decoder getTechVia]] } \
      $::odb::dbWireDecoder_RECT      { lappend steps [list rect {*}[lindex $rects $rect]]; incr rect } \
      $::odb::dbWireDecoder_ITERM     { lappend steps [list iterm [$decoder getITerm]] } \
      $::odb::dbWireDecoder_BTERM     { lappend steps [list bterm [$decoder getBTerm]] } \
      $::odb::dbWireDecoder_RULE      { lappend steps [list rule [$decoder getRule]] } \
      default { error "wire of [[$wire getNet] getName]: decoder step $op not known" }
  }
  odb::delete_dbWireDecoder $decoder
  if {$rect != [llength $rects]} {
    error "wire of [[$wire getNet] getName]: $rect rectangles decoded, [llength $rects] in its entries"
  }
  return $steps
}

# Entries of a rewrite against the old ones; returns the first difference
proc wire_difference {old new type} {
  set bits [dict get $::wire_type_bits $type]
  if {[llength $old] != [llength $new]} { return "[llength $old] entries became [llength $new]" }
  set index 0
  foreach a $old b $new {
    lassign $a old_op old_data
    lassign $b new_op new_data
    if {$old_data != $new_data} { return "entry $index operand $old_data became $new_data" }
    if {[lsearch -exact $::wire_path_ops [expr {$old_op & $::wire_op_mask}]] >= 0} {
      if {($new_op & $::wire_op_mask) != ($old_op & $::wire_op_mask) || ($new_op & $::wire_type_mask) != $bits} {
        return "entry $index path opcode $old_op became $new_op"
      }
    } elseif {$new_op != $old_op} {
      return "entry $index opcode $old_op became $new_op"
    }
    incr index
  }
  return ""
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set old [wire_entries $wire]
  set steps [wire_steps $wire $old]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set count [llength $steps]
  for {set i 0} {$i < $count} {incr i} {
    set step [lindex $steps $i]
    # A rule step follows the path that it belongs to; the encoder writes
    # it with that path.
    set rule {}
    if {[lindex $steps [expr {$i + 1}] 0] eq "rule"} { set rule [list [lindex $steps [expr {$i + 1}] 1]] }
    set args [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path      { $encoder newPath {*}$args $type {*}$rule }
      junction  { $encoder newPath {*}$args $type {*}$rule }
      short     { $encoder newPathShort {*}$args $type {*}$rule }
      vwire     { $encoder newPathVirtualWire {*}$args $type {*}$rule }
      point     { $encoder addPoint {*}$args }
      point_ext { $encoder addPoint {*}$args }
      via       { $encoder addVia {*}$args }
      tech_via  { $encoder addTechVia {*}$args }
      rect      { $encoder addRect {*}$args }
      iterm     { $encoder addITerm {*}$args }
      bterm     { $encoder addBTerm {*}$args }
      rule      {}
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  set difference [wire_difference $old [wire_entries $wire] $type]
  if {$difference ne ""} { error "wire of [$net getName] written as $type: $difference" }
}

# Every clock net's wire to the given type; returns the number of wires
proc set_clock_wire_type {block type} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set_wire_type $net $type
    incr count
  }
  return $count
}

# Entries of every clock net's wire, by net name
proc clock_wire_record {block} {
  set record {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    dict set record [$net getName] [expr {$wire eq "NULL" ? {} : [wire_entries $wire]}]
  }
  return $record
}

# Names of the clock nets whose wire differs from the record, types aside
proc clock_wires_changed {block record type} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? {} : [wire_entries $wire]}]
    if {![dict exists $record $name]} { lappend changed $name; continue }
    if {[wire_difference [dict get $record $name] $now $type] ne ""} { lappend changed $name }
  }
  return $changed
}
