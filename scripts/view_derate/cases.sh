#!/bin/bash
# ---------------------------------------------------------------------
# cases.sh   derate corrections on crafted good and bad inputs
# ---------------------------------------------------------------------

# Every bad case must fail with its own reason, so a case that fails
# early for another cause does not count.

set -u
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
cases=tests/cases/view_derate
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

check() {
  local name=$1 expected=$2 lib=$3 table=$4
  shift 4
  local output closing verdict
  output=$($python scripts/view_derate/derate_checks.py --clock-pin clk --corrections "$table" "$@" \
             "$lib" "$work/$name.lib" 2>&1)
  closing=$(tail -1 <<< "$output")
  if [ "$expected" = PASS ]; then
    [ "$closing" = "derate checks: PASS" ] && cmp -s "$work/$name.lib" ${cases}_good_expected.lib \
      && verdict=ok || verdict=WRONG
  else
    [[ $closing == "derate checks: FAIL "*"$expected"* ]] && [ ! -e "$work/$name.lib" ] \
      && verdict=ok || verdict=WRONG
  fi
  printf '%-12s %-6s %s\n' "$name" "$verdict" "$closing"
  if [ $verdict != ok ]; then
    echo "$output" | tail -20 | sed 's/^/    /'
    status=1
  fi
}

# Good inputs
check good      PASS                              ${cases}_good.lib ${cases}_good.tsv

# Libraries
check unparsed  "can't parse"                     ${cases}_unparsed.lib ${cases}_minimal.tsv
check unclosed  "is never closed"                 ${cases}_unclosed.lib ${cases}_minimal.tsv
check falling   "setup_falling arc"               ${cases}_falling.lib ${cases}_minimal.tsv
check related   "from scan_clk"                   ${cases}_related.lib ${cases}_minimal.tsv
check table     "is a table"                      ${cases}_table.lib ${cases}_minimal.tsv

# Correction tables
check missing   "is not in the library"           ${cases}_good.lib ${cases}_missing_pin.tsv
check uncovered "has no correction"               ${cases}_good.lib ${cases}_uncovered.tsv
check margin    "152.00000 measured"              ${cases}_good.lib ${cases}_margin.tsv
check edge      "but corrections for fall, rise"  ${cases}_good.lib ${cases}_edge.tsv
check kept      "both corrected and kept"         ${cases}_good.lib ${cases}_good.tsv --keep valid:setup
check absent    "strobe is not in the library"    ${cases}_good.lib ${cases}_good.tsv --keep strobe:hold

[ $status -eq 0 ] && echo "derate check cases: PASS" || echo "derate check cases: FAIL"
exit $status
