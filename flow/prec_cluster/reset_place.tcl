# ---------------------------------------------------------------------
# reset_place.tcl   reset synchronizer and port slice flops placed
# ---------------------------------------------------------------------

# The synchronized core reset reaches every core register and gates every
# valid and ready output, so the synchronizer, its test bypass included,
# stands in the spine at the middle of the die rather than by the rst_n
# pin, where the net spanned 600 um of the L. Its cells are fixed before
# global placement, clear of taps.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fixed cells can still be upsized by the repairs after placement (SDFHx1
# to SDFHx4 adds 0.32 um), so each keeps eight sites free beside it.
set room  [expr {8 * [[[lindex [$block getRows] 0] getSite] getWidth]}]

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

# Cells fixed in the rows nearest y, from x up to span um to its right,
# so that a long list turns into further rows rather than running past
# a node's edge.
proc blocker_end {block x0 y0 x1 y1} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED"} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return [$box xMax]
        }
    }
    return -1
}

proc fix_near {block names x y span id dbu room} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    set limit [expr {$x + round($span * $dbu)}]
    set next {}
    foreach name $names {
        set inst  [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set done 0
        foreach entry $rows {
            set row  [lindex $entry 1]
            set box  [$row getBBox]
            set site [[$row getSite] getWidth]
            set key  [$row getName]
            set left [expr {[dict exists $next $key] ? [dict get $next $key] : $x}]
            set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
            while {$left + $width <= $limit} {
                set end [blocker_end $block $left [$box yMin] [expr {$left + $width}] [$box yMax]]
                if {$end < 0} break
                set left [expr {[$box xMin] + (($end - [$box xMin] + $site - 1) / $site) * $site}]
            }
            if {$left + $width > $limit} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            dict set next $key [expr {$left + $width + $room}]
            utl::info FLW $id [format "%s fixed at (%.3f, %.3f)." $name \
                [expr {$left / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            set done 1
            break
        }
        if {!$done} {
            utl::error FLW 950 "No room for $name within $span um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])."
        }
    }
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
    set x [expr {$x + $width + $room}]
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
fix_near $block [lsort $handshake] $x $y 8.0 944 $dbu $room

# ---------------------------------------------------------------------
# Channel port slice handshake flops
# ---------------------------------------------------------------------

# chl_ready leaves the channel port slice through an AND of its ready and
# reset copy flops, which the placer set 20 to 70 um from the pins
# (output setup -18.8 ps, run 011). They are fixed beside the chl pins as
# the symbol slice's are, and so are the control flops of node 3's link
# sender (credit count, valid and reset copy), whose credit count forms
# the port slice's ready for node 3's rows.
set pin_ys {}
foreach term [$block getBTerms] {
    if {![string match chl_* [$term getName]]} continue
    foreach pin [$term getBPins] {
        lappend pin_ys [[$pin getBBox] yCenter]
    }
}
set y [expr {round([tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]))}]
set y [expr {max($y, [[$block getCoreArea] yMin] + round(2.0 * $dbu))}]
set x [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}]
set handshake {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_channel_distributor/u_port_slice/* $name] &&
        ![string match u_channel_distributor/u_node3_sender/* $name]} continue
    if {![[$inst getMaster] isSequential] || [string match *data* $name]} continue
    lappend handshake $name
}
if {[llength $handshake] < 8} {
    utl::error FLW 945 "Expected the channel slice's handshake flops, found: $handshake"
}
fix_near $block [lsort $handshake] $x $y 8.0 946 $dbu $room

# ---------------------------------------------------------------------
# Node 3 link receiver
# ---------------------------------------------------------------------

# Node 3's channel pins face the cap, 330 um from the channel port, and
# the link's receiver exists to stand beside them. An earlier slice in
# its place was put by the port register, and chl_ready then crossed the
# die to its clock gate enables (-165.2 ps at SS, run 011). The
# receiver's capture register and control flops (reset and abort copies,
# credit) are fixed in the cap above the pins, on every other row of a
# band 40 um wide. Its buffer, which reads only the capture register and
# drives only node 3's pins, and its logic are left to the placer.
set node [$block findInst u_node3]
set pin_xs {}
foreach term [$node getITerms] {
    if {![string match chl_* [[$term getMTerm] getName]]} continue
    lassign [$term getAvgXY] found px py
    lappend pin_xs $px
}
set middle [expr {round([tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs]))}]
set band_left  [expr {$middle - round(20.0 * $dbu)}]
set band_right [expr {$middle + round(20.0 * $dbu)}]
set band_y     [expr {[[$node getBBox] yMax] + round(1.0 * $dbu)}]

set blockers {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $band_left || [$box xMin] > $band_right || [$box yMax] < $band_y} continue
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc blocked {blockers x0 y0 x1 y1} {
    foreach box $blockers {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
    }
    return 0
}

set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_y || [$box xMin] > $band_left || [$box xMax] < $band_right} continue
    lappend band_rows [list [$box yMin] $row]
}
set band_rows [lsort -integer -index 0 $band_rows]
set flops [lsort -dictionary [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_channel_distributor/u_node3_receiver/* $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    if {[string match *data_q* $name] && ![string match *catch_data_q* $name]} continue
    set name
}]]
if {[llength $flops] < 140} {
    utl::error FLW 947 "Expected node 3's link receiver capture flops, found [llength $flops]."
}

set index 0
set placed 0
foreach entry $band_rows {
    if {$index % 2} { incr index; continue }
    incr index
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($band_left - [$box xMin]) / $site) * $site}]
    while {$placed < [llength $flops]} {
        set inst  [$block findInst [lindex $flops $placed]]
        set width [[$inst getMaster] getWidth]
        while {[blocked $blockers $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
            incr x $site
        }
        if {$x + $width > $band_right} break
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $room}]
        incr placed
    }
    if {$placed == [llength $flops]} break
}
if {$placed < [llength $flops]} {
    utl::error FLW 948 "Only $placed of [llength $flops] node 3 link receiver flops fit above its pins."
}
utl::info FLW 949 [format "%d node 3 link receiver flops fixed above its pins, x %.1f to %.1f um from y %.1f um." \
    $placed [expr {$band_left / double($dbu)}] [expr {$band_right / double($dbu)}] \
    [expr {$band_y / double($dbu)}]]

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
