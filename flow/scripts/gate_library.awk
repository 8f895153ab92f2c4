# ---------------------------------------------------------------------
# gate_library.awk   Liberty copy without conditions on clock gate outputs
# ---------------------------------------------------------------------

# Reads a Liberty library and writes it again with the when and sdf_cond
# attributes taken off the GCLK pin of every integrated clock gate
# (flat timing's run.sh and the top's shift view, grt_hold.tcl, give the
# reason). Every other line stays as it is. Exits 1,
# with the reason on standard error, when the library holds no gate, a
# gate has no GCLK pin, or a gate's GCLK pin has no condition to take off.

/^[[:space:]]*cell[[:space:]]*\(/ { finish(); cell = $0; gate = 0; gclk = 0; in_gclk = 0; removed = 0 }
/clock_gating_integrated_cell/ { gate = 1; gates++ }
/^[[:space:]]*pin[[:space:]]*\(/ { in_gclk = gate && ($0 ~ /\(GCLK\)/); if (in_gclk) gclk = 1 }
in_gclk && /^[[:space:]]*(when|sdf_cond)[[:space:]]*:/ { removed++; total++; next }
{ print }

function finish() {
  if (gate && !gclk) { print "gate without a GCLK pin: " cell > "/dev/stderr"; bad = 1 }
  if (gate && gclk && !removed) { print "gate without conditions on GCLK: " cell > "/dev/stderr"; bad = 1 }
}

END {
  finish()
  if (!gates) { print "no clock gate in " name > "/dev/stderr"; bad = 1 }
  if (bad) exit 1
  print name ": " gates " gates, " total " conditions taken off" > "/dev/stderr"
}
