#!/bin/bash
# ---------------------------------------------------------------------
# cases.sh   register merge check on the design and on bad inputs
# ---------------------------------------------------------------------

# The bad inputs are made here from the design's RTL: a copy of the
# error unit whose local tag loads the inverse of the epoch at a start,
# so that its bit 6 is no longer the other tags' flip-flop, a register
# name that does not exist, and a file list that names a missing file.
# Each must fail with its own reason.

set -u
cd "$(dirname "$0")/../.."

design=designs/prec_cluster.json
group="local_tag_q[6],upstream_tag_q[6],downstream_tag_q[6]"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

check() {
  local name=$1 expected=$2
  shift 2
  local output closing verdict
  output=$(bash scripts/register_merge/run.sh "$@" 2>&1)
  closing=$(tail -1 <<< "$output")
  if [ "$expected" = PASS ]; then
    [ "$closing" = "register merge: PASS" ] && verdict=ok || verdict=WRONG
  else
    [[ $closing == "register merge: FAIL "*"$expected"* ]] && verdict=ok || verdict=WRONG
  fi
  printf '%-16s %-6s %s\n' "$name" "$verdict" "$closing"
  if [ $verdict != ok ]; then
    echo "$output" | tail -10 | sed 's/^/    /'
    status=1
  fi
}

# The design
check design        PASS "$design" prec_error_unit "$group"

# The local tag loads the inverse of the epoch
mkdir -p "$work/rtl"
sed 's/local_tag_q      <= {epoch, 6'"'"'d0};/local_tag_q      <= {~epoch, 6'"'"'d0};/' \
  rtl/prec_error_unit.sv > "$work/rtl/prec_error_unit.sv"
if cmp -s rtl/prec_error_unit.sv "$work/rtl/prec_error_unit.sv"; then
  echo "inverse_epoch    WRONG  the edit did not apply to rtl/prec_error_unit.sv"
  status=1
else
  python3 - "$design" "$work" > "$work/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] + "/rtl/prec_error_unit.sv" if f == "rtl/prec_error_unit.sv" else f
                   for f in design["files"]]
print(json.dumps(design))
PY
  check inverse_epoch "a group is not one flip-flop" "$work/design.json" prec_error_unit "$group"
fi

# A name that is no signal, and a missing file
check no_signal     "no such signal" "$design" prec_error_unit "local_tag_q[6],spare_tag_q[6]"
python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['files'].append('rtl/missing.sv'); print(json.dumps(d))" \
  "$design" > "$work/missing.json"
check missing_file  "not found" "$work/missing.json" prec_error_unit "$group"

[ $status -eq 0 ] && echo "register merge cases: PASS" || echo "register merge cases: FAIL"
exit $status
