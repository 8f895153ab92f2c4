# ---------------------------------------------------------------------
# area_report.tcl   utilization, SLVT share and hold-buffer area
# ---------------------------------------------------------------------

# Run by run.sh in openroad, with AREA_DB, AREA_TSV, AREA_SLVT_PCT,
# AREA_HOLD_PCT and AREA_HOLD_NAMES in the environment.

proc stop {message} {
    puts "area: FAIL  $message"
    puts "AREA REPORT FAIL"
    exit 1
}

foreach name {AREA_DB AREA_TSV AREA_SLVT_PCT AREA_HOLD_PCT AREA_HOLD_NAMES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {AREA_SLVT_PCT AREA_HOLD_PCT} {
    if {![string is double -strict $::env($name)]} {
        stop "$name is not a number: $::env($name)"
    }
}

if {![file readable $::env(AREA_DB)]} {
    stop "database $::env(AREA_DB) can't be read"
}
if {[catch {read_db $::env(AREA_DB)} message]} {
    stop "database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "database $::env(AREA_DB) holds no block"
}
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

# Points of a polygon in um, repeated points dropped. odb closes the
# polygon with its first point and repeats points along row edges.
proc polygon_points {polygon} {
    set points [$polygon getPoints]
    set found {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        set here [list [expr {[$point getX] / double($::dbu)}] [expr {[$point getY] / double($::dbu)}]]
        if {$here ne [lindex $found end] && $here ne [lindex $found 0]} {
            lappend found $here
        }
    }
    return $found
}

# Shoelace area in um2
proc polygon_area {points} {
    set count [llength $points]
    set sum 0.0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        set sum [expr {$sum + $x0 * $y1 - $x1 * $y0}]
    }
    expr {abs($sum) / 2.0}
}

# Corners, collinear points left out: four for a rectangle, six for the L
proc corner_count {points} {
    set count [llength $points]
    set corners 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points [expr {($i + $count - 1) % $count}]] x0 y0
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        if {abs(($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1)) > 1e-9} {
            incr corners
        }
    }
    return $corners
}

set die_points   [polygon_points [$block getDieAreaPolygon]]
set core_points  [polygon_points [$block getCoreAreaPolygon]]
set die_area     [polygon_area $die_points]
set core_area    [polygon_area $core_points]
set die_corners  [corner_count $die_points]
set core_corners [corner_count $core_points]
if {$core_area <= 0.0} {
    stop "$level has no core area"
}

# ---------------------------------------------------------------------
# Cells by kind
# ---------------------------------------------------------------------

# Standard cells are every core cell except fill, decap, taps, end caps
# and antenna diodes. ASAP7's decap cells are CORE SPACER like the fill.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names {FILLER* DECAP* TAPCELL*}

foreach kind {cell tap fill sram partition} {
    set count($kind) 0
    set area($kind)  0.0
}
set slvt_count 0
set slvt_area  0.0
set hold_count 0
set hold_area  0.0
set hold_other {}
set vt_counts  {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    set size   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]

    if {[$master isBlock]} {
        set kind [expr {[string match fake* $name] ? "sram" : "partition"}]
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {$type in $physical_types || [lsearch -glob -nocase $physical_names $name] >= 0} {
        set kind fill
    } else {
        set kind cell
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
    if {$kind ne "cell"} continue

    # Threshold flavour from the master's suffix
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
        dict incr vt_counts $flavour
    } else {
        dict incr vt_counts other
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $size}]
    }

    # Hold buffers keep the names that their repair gives them.
    set base [lindex [split [$inst getName] /] end]
    if {[regexp -- $::env(AREA_HOLD_NAMES) $base]} {
        if {[$master isCore] && [regexp {^(BUF|HB)} $name]} {
            incr hold_count
            set hold_area [expr {$hold_area + $size}]
        } else {
            lappend hold_other "[$inst getName] ($name)"
        }
    }
}

if {$count(cell) == 0} {
    stop "$level holds no standard cells"
}
if {[llength $hold_other]} {
    stop "cells named like hold buffers that are no buffer: [lrange $hold_other 0 9]"
}

# ---------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------

# Utilization counts standard cells, taps and macros over the core, as
# the plan sizes the partitions. The L's core is its polygon, not its
# bounding box. At a top the partitions are macros, so the share of the
# rest of the core that the top's own cells take is given as well.
set placed_area [expr {$area(cell) + $area(tap) + $area(sram) + $area(partition)}]
set utilization [expr {100.0 * $placed_area / $core_area}]
set free_area   [expr {$core_area - $area(sram) - $area(partition)}]
set slvt_pct    [expr {100.0 * $slvt_count / $count(cell)}]
set hold_pct    [expr {100.0 * $hold_area / $area(cell)}]

set rows {}
proc row {figure value limit verdict note} {
    lappend ::rows [list $::level $figure $value $limit $verdict $note]
}

row die_area_um2       [format %.1f $die_area] - - "$die_corners corners"
row core_area_um2      [format %.1f $core_area] - - "$core_corners corners"
row cell_count         $count(cell) - - "standard cells without fill, decap, taps and macros"
row cell_area_um2      [format %.1f $area(cell)] - - "area of those cells"
row tap_area_um2       [format %.1f $area(tap)] - - "$count(tap) taps and row-end cells"
row fill_area_um2      [format %.1f $area(fill)] - - "$count(fill) fill and decap cells, not counted"
row sram_area_um2      [format %.1f $area(sram)] - - "$count(sram) SRAMs"
if {$count(partition)} {
    row partition_area_um2 [format %.1f $area(partition)] - - "$count(partition) hardened partitions"
}
row utilization_pct    [format %.2f $utilization] - - "cells, taps and macros over the core"
if {$count(partition) || $count(sram)} {
    row own_utilization_pct [format %.2f [expr {100.0 * ($area(cell) + $area(tap)) / $free_area}]] - - \
        "cells and taps over the core less macros"
}
foreach {flavour number} [lsort -stride 2 $vt_counts] {
    row cells_vt_$flavour $number - - "standard cells of master suffix _$flavour"
}

set slvt_verdict [expr {$slvt_pct <= $::env(AREA_SLVT_PCT) ? "pass" : "fail"}]
row slvt_share_pct [format %.2f $slvt_pct] "<= $::env(AREA_SLVT_PCT)" $slvt_verdict \
    "$slvt_count of $count(cell) standard cells, [format %.1f $slvt_area] um2"

set hold_verdict [expr {$hold_pct < $::env(AREA_HOLD_PCT) ? "pass" : "fail"}]
row hold_buffer_area_pct [format %.2f $hold_pct] "< $::env(AREA_HOLD_PCT)" $hold_verdict \
    "$hold_count buffers named $::env(AREA_HOLD_NAMES), [format %.1f $hold_area] of [format %.1f $area(cell)] um2"

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

file mkdir [file dirname $::env(AREA_TSV)]
set out [open $::env(AREA_TSV) w]
puts $out [join {level figure value limit verdict note} \t]
foreach line $rows {
    puts $out [join $line \t]
}
close $out

foreach line $rows {
    lassign $line name figure value limit verdict note
    puts [format "area: %-5s %-22s %12s  %-8s %s" [expr {$verdict eq "-" ? "" : [string toupper $verdict]}] \
        $figure $value [expr {$limit eq "-" ? "" : $limit}] $note]
}
if {$slvt_verdict eq "fail" || $hold_verdict eq "fail"} {
    puts "AREA REPORT FAIL"
    exit 1
}
puts "AREA REPORT PASS"
