#!/bin/bash
# ---------------------------------------------------------------------
# cases.sh   gate_library.awk on crafted good and bad libraries
# ---------------------------------------------------------------------

# The good library must come out as its expected copy; each bad one must
# fail with its own reason.

set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/flat_gate
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

check() {
  local name=$1 expected=$2 output verdict
  output=$(awk -v name=$name -f flow/scripts/gate_library.awk ${cases}_$name.lib 2>&1 > "$work/$name.lib")
  local code=$?
  if [ "$expected" = PASS ]; then
    [ $code -eq 0 ] && cmp -s "$work/$name.lib" ${cases}_good_expected.lib && verdict=ok || verdict=WRONG
  else
    [ $code -ne 0 ] && [[ $output == *"$expected"* ]] && verdict=ok || verdict=WRONG
  fi
  printf '%-14s %-6s %s\n' "$name" "$verdict" "$(tail -1 <<< "$output")"
  [ $verdict = ok ] || status=1
}

check good         PASS
check no_gclk      "gate without a GCLK pin"
check no_condition "gate without conditions on GCLK"
check none         "no clock gate in"

if [ $status -eq 0 ]; then echo "gate library cases: PASS"; else echo "gate library cases: FAIL"; fi
exit $status
