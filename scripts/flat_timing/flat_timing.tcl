# ---------------------------------------------------------------------
# flat_timing.tcl   flat timing of both levels, one mode and corner
# ---------------------------------------------------------------------

# Run by run.sh in sta, one session a mode and corner, because with
# several corners loaded a generated clock's latency mixes them.

proc stop {message} {
    puts "flat: FAIL  $message"
    puts "FLAT TIMING $::env(FLAT_MODE) $::env(FLAT_CORNER) FAIL"
    exit 1
}

# Output of a command as a string, so that its warnings can be judged
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$command: $message\n$text"
    }
    return $text
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_TOP FLAT_TOP_NETLIST FLAT_BLOCK \
              FLAT_BLOCK_NETLIST FLAT_INSTANCES FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_SDC \
              FLAT_OUT FLAT_PATHS FLAT_MAX_UNANNOTATED FLAT_HOLD_NEED FLAT_UNCONSTRAINED_ALLOWED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat: FAIL  $name is not set"
        puts "FLAT TIMING - - FAIL"
        exit 1
    }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

foreach file [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) \
                  $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) {*}$::env(FLAT_SDC)] {
    if {![file readable $file]} {
        stop "$file can't be read"
    }
}

# ---------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------

foreach lib $::env(FLAT_LIBERTY) {
    if {[catch {read_liberty $lib} message]} {
        stop "liberty $lib: $message"
    }
}

# The block's module replaces the macro of the same name, so the top
# links to its netlist and every copy is flattened.
set text [captured {read_verilog $::env(FLAT_BLOCK_NETLIST)}]
append text [captured {read_verilog $::env(FLAT_TOP_NETLIST)}]
append text [captured {link_design -no_black_boxes $::env(FLAT_TOP)}]
if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
    stop "netlist: $line"
}

foreach instance $::env(FLAT_INSTANCES) {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        stop "instance $instance not found in $::env(FLAT_TOP)"
    }
    if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $::env(FLAT_BLOCK)} {
        stop "$instance is not a flattened $::env(FLAT_BLOCK) ([get_property $cell ref_name])"
    }
}

# The part of the design that a pin or cell lies in: a block's copy or the top
set instance_list $::env(FLAT_INSTANCES)
proc part {pin} {
    set name [get_full_name $pin]
    foreach instance $::instance_list {
        if {[string match $instance/* $name]} { return $instance }
    }
    return top
}

# Every leaf must have a Liberty cell; a macro left unread would
# otherwise drop out of the timing graph.
set unresolved {}
set unlisted {}
set leaves 0
foreach name [concat top $instance_list] {
    set members($name) {}
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK) && [get_full_name $cell] ni $instance_list} {
            lappend unlisted [get_full_name $cell]
        }
        continue
    }
    incr leaves
    lappend members([part $cell]) $cell
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
        lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unlisted]} {
    stop "copies of $::env(FLAT_BLOCK) whose SPEF would not be read: $unlisted"
}
if {[llength $unresolved]} {
    stop "[llength $unresolved] cells without Liberty: [lrange $unresolved 0 19]"
}
puts "flat: $leaves leaf cells, blocks [join $::env(FLAT_INSTANCES) {, }]"

# ---------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------

# The top's SPEF first, then the block's once for each copy, so that the
# nets that cross into a copy join its own. Read the top's again later
# and the crossing nets lose the blocks' part.
proc read_parasitics {} {
    set text [captured {read_spef $::env(FLAT_TOP_SPEF)}]
    foreach instance $::env(FLAT_INSTANCES) {
        append text [captured {read_spef -path $instance $::env(FLAT_BLOCK_SPEF)}]
    }
    if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
        stop "SPEF: $line"
    }
}

# The SDCs measure port budgets from the built tree's mean arrival, which
# needs the parasitics. Their set_load reaches the port nets only once
# the SPEFs are read again, so they are read before and after the SDCs.
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    set text [captured {read_sdc $sdc}]
    if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
        stop "$sdc: $line"
    }
}
set_propagated_clock [all_clocks]

# The top's SDC derates only its own SRAMs. The block's SDC gives its
# SRAMs the same 10%, because their views are typical only, and is not
# read here, so the derate is set again for every fakeram.
set srams [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $srams]} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late  1.10 $srams
}
read_parasitics

# Port budgets count from the register nearest the mean clock arrival.
# Flat, the mean takes in the nodes' registers as well, so the register
# chosen can lie in a node.
set file [open [file join $out budget_reference.txt] w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $file "$clock\t$pin"
    puts "flat: budget reference of $clock at $pin"
}
close $file

# ---------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------

# Drivers whose nets got no parasitics. More than the allowance means a
# SPEF that does not match its netlist or a copy that was not read.
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    stop "no unannotated-driver count in report_parasitic_annotation"
}

# A driver without a load, such as an SRAM's unused data bit, has no
# wire in the SPEF and is left out of the count.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { return 1 }
        set pin [sta::get_port_pin $port]
    }
    set pins [$pin connected_pin_iterator]
    set found 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} { set found 1; break }
    }
    $pins finish
    return $found
}

set missing {}
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[loaded $name]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
set unannotated [llength $missing]
puts "flat: $unannotated drivers without parasitics, $unloaded more without a load"
set file [open [file join $out unannotated.txt] w]
puts $file [join $missing \n]
close $file
if {$unannotated > $::env(FLAT_MAX_UNANNOTATED)} {
    foreach name [lrange $missing 0 29] {
        puts "flat:   $name"
    }
    stop "$unannotated drivers without parasitics, allowance $::env(FLAT_MAX_UNANNOTATED), listed in unannotated.txt"
}

# ---------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------

# A register that no clock reaches, or two clocks at one, would drop or
# confuse its paths, so each of these fails the run. Scan inputs are
# unconstrained endpoints in func and the resets have no input delay
# (set_max_delay instead), so those are only counted.
set text [captured {check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops \
                        -no_input_delay -no_output_delay -unconstrained_endpoints}]
set file [open [file join $out check_setup.txt] w]
puts $file $text
close $file
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
foreach line [split $text \n] {
    if {[string match *Warning* $line] && ![regexp {unconstrained endpoint|missing set_(in|out)put_delay} $line]} {
        stop "check_setup: $line"
    }
}
set undelayed 0
foreach {-> count} [regexp -all -inline {There (?:is|are) (\d+) (?:input|output) ports? missing} $text] {
    incr undelayed $count
}
puts "flat: $unconstrained unconstrained endpoints, $undelayed ports without delay, listed in check_setup.txt"

# Only the reset synchronizers' first stages may go unconstrained. In
# shift the session times no clock through a clock gate whose test enable
# is held at 1, and every flop behind one would pass unseen.
set section ""
set unexpected {}
foreach line [split $text \n] {
    if {[string match Warning* $line]} {
        set section [expr {[string match "*unconstrained endpoint*" $line] ? "endpoints" : ""}]
        continue
    }
    set name [string trim $line]
    if {$section ne "endpoints" || $name eq ""} continue
    set allowed 0
    foreach pattern $::env(FLAT_UNCONSTRAINED_ALLOWED) {
        if {[string match $pattern $name]} { set allowed 1 }
    }
    if {!$allowed} { lappend unexpected $name }
}
if {[llength $unexpected]} {
    puts "flat: [llength $unexpected] unconstrained endpoints outside the allowance, first [lrange $unexpected 0 4]"
}

# ---------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------

# Slack in ps, empty where no path was timed
proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
    format %.1f $value
}

set setup_slack   [sta::worst_slack -max]
set hold_slack    [sta::worst_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
if {[ps $setup_slack] eq "" || [ps $hold_slack] eq ""} {
    stop "no constrained path: setup '$setup_slack', hold '$hold_slack'"
}

# Worst paths, each endpoint once, with the parts they start and end in
set file [open [file join $out worst_paths.tsv] w]
puts $file [join {check slack_ps startpoint endpoint from to} \t]
foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count $::env(FLAT_PATHS) \
                      -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        puts $file [join [list $check [ps [get_property $path slack]] [get_full_name $start] \
                              [get_full_name $end] [part $start] [part $end]] \t]
    }
}
close $file

# Worst slack of the endpoints in each part, to compare a copy's own
# paths with the block's timing alone
set file [open [file join $out part_slack.tsv] w]
puts $file [join {part setup_wns_ps hold_wns_ps} \t]
foreach name [concat top $instance_list] {
    set ends $members($name)
    if {$name eq "top"} {
        lappend ends {*}[all_outputs]
    }
    set worst {}
    if {![llength $ends]} continue
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -to $ends -group_path_count 1 -sort_by_slack] 0]
        lappend worst [expr {$path eq "" ? "" : [ps [get_property $path slack]]}]
    }
    puts $file [join [concat $name $worst] \t]
    puts "flat: part $name setup [lindex $worst 0] hold [lindex $worst 1]"
}
close $file

# Endpoints whose hold the ECO revision must mend: below FLAT_HOLD_NEED
# ps of slack, the hold uncertainty that the revision adds
set below {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(FLAT_HOLD_NEED) \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    dict incr below [part [get_property $path endpoint]]
}
set file [open [file join $out hold_need.tsv] w]
puts $file [join {part hold_need_ps endpoints_below} \t]
foreach name [concat top $instance_list] {
    set count [expr {[dict exists $below $name] ? [dict get $below $name] : 0}]
    puts $file [join [list $name $::env(FLAT_HOLD_NEED) $count] \t]
    puts "flat: part $name has $count endpoints below $::env(FLAT_HOLD_NEED) ps of hold slack"
}
close $file

report_checks -path_delay max -group_path_count $::env(FLAT_PATHS) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > [file join $out setup_paths.rpt]
report_checks -path_delay min -group_path_count $::env(FLAT_PATHS) -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > [file join $out hold_paths.rpt]

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

# Setup and hold are both judged at every corner.
set verdict PASS
if {$setup_slack < 0 || $hold_slack < 0 || [llength $unexpected]} {
    set verdict FAIL
}
set file [open [file join $out summary.tsv] w]
set header {mode corner setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing unannotated unconstrained leaf_cells verdict}
set values [list $mode $corner [ps $setup_slack] [ps [sta::total_negative_slack -max]] $setup_failing \
                 [ps $hold_slack] [ps [sta::total_negative_slack -min]] $hold_failing $unannotated $unconstrained \
                 $leaves $verdict]
puts $file [join $header \t]
puts $file [join $values \t]
close $file

puts "flat: [join $values \t]"
puts "FLAT TIMING $mode $corner $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
