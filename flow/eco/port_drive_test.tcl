# ---------------------------------------------------------------------
# port_drive_test.tcl   port_drive.tcl on a crafted netlist
# ---------------------------------------------------------------------

# Run by openroad from the repository root: make port-drive-test. A
# netlist on the platform's RVT cells has four output ports: one driven
# by BUFx12f, one by INVx5, one by a register and one by NAND2x2. The
# record is taken, then drivers are weakened as a repair could: BUFx12f
# to BUFx2, INVx5 to INVx2, NAND2x2 to NAND2xp5 (a dont-use master, so no
# master of the family reaches the record except NAND2x2 itself). The bad
# case hands the check the weakened netlist, which must name all three
# ports; the good case then resizes and must leave none. A record with a
# drive that no master reaches must still be named after the resize. The
# closing line is "port drive test: PASS" or "port drive test: FAIL ...".

set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
source flow/eco/port_drive.tcl

set failures {}
proc expect {name condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    puts [format "%-30s ok" $name]
  } else {
    puts [format "%-30s WRONG  %s" $name $detail]
    lappend ::failures $name
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [concat [glob $platform/lib/NLDM/*_RVT_TT_nldm_*.lib.gz] \
               [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib]] {
  read_liberty $lib
}

set netlist [file join [pwd] build port_drive_test.v]
file mkdir [file dirname $netlist]
set channel [open $netlist w]
puts $channel {module port_drive_test(clk, a, b, y1, y2, y3, y4);
  input clk, a, b;
  output y1, y2, y3, y4;
  wire q;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(q));
  DFFHQNx2_ASAP7_75t_R r2 (.CLK(clk), .D(b), .QN(y3));
  BUFx12f_ASAP7_75t_R  b1 (.A(q), .Y(y1));
  INVx5_ASAP7_75t_R    i1 (.A(q), .Y(y2));
  NAND2x2_ASAP7_75t_R  n1 (.A(q), .B(b), .Y(y4));
endmodule}
close $channel
read_verilog $netlist
link_design port_drive_test
set block [ord::get_db_block]

# Drive labels
expect "label BUFx12f"   {[drive_parts BUFx12f_ASAP7_75t_R] eq {BUF 12.0 R}} [drive_parts BUFx12f_ASAP7_75t_R]
expect "label NAND2x1p5" {[drive_parts NAND2x1p5_ASAP7_75t_SL] eq {NAND2 1.5 SL}} [drive_parts NAND2x1p5_ASAP7_75t_SL]
expect "label NAND2xp5"   {[drive_parts NAND2xp5_ASAP7_75t_R] eq {NAND2 0.5 R}} [drive_parts NAND2xp5_ASAP7_75t_R]
expect "label of a macro" {[drive_parts fakeram_256x128] eq {}} [drive_parts fakeram_256x128]

set record [port_drivers $block]
expect "record" {$record eq {y1 BUFx12f_ASAP7_75t_R y2 INVx5_ASAP7_75t_R y3 DFFHQNx2_ASAP7_75t_R y4 NAND2x2_ASAP7_75t_R}} $record
expect "unchanged netlist passes" {[weaker_ports $block $record] eq {}} [weaker_ports $block $record]

# Bad input: drivers weakened
replace_cell b1 BUFx2_ASAP7_75t_R
replace_cell i1 INVx2_ASAP7_75t_R
replace_cell n1 NAND2xp5_ASAP7_75t_R
set weaker [weaker_ports $block $record]
expect "weakened ports named" {[lsort [lmap entry $weaker {lindex $entry 0}]] eq {y1 y2 y4}} $weaker

# Good case: resized back to the record's drive or the next above it
set resized [keep_port_drive $block $record]
expect "resized" {[lsort -index 0 $resized] eq {{b1 BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_R} {i1 INVx2_ASAP7_75t_R INVx5_ASAP7_75t_R} {n1 NAND2xp5_ASAP7_75t_R NAND2x2_ASAP7_75t_R}}} $resized
expect "none weaker after resize" {[weaker_ports $block $record] eq {}} [weaker_ports $block $record]

# A register is not resized; a drive no master reaches stays named
set high [dict replace $record y3 DFFHQNx3_ASAP7_75t_R y1 BUFx30_ASAP7_75t_R]
set resized [keep_port_drive $block $high]
expect "strongest where none reaches" {$resized eq {{b1 BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R}}} $resized
set left [lsort [lmap entry [weaker_ports $block $high] {lindex $entry 0}]]
expect "unreached drives still named" {$left eq {y1 y3}} $left

# A port missing from the netlist is an error, not a pass
expect "missing port fails" {[catch {weaker_ports $block {y9 BUFx4_ASAP7_75t_R}}]} "no error"

if {[llength $failures]} {
  puts "port drive test: FAIL [join $failures {, }]"
} else {
  puts "port drive test: PASS"
}
