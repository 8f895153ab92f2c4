# ---------------------------------------------------------------------
# pins.tcl   node pin regions by interface
# ---------------------------------------------------------------------

# Port names of the given patterns, bus bits in index order
proc ports {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# A stretch of an edge, given as shares of its length
proc span {edge from to} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set size  [expr {$edge in {top bottom} ? [$die dx] : [$die dy]}]
  set length [expr {$size / double([$block getDbUnitsPerMicron])}]
  format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# Each interface keeps its bits together and in order. North and south
# pins are on M5, west pins on M4, two tracks apart.

# ---------------------------------------------------------------------
# North edge
# ---------------------------------------------------------------------

# Error broadcast, command bus and status on the west part
set_io_pin_constraint -region [span top 0.02 0.40] -group -order \
  -pin_names [concat [ports err_*] [ports cmd_*] [ports done_*]]

# Clock, reset, strap and scan in the middle
set_io_pin_constraint -region [span top 0.42 0.56] -group -order \
  -pin_names [concat [ports clk] [ports rst_n] [ports position*] [ports scan_*]]

# Chain input at the east end
set_io_pin_constraint -region [span top 0.58 0.98] -group -order \
  -pin_names [ports chain_in_*]

# ---------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------

# Chain output near the north end, above the channel store band
set_io_pin_constraint -region [span left 0.72 0.98] -group -order \
  -pin_names [ports chain_out_*]

# ---------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------

# Channel load on the west half, precoded output on the east half. The
# output pins start east of the middle SRAM pair, at the foot of the east
# channel, so that the output registers and port buffers stand in the
# channel rather than in the narrow strip below the pair, where global
# routing overflowed by 32 to 40.
set_io_pin_constraint -region [span bottom 0.02 0.48] -group -order \
  -pin_names [ports chl_*]
set_io_pin_constraint -region [span bottom 0.64 0.98] -group -order \
  -pin_names [ports xout_*]
