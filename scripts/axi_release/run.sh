#!/bin/bash
# ---------------------------------------------------------------------
# run.sh   AXI reset release simulation of the cluster in Icarus
# ---------------------------------------------------------------------

# A patch given as the argument is applied to a copy of rtl/ first, so
# that the check can be seen to fail on a bad design.

set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "axi release: $*"
  echo "axi release: 0 passed, 1 failed"
  exit 1
}

work=${AXI_RELEASE_WORK:-build/verif/axi_release}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
patch_file=${1:-}

# Tools and inputs
command -v iverilog > /dev/null || fail "iverilog not found on PATH"
command -v vvp > /dev/null || fail "vvp not found on PATH"
[ -f "$icg_model" ] || fail "kit cell model $icg_model not found"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/prec_cluster.json"))["files"]))') \
  || fail "cannot read the design's file list"

rm -rf "$work"
mkdir -p "$work"
source_root=.

# Bad input: the RTL with a patch applied
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "patch $patch_file not found"
  mkdir -p "$work/copy"
  cp -r rtl "$work/copy/rtl"
  patch --quiet -p1 -d "$work/copy" < "$patch_file" || fail "patch $patch_file does not apply"
  source_root=$work/copy
  echo "axi release: RTL patched with $patch_file"
fi

sources=""
for file in $rtl_files; do
  sources="$sources $source_root/$file"
done

# Compile and run
iverilog -g2012 -o "$work/axi_release.vvp" -s prec_axi_release_tb \
  $source_root/rtl/macros/*.sv "$icg_model" $sources tb/prec_axi_release_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }
timeout 300 vvp -n "$work/axi_release.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

# Verdict from the closing line
closing=$(grep -E '^axi release: [0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -1)
[ -n "$closing" ] || fail "no closing line in $work/sim.log"
failed=$(echo "$closing" | sed -E 's/.* ([0-9]+) failed$/\1/')
[ "$failed" -eq 0 ] || exit 1
exit 0
