# ---------------------------------------------------------------------
# regions.tcl   precoded output registers near their pins
# ---------------------------------------------------------------------

# The output register leaves 250 ps to the xout pins on the south edge,
# but its data comes from the state store above the SRAM band. Placed by
# its inputs, a register stood 100 um from its pin with the band in
# between, and missed setup by 8 ps. The registers and the inverters and
# buffers behind them are therefore kept in the foot of the east channel
# and the strip of rows below it, east of the middle SRAM pair. The strip
# under the pair itself is too narrow for them: there, global routing
# overflowed by 96 where their nets turned into it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set rise  [expr {round($::env(XOUT_REGION_RISE) * $dbu)}]

# East of the SRAMs that meet at the middle, up from the core's foot
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west   [$core xMin]
set bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {min($bottom, [$box yMin])}]
  if {[$box xMin] <= $middle && [$box xMax] >= $middle} {
    set west [expr {max($west, [$box xMax])}]
  }
}

# On the row and site grid, so that no cell at its edge straddles it
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set row  [$site getHeight]
set west [expr {[$core xMin] + (($west - [$core xMin] + $step - 1) / $step) * $step}]
set top  [expr {[$core yMin] + (($bottom + $rise - [$core yMin]) / $row) * $row}]

# ---------------------------------------------------------------------
# Output path cells
# ---------------------------------------------------------------------

# From each xout output back through buffers and inverters to its flop
set members {}
foreach term [$block getBTerms] {
  if {![string match xout_* [$term getName]] || [$term getIoType] ne "OUTPUT"} continue
  set net [$term getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    dict set members [$inst getName] $inst
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set net [[$inst findITerm A] getNet]
  }
}

# ---------------------------------------------------------------------
# Region
# ---------------------------------------------------------------------

set region [odb::dbRegion_create $block xout_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west [$core yMin] [$core xMax] $top
set group [odb::dbGroup_create $region xout_strip]
dict for {name inst} $members {
  $group addInst $inst
}
utl::info FLW 851 [format "%d output path cells kept in x %.2f-%.2f, y %.2f-%.2f." \
  [dict size $members] [expr {$west / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {$top / double($dbu)}]]
