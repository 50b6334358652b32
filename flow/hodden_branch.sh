#!/usr/bin/env bash
# usage: hodden_branch.sh stitch|restitch|repair-hold SCAN_SPEC TEST_SDC FUNC_SDC [BUDGET_S]
# Run by orfs_stages.py as a branch's global-placement or detailed-placement command,
# or after its final stage for repair-hold.
set -euo pipefail

flow_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(dirname "$flow_dir")
pass=$1
spec=$2
test_sdc=$3
func_sdc=$4
budget=${5:-300}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# SHIFT-HOLD REPAIR
# Status 1 means scan endpoints left under the margin, which the report
# gives with their reasons; the repaired database is kept for sign-off.
# HODDEN_THREADS sets the threads of the ECO route and extraction.
if [ "$pass" = repair-hold ]; then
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
  exit 0
fi

# The export needs only edges and source points, so the fast corner serves.
liberty=()
for group in AO INVBUF OA SIMPLE; do
  liberty+=("$lib_dir"/asap7sc7p5t_${group}_{LVT,RVT,SLVT}_FF_nldm_2*.lib.gz)
done
liberty+=("$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_FF_nldm_220123.lib "$lib_dir"/fakeram7_*.lib)

out=$BRANCH_RESULTS/hodden_$pass
rm -rf "$out"

previous=()
if [ "$pass" = restitch ]; then
  previous=(--scandef "$BRANCH_RESULTS/hodden_stitch/scan.def")
fi

start=$(date +%s)
PYTHONPATH=$repo_dir${PYTHONPATH:+:$PYTHONPATH} python3 -m hodden "$pass" \
  --db "$BRANCH_IN_ODB" --spec "$spec" --library "$repo_dir/libraries/asap7.toml" \
  --liberty "${liberty[@]}" --sdc "$test_sdc" --func-sdc "$func_sdc" \
  --budget "$budget" "${previous[@]}" --out "$out"
echo "hodden $pass: $(( $(date +%s) - start )) s" | tee "$out/seconds.txt"

cp "$out/stitched.odb" "$BRANCH_OUT_ODB"
