#!/bin/bash
# Builds the testbench once into build/bench (or BENCH_OUT, with extra Verilator options in BENCH_VFLAGS, such as -DBENCH_LANES=5) and runs each test (all of them, or those named).
set -u
cd "$(dirname "$0")/.."

CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
OUT=${BENCH_OUT:-build/bench}
JOBS=${BENCH_JOBS:-4}
mkdir -p $OUT

# --x-initial-edge gives a synchronized reset that starts low a falling edge at
# time zero, so that it clears as the level-sensitive clear does in silicon.
# Without it a random start leaves registers behind a closed clock gate uncleared.
# DUT_PROBES lets the bench look inside dut and take +inject; the sign-off and
# gate-level builds leave it out, as their benches may not reach inside.
verilator --binary --timing --x-initial-edge -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -DDUT_PROBES --timescale 1ns/1ps -j $JOBS ${BENCH_VFLAGS:-} \
  -I$CELLS $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v \
  $SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v $SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  rtl/*.v tb/*.sv --top-module jd_tb --Mdir $OUT/obj -o jd_tb > $OUT/build.log 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' $OUT/build.log
  echo "bench build failed, see $OUT/build.log"
  exit 1
fi

TESTS="workload two_pass small backpressure mixed core_reset cfg_reset both_reset dropped axi schedule regen_reset latency
  crossing_reset port_reset pair_stall saturation random_start:core random_start:cfg random_start:both"
failed=0
total=0
for test in ${@:-$TESTS}; do
  # random_start:FIRST starts from random flops and memories with the FIRST reset applied first
  case $test in
    random_start:core) args="+test=random_start +first=core +verilator+rand+reset+2 +verilator+seed+1" ;;
    random_start:cfg) args="+test=random_start +first=cfg +verilator+rand+reset+2 +verilator+seed+2" ;;
    random_start:both) args="+test=random_start +first=both +verilator+rand+reset+2 +verilator+seed+3" ;;
    *) args="+test=$test" ;;
  esac
  log=$OUT/${test/:/_}.log
  start=$(date +%s%N)
  $OUT/obj/jd_tb $args +period_ns=12.5 > $log 2>&1
  status=$?
  millis=$((($(date +%s%N) - start) / 1000000))
  total=$((total + millis))

  # Verilator's own report lines start with "- " and follow the verdict.
  verdict=$(grep -v '^- ' $log | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $log; then
    failed=$((failed + 1))
    verdict="FAIL"
  else
    verdict="PASS"
  fi
  printf "%-17s %s %5d.%02d s  %s\n" "$test" "$verdict" $((millis / 1000)) $((millis % 1000 / 10)) \
    "$(grep -m 1 '^FIGURE' $log)"
done

printf "total %d.%02d s, %d failed\n" $((total / 1000)) $((total % 1000 / 10)) $failed
[ $failed -eq 0 ]
