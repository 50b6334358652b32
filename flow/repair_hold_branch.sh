#!/usr/bin/env bash
# usage: repair_hold_branch.sh SCAN_SPEC TEST_SDC
# Run by orfs_stages.py as a branch's after-route command: hodden repair-hold
# on the routed and filled database, before the final stage. HODDEN_THREADS
# sets the threads of its ECO route and extraction.
set -euo pipefail

flow_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(dirname "$flow_dir")
spec=$1
test_sdc=$2
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

corner_libs() {
  for vt in LVT RVT SLVT; do
    echo "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_$1_nldm_211120.lib.gz \
      "$lib_dir"/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib
  done
  echo "$lib_dir"/fakeram7_*.lib
}

out=$BRANCH_RESULTS/hodden_repair_hold
rm -rf "$out"
start=$(date +%s)
# Status 1 means scan endpoints left under the margin, which the report
# gives with their reasons; the repaired database is kept for sign-off.
status=0
PYTHONPATH=$repo_dir${PYTHONPATH:+:$PYTHONPATH} python3 -m hodden repair-hold \
  --db "$BRANCH_IN_ODB" --spec "$spec" --library "$repo_dir/libraries/asap7.toml" \
  --liberty-fast $(corner_libs FF) --liberty-slow $(corner_libs SS) --sdc "$test_sdc" \
  --rcx-rules "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" --threads "${HODDEN_THREADS:-3}" \
  --out "$out" || status=$?
if [ "$status" -gt 1 ]; then
  exit "$status"
fi
echo "hodden repair-hold: $(( $(date +%s) - start )) s, status $status" | tee "$out/seconds.txt"
cp "$out/repaired.odb" "$BRANCH_OUT_ODB"
