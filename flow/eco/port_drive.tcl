# ---------------------------------------------------------------------
# port_drive.tcl   output ports keep the base's drive through an ECO
# ---------------------------------------------------------------------

# The level above times an output port through the view's clock-to-output
# arc, whose last stage is the port driver's own library table at the
# load that the level above puts on the port. The level's constraints
# load every output with 10 fF, so a weaker driver that a repair puts on
# a port would cost more above than the level's own timing shows. The
# rule was written for run 023's chain hop, whose node view read 32.1 ps
# more where the node's own timing grew by 7.6 ps; run 024 found that
# cause in the view writer instead (flow/eco/handoff.tcl), and the node's
# ECO stage resized no port driver under this rule. It stays as a guard.
#
# port_drivers records each output port's driver master; keep_port_drive
# resizes a driver whose drive label is below the record's to the
# smallest master of its own family and Vt at or above it; weaker_ports
# lists the ports still below their record, which fails the stage. The
# drive label is the library's strength in the master's name (BUFx12f is
# 12, NAND2x1p5 is 1.5, NAND2xp5 is 0.5). Registers and dont-touch cells
# are not resized.
# flow/eco/port_drive_test.tcl runs these on a crafted netlist.

proc drive_parts {master} {
  if {![regexp {^(.+?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(R|L|SL)$} $master -> family whole part fast vt]
      || ($whole eq "" && $part eq "")} {
    return {}
  }
  if {$whole eq ""} { set whole 0 }
  set drive [expr {$part eq "" ? double($whole) : double("$whole.$part")}]
  list $family $drive $vt
}

proc port_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# port name -> driver master, for every output port driven by a cell
proc port_drivers {block} {
  set record {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set inst [port_driver $bterm]
    if {$inst eq "NULL"} continue
    dict set record [$bterm getName] [[$inst getMaster] getName]
  }
  return $record
}

proc dont_use_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Smallest master of the family and Vt with a drive at or above need;
# the strongest one where none reaches it
proc drive_master {family vt need} {
  set best {}
  set strongest {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set parts [drive_parts $name]
      if {$parts eq {} || [dont_use_master $name]} continue
      lassign $parts f drive v
      if {$f ne $family || $v ne $vt} continue
      if {[get_lib_cells -quiet $name] eq ""} continue
      if {$drive >= $need && ($best eq {} || $drive < [lindex $best 0]
                              || ($drive == [lindex $best 0] && $name < [lindex $best 1]))} {
        set best [list $drive $name]
      }
      if {$strongest eq {} || $drive > [lindex $strongest 0]} { set strongest [list $drive $name] }
    }
  }
  if {$best ne {}} { return [lindex $best 1] }
  lindex $strongest 1
}

proc registered {inst} {
  expr {[llength [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]] > 0}
}

# Ports whose driver is below the record: {port instance master recorded}
proc weaker_ports {block record} {
  set weaker {}
  dict for {port recorded} $record {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "port $port of the record not found" }
    set inst [port_driver $bterm]
    if {$inst eq "NULL"} { error "port $port has no driver" }
    set master [[$inst getMaster] getName]
    set now [drive_parts $master]
    set was [drive_parts $recorded]
    if {$now eq {} || $was eq {}} continue
    if {[lindex $now 1] < [lindex $was 1]} { lappend weaker [list $port [$inst getName] $master $recorded] }
  }
  return $weaker
}

# Resizes the drivers of the weaker ports; returns {instance old new} each
proc keep_port_drive {block record} {
  set resized {}
  foreach entry [weaker_ports $block $record] {
    lassign $entry port name master recorded
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [registered $inst]} continue
    lassign [drive_parts $master] family drive vt
    set need [lindex [drive_parts $recorded] 1]
    set target [drive_master $family $vt $need]
    if {$target eq "" || $target eq $master} continue
    replace_cell $name $target
    lappend resized [list $name $master $target]
  }
  return $resized
}
