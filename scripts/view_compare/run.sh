#!/bin/bash
# ---------------------------------------------------------------------
# run.sh   a level's hand-off views against the views its parent read
# ---------------------------------------------------------------------

# Usage: run.sh LEVEL HANDOFF_FOLDER VIEW_FOLDER
# The node's hand-off Liberty views (flow/eco/handoff.tcl) and the views
# that the top is built on (flow/scripts/write_views.tcl) come from two
# scripts on the same routed database, so they must be equal byte for
# byte. Run 024 found them apart: the hand-off arcs carried the node's
# 10 fF output load. A missing view fails. The closing line is
# "view compare: PASS" or "view compare: FAIL ...".

set -u
level=$1 handoff=$2 views=$3
failed=()
for corner in slow typical fast; do
  name=${level}_$corner.lib
  if [ ! -s "$handoff/$name" ] || [ ! -s "$views/$name" ]; then
    echo "$name: missing in $handoff or $views"
    failed+=("$corner")
  elif cmp -s "$handoff/$name" "$views/$name"; then
    echo "$name: equal"
  else
    echo "$name: differs, first lines:"
    diff "$handoff/$name" "$views/$name" | head -8 | sed 's/^/    /'
    failed+=("$corner")
  fi
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "view compare: PASS"
else
  echo "view compare: FAIL ${failed[*]}"
  exit 1
fi
