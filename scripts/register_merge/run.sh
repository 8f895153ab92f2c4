#!/bin/bash
# ---------------------------------------------------------------------
# run.sh   registers of the RTL that synthesis keeps as one flip-flop
# ---------------------------------------------------------------------

# usage: run.sh DESIGN_JSON MODULE GROUP [GROUP ...]
#   DESIGN_JSON  the design's file list (designs/prec_cluster.json)
#   MODULE       the module that holds the registers
#   GROUP        register bits that must be one flip-flop, joined by
#                commas: local_tag_q[6],upstream_tag_q[6],downstream_tag_q[6]
#
# Yosys reads the RTL with the module on top, maps it to single-bit
# gates without a cell library and merges cells with the same type,
# parameters and inputs (opt_merge -share_all). Bits that end on one
# net, driven by one flip-flop, load the same value under the same
# enable on the same clock edge, so they hold the same value from their
# first load on. The check passes when every group is one flip-flop's
# output. It stands in where sign-off's rtl check leaves such registers
# without a partner in the final netlist (signoff/pending gives the
# row). A missing tool, file, name or table fails.

set -u
cd "$(dirname "$0")/../.."

fail() { echo "register merge: FAIL $*"; exit 1; }

[ $# -ge 3 ] || fail "usage: run.sh DESIGN_JSON MODULE GROUP [GROUP ...]"
design=$1
module=$2
shift 2
command -v yosys > /dev/null || fail "yosys not found on PATH"
command -v python3 > /dev/null || fail "python3 not found on PATH"
[ -f "$design" ] || fail "design file list $design not found"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read the file list of $design"
for file in $files; do
  [ -f "$file" ] || fail "RTL file $file not found"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/merge.ys" <<YOSYS
read_slang $files --top $module
hierarchy -top $module
proc
flatten
opt
techmap
opt
opt_merge -share_all
opt_clean
write_json $work/merged.json
YOSYS

if ! timeout 600 yosys -q -s "$work/merge.ys" > "$work/yosys.log" 2>&1; then
  tail -10 "$work/yosys.log"
  fail "yosys stopped"
fi
python3 scripts/register_merge/merge.py "$work/merged.json" "$module" "$@"
