# ---------------------------------------------------------------------
# reset_place.tcl   reset synchronizer and symbol handshake flops placed
# ---------------------------------------------------------------------

# The synchronized core reset reaches every core register and gates every
# valid and ready output, so the synchronizer, its test bypass included,
# stands in the spine at the middle of the die rather than by the rst_n
# pin, where the net spanned 600 um of the L. Its cells are fixed before
# global placement, clear of taps.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc overlaps {block x0 y0 x1 y1} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED"} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

set x [expr {round($die_width / 2.0 * $dbu)}]
set y [expr {round(($spine_y + $notch_y) / 2.0 * $dbu)}]
set cells [lsort [lmap inst [$block getInsts] {
    if {![string match u_core_reset_sync/* [$inst getName]]} continue
    $inst getName
}]]
set flops [lmap name $cells {
    expr {[[[$block findInst $name] getMaster] isSequential] ? $name : [continue]}
}]
if {[llength $flops] != 2} {
    utl::error FLW 941 "Expected two flops in u_core_reset_sync, found: $flops"
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} break
}
set site [[$row getSite] getWidth]
set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
foreach name $cells {
    set inst  [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    while {[overlaps $block $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        incr x $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    utl::info FLW 942 [format "%s fixed at (%.3f, %.3f)." $name \
        [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set x [expr {$x + $width + $site}]
}

# ---------------------------------------------------------------------
# Symbol handshake flops
# ---------------------------------------------------------------------

# The symbol port slice follows its 512 data flops to the symbol SRAMs in
# the top strip, and sym_valid then crossed the cap to reach its ready
# register (placed slack -72 ps against the 515 ps budget). The slice's
# valid, ready and reset copy flops are fixed beside the sym pins, and
# only the data flops are left to the placer.
set pin_ys {}
foreach term [$block getBTerms] {
    if {![string match sym_* [$term getName]]} continue
    foreach pin [$term getBPins] {
        lappend pin_ys [[$pin getBBox] yCenter]
    }
}
set y [expr {round([tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]))}]
set x [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} break
}
set site [[$row getSite] getWidth]
set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
set handshake {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_symbol_buffer/u_port_slice/* $name]} continue
    if {![[$inst getMaster] isSequential] || [string match *data* $name]} continue
    lappend handshake $name
}
if {[llength $handshake] < 4} {
    utl::error FLW 943 "Expected the symbol slice's handshake flops, found: $handshake"
}
foreach name [lsort $handshake] {
    set inst  [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    while {[overlaps $block $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        incr x $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    utl::info FLW 944 [format "%s fixed at (%.3f, %.3f)." $name \
        [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set x [expr {$x + $width + $site}]
}

# ---------------------------------------------------------------------
# Reset pin nets
# ---------------------------------------------------------------------

# With scan_mode held at 0, the timing-driven rebuffering of global
# placement stops on the rst_n net (RSZ-2008, no wire step options). The
# reset pin nets are kept out of it, and unbuffered, until global
# placement ends, and repair_design buffers them afterwards.
foreach pin {rst_n rst_axi_n} {
    [[$block findBTerm $pin] getNet] setDoNotTouch 1
}
