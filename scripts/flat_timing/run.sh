#!/bin/bash
# ---------------------------------------------------------------------
# run.sh   flat timing of the cluster and its nodes
# ---------------------------------------------------------------------

# A SPEF that is missing (--node-spef build/none.spef) or does not match
# its netlist must make the run fail.

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "flat: FAIL  $*"
  echo "FLAT TIMING FAIL"
  exit 1
}

usage() {
  cat << 'EOF'
usage: run.sh --out DIR [options]
  --top-netlist FILE      top's final netlist
  --node-netlist FILE     node's final netlist
  --top-spef FILE         top's parasitics for every corner
  --node-spef FILE        node's parasitics for every corner, read once a copy
  --top-spef-CORNER FILE  and --node-spef-CORNER FILE for one corner
  --modes LIST            default "func shift"
  --corners LIST          default "slow fast"
  --sdc-pattern PATTERN   SDC path, MODE standing for the mode's name
  --top NAME              top module, default prec_cluster
  --block NAME            block module, default prec_node
  --instances LIST        the block's copies, default u_node0 to u_node3
  --liberty-CORNER LIST   Liberty files in place of the flow's lists
  --max-unannotated N     loaded drivers allowed without parasitics, default 0
  --unconstrained LIST    endpoint patterns allowed to go unconstrained,
                          default the reset synchronizers' first stages
  --paths N               worst paths reported for each check, default 10
  --hold-need PS          hold slack that the ECO revision needs, default 5
EOF
  fail "$*"
}

flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=
top=prec_cluster
block=prec_node
instances="u_node0 u_node1 u_node2 u_node3"
top_netlist=build/cluster/results/asap7/prec_cluster/base/6_final.v
node_netlist=build/node/results/asap7/prec_node/base/6_final.v
modes="func shift"
corners="slow fast"
sdc_pattern=constraints/prec_cluster_MODE.sdc
max_unannotated=0
unconstrained='*reset*sync/stage1_q*/D'
paths=10
hold_need=5
declare -A top_spef node_spef liberty

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage "option $1 needs a value"
  case $1 in
    --out)             out=$2 ;;
    --top)             top=$2 ;;
    --block)           block=$2 ;;
    --instances)       instances=$2 ;;
    --top-netlist)     top_netlist=$2 ;;
    --node-netlist)    node_netlist=$2 ;;
    --top-spef)        top_spef[all]=$2 ;;
    --node-spef)       node_spef[all]=$2 ;;
    --top-spef-*)      top_spef[${1#--top-spef-}]=$2 ;;
    --node-spef-*)     node_spef[${1#--node-spef-}]=$2 ;;
    --liberty-*)       liberty[${1#--liberty-}]=$2 ;;
    --modes)           modes=$2 ;;
    --corners)         corners=$2 ;;
    --sdc-pattern)     sdc_pattern=$2 ;;
    --max-unannotated) max_unannotated=$2 ;;
    --unconstrained)   unconstrained=$2 ;;
    --paths)           paths=$2 ;;
    --hold-need)       hold_need=$2 ;;
    *) usage "unknown option $1" ;;
  esac
  shift 2
done
[ -n "$out" ] || usage "no --out folder given"

# ---------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------

command -v sta > /dev/null || fail "sta not found on PATH"
[[ $max_unannotated =~ ^[0-9]+$ ]] || fail "--max-unannotated is not a count: $max_unannotated"
[[ $paths =~ ^[1-9][0-9]*$ ]] || fail "--paths is not a count: $paths"

for file in "$top_netlist" "$node_netlist"; do
  [ -s "$file" ] || fail "netlist $file not found"
done
for mode in $modes; do
  sdc=${sdc_pattern//MODE/$mode}
  [ -s "$sdc" ] || fail "SDC $sdc of mode $mode not found"
done

spef_of() {
  local -n table=$1
  echo "${table[$2]:-${table[all]:-}}"
}
for corner in $corners; do
  [ "$corner" = slow ] || [ "$corner" = fast ] || fail "unknown corner $corner, expected slow or fast"
  for level in top node; do
    spef=$(spef_of ${level}_spef "$corner")
    [ -n "$spef" ] || fail "no $level SPEF given for the $corner corner"
    [ -s "$spef" ] || fail "$level SPEF $spef for the $corner corner not found"
  done
done

mkdir -p "$out"
rm -rf "$out/summary.tsv" "$out/inputs.txt" "$out/liberty" "$out/liberty.log"

# Liberty of each corner: the flow's lists for both levels, without the
# node's own views, since its netlist stands in for them.
flow_libraries() {
  local variable=$1 config list
  for config in flow/prec_node/config.mk flow/prec_cluster/config.mk; do
    list=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=$config \
             WORK_HOME="$out/orfs" "print-$variable" 2> /dev/null | sed -n "s/^$variable: //p")
    [ -n "$list" ] || return 1
    echo "$list"
  done
}
for corner in $corners; do
  if [ -z "${liberty[$corner]:-}" ]; then
    variable=$([ "$corner" = slow ] && echo SLOW_LIB_FILES || echo FAST_LIB_FILES)
    list=$(flow_libraries $variable) || fail "the flow's $variable could not be read"
    liberty[$corner]=$(echo $list | tr ' ' '\n' | grep -v "/${block}_[a-z]*\.lib$" | awk '!seen[$0]++' | tr '\n' ' ')
  fi
  for file in ${liberty[$corner]}; do
    [ -s "$file" ] || fail "Liberty $file of the $corner corner not found"
  done
done

# Clock gates. The platform's integrated clock gates carry the falling
# edge from CLK to GCLK in two arcs with conditions on ENA and SE, and the
# rising edge only in an arc without one. sta takes such an arc as the
# default of the conditional ones and disables it as soon as a condition
# holds by case analysis: in shift (SE at 1 on every gate) no rising clock
# edge passes a gate, and every register behind one goes untimed (41,912
# endpoints on run 021). The sessions read a copy of each library that
# holds clock gates, with the conditions taken off the GCLK pin's groups;
# delays and every other line stay as they are. A library whose gates
# lose no condition, or a gate without a GCLK pin, fails the run.
gate_library() {
  local file=$1 copy=$2
  local reader=cat
  [[ $file == *.gz ]] && reader="gzip -dc"
  $reader "$file" | awk -v name="$file" -f flow/scripts/gate_library.awk > "$copy"
}
for corner in $corners; do
  list=
  for file in ${liberty[$corner]}; do
    reader=cat
    [[ $file == *.gz ]] && reader="gzip -dc"
    if $reader "$file" | grep -q clock_gating_integrated_cell; then
      copy=$out/liberty/$(basename "${file%.gz}")
      mkdir -p "$out/liberty"
      gate_library "$file" "$copy" 2>> "$out/liberty.log" || fail "clock gates of $file: $(tail -1 "$out/liberty.log")"
      file=$copy
    fi
    list="$list $file"
  done
  liberty[$corner]=${list# }
done

# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------

summary=$out/summary.tsv
printf 'mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing\tunannotated\tunconstrained\tleaf_cells\tverdict\n' > "$summary"
{
  echo "top netlist     $top_netlist"
  echo "node netlist    $node_netlist"
  echo "instances       $instances"
} > "$out/inputs.txt"

failed=0
for mode in $modes; do
  for corner in $corners; do
    run=$out/${mode}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    {
      echo "$mode $corner sdc       ${sdc_pattern//MODE/$mode}"
      echo "$mode $corner top spef  $(spef_of top_spef "$corner")"
      echo "$mode $corner node spef $(spef_of node_spef "$corner")"
      echo "$mode $corner liberty   ${liberty[$corner]}"
    } >> "$out/inputs.txt"

    echo "flat: $mode $corner"
    start=$SECONDS
    env -u SCAN_PINS_FREE \
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="${liberty[$corner]}" \
      FLAT_TOP=$top FLAT_TOP_NETLIST=$top_netlist FLAT_BLOCK=$block FLAT_BLOCK_NETLIST=$node_netlist \
      FLAT_INSTANCES="$instances" FLAT_TOP_SPEF="$(spef_of top_spef "$corner")" \
      FLAT_BLOCK_SPEF="$(spef_of node_spef "$corner")" FLAT_SDC="${sdc_pattern//MODE/$mode}" \
      FLAT_OUT=$run FLAT_PATHS=$paths FLAT_MAX_UNANNOTATED=$max_unannotated FLAT_HOLD_NEED=$hold_need \
      FLAT_UNCONSTRAINED_ALLOWED="$unconstrained" \
      timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing/flat_timing.tcl \
      > "$run/sta.log" 2>&1
    status=$?
    grep '^flat: ' "$run/sta.log" | head -40
    echo "flat: $mode $corner took $((SECONDS - start)) s, sta exited with $status"

    closing=$(grep -E "^FLAT TIMING $mode $corner (PASS|FAIL)$" "$run/sta.log" | tail -1)
    if [ "$closing" = "FLAT TIMING $mode $corner PASS" ] && [ $status -eq 0 ] && [ -s "$run/summary.tsv" ]; then
      tail -n 1 "$run/summary.tsv" >> "$summary"
    elif [ -s "$run/summary.tsv" ]; then
      tail -n 1 "$run/summary.tsv" >> "$summary"
      failed=1
    else
      [ -n "$closing" ] || tail -5 "$run/sta.log"
      printf '%s\t%s\t-\t-\t-\t-\t-\t-\t-\t-\t-\tFAIL\n' "$mode" "$corner" >> "$summary"
      failed=1
    fi
  done
done

column -t -s $'\t' "$summary"
[ $failed -eq 0 ] || { echo "FLAT TIMING FAIL"; exit 1; }
echo "FLAT TIMING PASS"
exit 0
