# ---------------------------------------------------------------------
# spine_cuts.tcl   global-route wires across the spine's cuts
# ---------------------------------------------------------------------

read_db $::env(CUTS_ODB)
source flow/prec_cluster/geometry.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cuts across the spine: by channel A, by channel B, at the notch corner
# and 10 um east of it
set cuts [list \
    channel_a    [expr {$node_x(2) + $node_width + $channel / 2.0}] \
    channel_b    [expr {$node_x(1) + $node_width + $channel / 2.0}] \
    corner       [expr {$die_width / 2.0}] \
    corner_east  [expr {$die_width / 2.0 + 10.0}]]
set low  [expr {round($spine_y * $dbu)}]
set high [expr {round($notch_y * $dbu)}]

# A net crosses a cut where one of its horizontal guides spans it inside
# the spine's height, counted once a layer.
set out [open $::env(CUTS_TSV) w]
puts $out [join {cut x_um M2 M4 M6 total} \t]
set guides 0
foreach {name x} $cuts {
    set cut [expr {round($x * $dbu)}]
    array unset count
    foreach layer {M2 M4 M6} { set count($layer) 0 }
    foreach net [$block getNets] {
        set seen {}
        foreach guide [$net getGuides] {
            incr guides
            set layer [[$guide getLayer] getName]
            if {![info exists count($layer)] || $layer in $seen} continue
            set box [$guide getBox]
            if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $low && [$box yMin] < $high} {
                incr count($layer)
                lappend seen $layer
            }
        }
    }
    set total [expr {$count(M2) + $count(M4) + $count(M6)}]
    puts $out [join [list $name [format %.1f $x] $count(M2) $count(M4) $count(M6) $total] \t]
    puts [format "%-12s x %7.1f um  M2 %4d  M4 %4d  M6 %4d  total %5d" $name $x $count(M2) $count(M4) $count(M6) $total]
}
close $out
if {$guides == 0} {
    puts "No global-route guides in $::env(CUTS_ODB)."
    exit 1
}
