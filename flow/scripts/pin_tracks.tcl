# ---------------------------------------------------------------------
# pin_tracks.tcl   port pins moved onto their layer's routing tracks
# ---------------------------------------------------------------------

# A pin placed a whole micron from its neighbour can fall between tracks:
# the router found no access to clk_axi_phase, 1 um from clk on M5
# (DRT-0255). Every port pin is moved to the nearest track of its layer
# across the edge it sits on, which leaves pins already on track alone.
set block [ord::get_db_block]
set moved 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set grid  [$block findTrackGrid $layer]
      if {$grid eq "NULL"} continue
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      set nearest $centre
      set best -1
      foreach track $tracks {
        set distance [expr {abs($track - $centre)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $track
        }
      }
      if {$nearest == $centre} continue
      set shift [expr {$nearest - $centre}]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      odb::dbBox_destroy $box
      if {$vertical} {
        odb::dbBox_create $pin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
      } else {
        odb::dbBox_create $pin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
      }
      utl::info FLW 861 [format "%s moved %.3f um onto a %s track." [$term getName] \
        [expr {$shift / double([$block getDbUnitsPerMicron])}] [$layer getName]]
      incr moved
    }
  }
}
utl::info FLW 862 "$moved port pins moved onto tracks."
