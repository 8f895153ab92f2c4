#!/bin/bash
# ---------------------------------------------------------------------
# cases.sh   scan proof on crafted good and bad inputs
# ---------------------------------------------------------------------

# Every bad case must fail with its own reason, so a case that fails
# early for another cause does not count.

set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/scan_proof
node=${cases}_node_good.v
cluster=${cases}_cluster_good.v
sdc=${cases}_func_good.sdc
status=0

check() {
  local name=$1 expected=$2
  shift 2
  local output closing verdict
  output=$(bash scripts/scan_proof/run.sh "$@" 2>&1)
  closing=$(tail -1 <<< "$output")
  if [ "$expected" = PASS ]; then
    [ "$closing" = "scan proof: PASS" ] && verdict=ok || verdict=WRONG
  else
    [[ $closing == "scan proof: FAIL "*"$expected"* ]] && verdict=ok || verdict=WRONG
  fi
  printf '%-22s %-6s %s\n' "$name" "$verdict" "$closing"
  if [ $verdict != ok ]; then
    echo "$output" | tail -20 | sed 's/^/    /'
    status=1
  fi
}

# Good inputs
check good                PASS "$node" "$cluster" "$sdc"

# Node netlists
check node_d_pin          "reaches pin D of"        ${cases}_node_d_pin.v "$cluster" "$sdc"
check node_logic          "reaches pin B of"        ${cases}_node_logic.v "$cluster" "$sdc"
check node_output         "reaches output port"     ${cases}_node_output.v "$cluster" "$sdc"
check node_se_inverted    "odd count of inverters"  ${cases}_node_se_inverted.v "$cluster" "$sdc"
check node_positional     "connects by position"    ${cases}_node_positional.v "$cluster" "$sdc"
check node_missing        "not found"               ${cases}_node_missing.v "$cluster" "$sdc"

# Scan flop libraries
check seq_si_leak         "depends on SI"           "$node" "$cluster" "$sdc" --seq-lib ${cases}_seq_si_leak.lib
check seq_unparsed        "unclosed parenthesis"    "$node" "$cluster" "$sdc" --seq-lib ${cases}_seq_unparsed.lib

# Cluster netlists
check cluster_se_inverted "odd count of inverters"  "$node" ${cases}_cluster_se_inverted.v "$sdc"
check cluster_se_gated    "driven through pin Y of" "$node" ${cases}_cluster_se_gated.v "$sdc"

# Constraints
check func_no_case        "does not hold scan_en"   "$node" "$cluster" ${cases}_func_no_case.sdc
check func_both           "unrecognised false path" "$node" "$cluster" ${cases}_func_both.sdc
check func_wide           "extra u_node0/scan_en"   "$node" "$cluster" ${cases}_func_wide.sdc

[ $status -eq 0 ] && echo "scan proof cases: PASS" || echo "scan proof cases: FAIL"
exit $status
