#!/bin/bash
# Scan capture simulation of the routed netlist against the synthesized netlist,
# and of a copy with one clock gate enable tied low, which must fail.
set -u
cd "$(dirname "$0")/.."

NETLIST=${CAPTURE_NETLIST:-build/flow/results/final.v}
REFERENCE=${CAPTURE_REFERENCE:-build/flow/results/1_synth.v}
OUT=${CAPTURE_OUT:-build/scan/capture}
SEED=${CAPTURE_SEED:-1}
MUTANT_GATE=${CAPTURE_MUTANT_GATE:-}
TOGGLE='u_clock_reset/toggle$_DFF_P_'
TIME_LIMIT=900
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "scan capture: $*"
  echo "SCAN CAPTURE FAIL"
  exit 1
}

# tools and inputs
for tool in iverilog vvp python3 timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$NETLIST" "$REFERENCE" $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v \
    scripts/scan_capture_setup.py scripts/scan_capture_tb.sv; do
  [ -s "$file" ] || fail "$file not found"
done
rm -rf "$OUT"
mkdir -p "$OUT" || fail "cannot create $OUT"
start=$(date +%s)
echo "netlist   $NETLIST"
echo "reference $REFERENCE"

# chains and reference
setup() {
  python3 scripts/scan_capture_setup.py --netlist "$NETLIST" --reference "$REFERENCE" --toggle "$TOGGLE" \
    --out "$OUT" "$@" >> "$OUT/setup.log" 2>&1
}
setup
status=$?
cat "$OUT/setup.log"
[ $status -eq 0 ] || fail "setup failed"

# The kit flops and latches get a 1 ns delay, so that every clock edge settles
# through the buffered and gated clock tree before any Q moves.
build() {
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_capture_tb -o "$OUT/$1.vvp" -I"$OUT" \
    $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v "$2" "$OUT/reference.v" scripts/scan_capture_tb.sv \
    > "$OUT/${1}_build.log" 2>&1
}

simulate() {
  local begin=$(date +%s)
  timeout $TIME_LIMIT vvp -n "$OUT/$1.vvp" +seed=$SEED > "$OUT/$1.log" 2>&1
  local result=$?
  [ $result -eq 124 ] && echo "stopped after $TIME_LIMIT s" >> "$OUT/$1.log"
  echo $(($(date +%s) - begin)) > "$OUT/$1.seconds"
  return $result
}

build real "$NETLIST" || { grep -m 20 -i error "$OUT/real_build.log"; fail "build failed, see $OUT/real_build.log"; }

# mutant
timeout $TIME_LIMIT vvp -n "$OUT/real.vvp" +seed=$SEED +changes="$OUT/changes.txt" > "$OUT/changes.log" 2>&1
grep -q '^REFERENCE WRITTEN' "$OUT/changes.log" || { cat "$OUT/changes.log"; fail "reference capture failed"; }
: > "$OUT/setup.log"
setup --changes "$OUT/changes.txt" --mutant-netlist "$OUT/mutant.v" ${MUTANT_GATE:+--mutant-gate "$MUTANT_GATE"}
status=$?
cat "$OUT/setup.log"
[ $status -eq 0 ] || fail "mutant not made"

# both netlists
simulate real &
real_job=$!
(
  build mutant "$OUT/mutant.v" || { echo "build failed, see $OUT/mutant_build.log" > "$OUT/mutant.log"; exit 1; }
  simulate mutant
) &
mutant_job=$!
wait $real_job
real_status=$?
wait $mutant_job

verdict() {
  grep -v -e '^- ' -e '\$finish called' "$OUT/$1.log" | tail -n 1
}

mismatched() {
  awk '$1 == "total" { print $4 }' "$OUT/$1.log"
}

# mismatches by name
named() {
  awk 'FNR == NR { name[$1] = "chain " $2 " position " $3 " " $4; next }
       $1 == "-" && $2 == "mismatch" { $3 = name[$3]; print "  " $0 }' "$OUT/flops.txt" "$OUT/$1.log" | head -n 10
}

status=0
echo
echo "routed netlist"
grep -v -e '^- ' -e '\$finish called' "$OUT/real.log"
named real
if [ $real_status -ne 0 ] || [ "$(verdict real)" != "CAPTURE PASS" ]; then
  echo "routed netlist failed the capture check, see $OUT/real.log"
  status=1
fi

echo
grep '^mutant:' "$OUT/setup.log"
grep -e '^total' -e '^seed' -e '^outputs' -e 'CAPTURE' -e 'failed' -e 'stopped' "$OUT/mutant.log"
named mutant | head -n 3
mutant_verdict=$(verdict mutant)
mutant_mismatched=$(mismatched mutant)
if [ "$mutant_verdict" = "CAPTURE PASS" ]; then
  echo "the mutant passed, so the check does not see a gate held shut"
  status=1
elif [ "$mutant_verdict" != "CAPTURE FAIL" ] || ! [ "${mutant_mismatched:-0}" -gt 0 ]; then
  echo "the mutant run ended without flop mismatches, see $OUT/mutant.log"
  status=1
fi
echo "simulation of the routed netlist $(cat "$OUT/real.seconds" 2>/dev/null) s, of the mutant $(cat "$OUT/mutant.seconds" 2>/dev/null) s (limit $TIME_LIMIT s)"
echo "setup, build and runs $(($(date +%s) - start)) s"

[ $status -eq 0 ] || fail "see above"
echo "SCAN CAPTURE PASS"
