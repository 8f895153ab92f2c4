#!/bin/bash
# ---------------------------------------------------------------------
# run.sh   area report of one level's database
# ---------------------------------------------------------------------

# A limit tightened below the design's figure (--slvt-limit 0) must
# make the check fail.

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "area: FAIL  $*"
  echo "AREA REPORT FAIL"
  exit 1
}

usage() {
  cat << 'EOF'
usage: run.sh DATABASE REPORT_TSV [options]
  --slvt-limit PCT     highest SLVT share of the standard cells, default 25
  --hold-limit PCT     hold-buffer share of standard-cell area to stay under, default 10
  --hold-names REGEXP  instance names of hold buffers, default every name
                       that the flow's and the ECO stages' hold repair give
EOF
  fail "$*"
}

[ $# -ge 2 ] || usage "no database or report given"
database=$1
report=$2
shift 2

slvt_limit=25
hold_limit=10
# repair_timing names its buffers holdN, the top's shift hold repair
# shift_hold_N_K, and the ECO stages eco_hold_* and eco_fix_hold_*.
hold_names='^(hold[0-9]+|shift_hold_[0-9]+_[0-9]+|eco_hold_[0-9]+(_[0-9]+)?|eco_fix_hold_[0-9]+(_[0-9]+)?)$'
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage "option $1 needs a value"
  case $1 in
    --slvt-limit) slvt_limit=$2 ;;
    --hold-limit) hold_limit=$2 ;;
    --hold-names) hold_names=$2 ;;
    *) usage "unknown option $1" ;;
  esac
  shift 2
done

# Tools and inputs
command -v openroad > /dev/null || fail "openroad not found on PATH"
[ -f "$database" ] || fail "database $database not found"
mkdir -p "$(dirname "$report")"
rm -f "$report"
log=${report%.tsv}.log

AREA_DB=$database AREA_TSV=$report AREA_SLVT_PCT=$slvt_limit AREA_HOLD_PCT=$hold_limit \
AREA_HOLD_NAMES=$hold_names \
  timeout 600 openroad -no_init -no_splash -exit -threads 1 scripts/area_report/area_report.tcl \
  > "$log" 2>&1
status=$?
grep '^area: \|^AREA REPORT' "$log"

# Verdict from the closing line and the report
closing=$(grep -E '^AREA REPORT (PASS|FAIL)$' "$log" | tail -1)
[ -n "$closing" ] || { tail -20 "$log"; fail "no closing line in $log (openroad exited with $status)"; }
[ "$closing" = "AREA REPORT PASS" ] && [ $status -eq 0 ] || exit 1
[ -s "$report" ] || fail "$report was not written"
exit 0
