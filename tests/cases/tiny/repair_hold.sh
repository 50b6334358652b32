#!/bin/bash
# usage: repair_hold.sh   (HOLD_SOURCE is the placed tiny block's ORFS work folder, HOLD_WORK our own)
set -uo pipefail
TINY=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$TINY/../../.." && pwd)
PLACED_WORK=${HOLD_SOURCE:-$ROOT/build/tiny}
SOURCE=$PLACED_WORK/results/asap7/tiny/base
WORK=${HOLD_WORK:-$ROOT/build/tiny_hold}
FLOW=$WORK/flow
RESULTS=$FLOW/results/asap7/tiny/base
LIB=$FLOW_HOME/platforms/asap7/lib/NLDM
RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
liberty() {
  echo "$LIB/asap7sc7p5t_AO_RVT_$1_nldm_211120.lib.gz $LIB/asap7sc7p5t_INVBUF_RVT_$1_nldm_220122.lib.gz" \
    "$LIB/asap7sc7p5t_OA_RVT_$1_nldm_211120.lib.gz $LIB/asap7sc7p5t_SIMPLE_RVT_$1_nldm_211120.lib.gz" \
    "$LIB/asap7sc7p5t_SEQ_RVT_$1_nldm_220123.lib $LIB/fakeram7_64x21.lib"
}
FAST=$(liberty FF)
SLOW=$(liberty SS)
failed=0

fail() {
  echo "repair_hold: $*" >&2
  failed=1
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$WORK/$name.out" 2>&1
  local status=$?
  echo "$name: status $status, $((SECONDS - start)) s, $(tail -1 "$WORK/$name.out")"
  return $status
}

hodden() {
  PYTHONPATH=$ROOT python3 -m hodden "$@"
}

check() {
  CHECK_DB=$1 CHECK_LIBERTY="$FAST" CHECK_SDC=$TINY/shift_hold.sdc CHECK_RULES=$RULES CHECK_WORK=$WORK/check \
    openroad -no_init -no_splash -exit "$TINY/shift_hold_check.tcl"
}

repair() {
  local db=$1 out=$2
  shift 2
  hodden repair-hold --db "$db" --spec "$TINY/scan.toml" --library "$ROOT/libraries/asap7.toml" \
    --liberty-fast $FAST --liberty-slow $SLOW --sdc "$TINY/shift_hold.sdc" --rcx-rules "$RULES" \
    --out "$out" "$@"
}

# PLACED BLOCK
if [ ! -f "$SOURCE/3_3_place_gp.odb" ]; then
  echo "repair_hold: run 'make -C tests/cases/tiny place' first" >&2
  exit 2
fi
rm -rf "$WORK"
mkdir -p "$RESULTS" "$FLOW/logs/asap7/tiny/base" "$FLOW/reports/asap7/tiny/base"

# STITCH AND ROUTE
step stitch hodden stitch --db "$SOURCE/3_3_place_gp.odb" --spec "$TINY/scan.toml" \
  --library "$ROOT/libraries/asap7.toml" --liberty $FAST --sdc "$TINY/test_mode.sdc" --out "$WORK/stitch" || exit 2
cp -rp "$PLACED_WORK/objects" "$FLOW/"
for stage in 1_ 2_ 3_1_ 3_2_; do
  cp -p "$SOURCE/$stage"* "$RESULTS/"
done
cp -p "$WORK/stitch/stitched.odb" "$RESULTS/3_3_place_gp.odb"
step flow make -C "$TINY" WORK="$FLOW" place-from-gp route-from-place || exit 2
if ! cmp -s "$WORK/stitch/stitched.odb" "$RESULTS/3_3_place_gp.odb"; then
  echo "repair_hold: the flow rebuilt the stitched placement; see $WORK/flow.out" >&2
  exit 2
fi
ROUTED=$RESULTS/6_final.odb

# MISSES BEFORE
# The check must fail on the routed block, or it could not see a miss.
step before check "$ROUTED"
[ $? -eq 1 ] && grep -q "misses [1-9]" "$WORK/before.out" || fail "the check finds no shift-hold miss on $ROUTED"

# REPAIR
step repair repair "$ROUTED" "$WORK/repair" || fail "repair-hold did not meet the margin; see $WORK/repair/report.txt"
step after check "$WORK/repair/repaired.odb" || fail "shift-hold misses remain after the repair"
grep -q "^Setup misses created at the slow corner: 0$" "$WORK/repair/report.txt" || fail "the repair created setup misses"
grep -Eq "0 of them on edited or rerouted nets or cells; [0-9]+ router iterations; 0 other nets rerouted" \
  "$WORK/repair/report.txt" || fail "the ECO route left violations on the edited nets or rerouted other nets"

# REPLAY
# The change list, replayed on the routed block, gives the repaired netlist
# and the delay cells' places.
step replay hodden replay --db "$ROUTED" --changes "$WORK/repair/changes.jsonl" --out "$WORK/replayed.odb" \
  || fail "the change list does not replay"
for name in repair/repaired replayed; do
  JUDGE_DB=$WORK/$name.odb JUDGE_VERILOG=$WORK/$(basename $name).v \
    openroad -no_init -no_splash -exit "$ROOT/tests/tools/write_netlist.tcl" > "$WORK/$(basename $name).v.log" 2>&1 \
    || fail "no netlist from $name.odb"
done
cmp -s "$WORK/repaired.v" "$WORK/replayed.v" || fail "the replayed netlist differs from the repaired one"
cat > "$WORK/places.tcl" <<'EOF'
read_db $::env(PLACES_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hodden_hold_* [$inst getName]]} {
    puts "PLACE [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
  }
}
EOF
for name in repair/repaired replayed; do
  PLACES_DB=$WORK/$name.odb openroad -no_init -no_splash -exit "$WORK/places.tcl" 2>&1 | grep "^PLACE" | sort \
    > "$WORK/$(basename $name).places"
done
[ -s "$WORK/repaired.places" ] && cmp -s "$WORK/repaired.places" "$WORK/replayed.places" \
  || fail "the replayed delay cells are not where the repair put them"

# CHAINS
step chaincheck python3 "$ROOT/tools/chaincheck/chaincheck.py" --db "$WORK/repair/repaired.odb" --liberty $FAST \
  --sdc "$TINY/test_mode.sdc" --func-sdc "$TINY/constraint.sdc" --spec "$TINY/scan.toml" \
  --scandef "$WORK/stitch/scan.def" --out "$WORK/chaincheck" || fail "the chain checker fails the repaired block"
step shifttest python3 "$ROOT/tools/shifttest/shifttest.py" --netlist "$WORK/repaired.v" --liberty $FAST \
  --spec "$TINY/scan.toml" --scandef "$WORK/stitch/scan.def" --out "$WORK/shifttest" \
  || fail "the repaired chains do not shift"

# BAD INPUT
# A placed but unrouted block is refused and left as it was.
PLACED=$RESULTS/3_place.odb
before=$(md5sum < "$PLACED")
step unrouted repair "$PLACED" "$WORK/unrouted"
[ $? -eq 2 ] && grep -q E_UNROUTED "$WORK/unrouted.out" || fail "an unrouted block was not refused with E_UNROUTED"
[ "$before" = "$(md5sum < "$PLACED")" ] && [ ! -e "$WORK/unrouted/repaired.odb" ] \
  || fail "the refused pass touched the database or wrote one"

sed -n '1,12p' "$WORK/repair/report.txt"
if [ $failed -ne 0 ]; then
  echo "repair_hold: FAIL"
  exit 1
fi
echo "repair_hold: PASS"
