#!/bin/bash
# ---------------------------------------------------------------------
# cases.sh   area report on crafted databases
# ---------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."
work=build/area_cases
rm -rf "$work"
mkdir -p "$work"
failures=0

fail() {
  echo "area cases: FAIL  $*"
  failures=$((failures + 1))
}

command -v openroad > /dev/null || { echo "area cases: FAIL  openroad not found"; echo "AREA CASES FAIL"; exit 1; }
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME

# Databases
for top in area_case area_case_bad; do
  CASE_NETLIST=scripts/area_report/cases/$top.v CASE_TOP=$top CASE_ODB=$work/$top.odb \
    timeout 120 openroad -no_init -no_splash -exit scripts/area_report/cases/make_db.tcl \
    > "$work/$top.db.log" 2>&1
  [ -s "$work/$top.odb" ] || { tail -5 "$work/$top.db.log"; echo "area cases: FAIL  $top.odb not written"; echo "AREA CASES FAIL"; exit 1; }
done

# Six hold buffers of six repairs' names, eco_holder not among them
bash scripts/area_report/run.sh $work/area_case.odb $work/names.tsv --hold-limit 100 --slvt-limit 100 > $work/names.out
status=$?
cat $work/names.out
[ $status -eq 0 ] || fail "loose limits did not pass"
grep -q $'\thold_buffer_area_pct\t.*\tpass\t6 buffers named' $work/names.tsv || fail "six hold buffers not counted"

# The default limit must fail on a case that is mostly hold buffers
bash scripts/area_report/run.sh $work/area_case.odb $work/limit.tsv > $work/limit.out
[ $? -ne 0 ] && grep -q 'FAIL  hold_buffer_area_pct' $work/limit.out || fail "a 76% hold-buffer share passed"

# A cell named like a hold buffer that is no buffer must fail
bash scripts/area_report/run.sh $work/area_case_bad.odb $work/bad.tsv --hold-limit 100 --slvt-limit 100 > $work/bad.out
[ $? -ne 0 ] && grep -q 'no buffer' $work/bad.out || fail "an inverter named eco_hold_9 was not refused"

if [ $failures -eq 0 ]; then
  echo "AREA CASES PASS"
else
  echo "AREA CASES FAIL"
  exit 1
fi
