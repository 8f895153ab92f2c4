#!/bin/bash
# ---------------------------------------------------------------------
# run.sh   scan_in false-path proof on final netlists
# ---------------------------------------------------------------------

set -u

fail() {
  echo "scan proof: FAIL $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: run.sh NODE_NETLIST CLUSTER_NETLIST FUNC_SDC [--seq-lib FILE]"

# Tools and inputs
python=${PYTHON_EXE:-python3}
command -v "$python" > /dev/null || fail "$python not found"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
[ -d "$platform/lib/NLDM" ] || fail "no Liberty folder under $platform"
for input in "$1" "$2" "$3"; do
  [ -s "$input" ] || fail "$input not found or empty"
done

output=$(timeout 300 "$python" "$(dirname "$0")/scan_proof.py" --platform "$platform" "$@" 2>&1)
status=$?
echo "$output"

# Verdict from the closing line and the exit status
closing=$(tail -1 <<< "$output")
[ $status -ne 124 ] || fail "scan_proof.py timed out"
case $closing in
  "scan proof: PASS") [ $status -eq 0 ] || fail "scan_proof.py passed but exited with $status" ;;
  "scan proof: FAIL "*) exit 1 ;;
  *) fail "scan_proof.py exited with $status and no verdict" ;;
esac
