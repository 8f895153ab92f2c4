# ---------------------------------------------------------------------
# wire_type_test.tcl   wire_type.tcl on crafted wires
# ---------------------------------------------------------------------

# Run by openroad from the repository root: make wire-type-test. A block
# on the platform's technology holds nets whose wires use paths, points
# with and without extensions, technology vias and a patch rectangle. The good cases write them FIXED and ROUTED again; the
# bad cases hand the checks altered entries and a moved clock wire, and
# each must be reported with its own reason. The closing line is
# "wire type test: PASS" or "wire type test: FAIL ...".

source flow/eco/wire_type.tcl

set failures {}
proc expect {name condition detail} {
  if {$condition} {
    puts [format "%-26s ok" $name]
  } else {
    puts [format "%-26s WRONG  %s" $name $detail]
    lappend ::failures $name
  }
}

set db [ord::get_db]
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip wire_type_test]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set via23 [$tech findVia VIA23]
if {$m2 eq "NULL" || $m3 eq "NULL" || $via23 eq "NULL"} { error "technology layers or via not found" }

# A wire of the steps that the router writes: paths, points with and
# without extension, technology vias and patch rectangles. The router
# writes no junctions; these steps are all that the node's 1,027 clock
# wires hold (run 022). With a junction, the wire is drawn with one.
proc draw {net dx {junction 0}} {
  global m2 m3 via23
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m2 ROUTED
  $encoder addPoint [expr {1000 + $dx}] 2000
  set branch [$encoder addPoint [expr {5000 + $dx}] 2000]
  $encoder addTechVia $via23
  $encoder addPoint [expr {5000 + $dx}] 7000 36
  if {$junction} {
    $encoder newPath $branch ROUTED
  } else {
    $encoder newPath $m2 ROUTED
  }
  $encoder addPoint [expr {5000 + $dx}] 2000
  $encoder addPoint [expr {9000 + $dx}] 2000
  $encoder addRect -18 -9 18 9
  $encoder end
  odb::delete_dbWireEncoder $encoder
  return $wire
}

set clock_net [odb::dbNet_create $block clock_a]
$clock_net setSigType CLOCK
draw $clock_net 0
set data_net [odb::dbNet_create $block data_a]
draw $data_net 0
set before [wire_entries [$clock_net getWire]]
set data_before [wire_entries [$data_net getWire]]
set record [clock_wire_record $block]

# Good: every clock wire FIXED, paths decode as FIXED, data net untouched
set fixed [set_clock_wire_type $block FIXED]
set decoder [odb::new_dbWireDecoder]
$decoder begin [$clock_net getWire]
set path_types {}
while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
  if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} { lappend path_types [$decoder getWireType] }
}
odb::delete_dbWireDecoder $decoder
expect good_fixed_count [expr {$fixed == 1}] "$fixed clock wires written"
expect good_fixed_paths [expr {$path_types eq {FIXED FIXED}}] "path types $path_types"
expect good_data_untouched [expr {[wire_entries [$data_net getWire]] eq $data_before}] "data wire changed"
expect good_fixed_record [expr {[clock_wires_changed $block $record FIXED] eq {}}] "clock wire differs from the record"

# Good: back to ROUTED gives the wire's own entries
set_clock_wire_type $block ROUTED
expect good_routed_identical [expr {[wire_entries [$clock_net getWire]] eq $before}] "entries differ after ROUTED"
expect good_routed_record [expr {[clock_wires_changed $block $record ROUTED] eq {}}] "clock wire differs from the record"

# Bad: altered entries, each with its own reason
set operand [lreplace $before 2 2 [list [lindex $before 2 0] [expr {[lindex $before 2 1] + 4}]]]
set message [wire_difference $before $operand ROUTED]
expect bad_operand [string match "entry 2 operand *" $message] $message
set opcode [lreplace $before 3 3 [list [expr {[lindex $before 3 0] ^ 0x40}] [lindex $before 3 1]]]
set message [wire_difference $before $opcode ROUTED]
expect bad_opcode [string match "entry 3 opcode *" $message] $message
set message [wire_difference $before [lrange $before 0 end-1] ROUTED]
expect bad_entry_count [string match "* entries became *" $message] $message
set message [wire_difference $before $before FIXED]
expect bad_path_type [string match "entry 0 path opcode *" $message] $message

# Bad: a clock wire drawn 36 nm away is reported as changed, by name
odb::dbWire_destroy [$clock_net getWire]
draw $clock_net 36
set changed [clock_wires_changed $block $record ROUTED]
expect bad_moved_clock_wire [expr {$changed eq {clock_a}}] "reported: $changed"

# Bad: a clock net that lost its wire is reported too
odb::dbWire_destroy [$clock_net getWire]
set changed [clock_wires_changed $block $record ROUTED]
expect bad_lost_clock_wire [expr {$changed eq {clock_a}}] "reported: $changed"

# Bad: a wire with a junction is not written again (the encoder and the
# decoder both count the junction's point); the entry check stops it.
set branch_net [odb::dbNet_create $block clock_b]
$branch_net setSigType CLOCK
draw $branch_net 0 1
set refused [catch { set_wire_type $branch_net FIXED } message]
expect bad_junction_refused [expr {$refused && [string match "*entries became*" $message]}] $message

if {[llength $failures]} {
  puts "wire type test: FAIL [join $failures {, }]"
  exit 1
}
puts "wire type test: PASS"
