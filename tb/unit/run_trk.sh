#!/usr/bin/env bash
# Lints the router top, the tracker and the response pipeline, and runs their benches.
# Usage: tb/unit/run_trk.sh [bench ...]   (default: tb_track_bank tb_resp tb_prq_smoke)
set -u
cd "$(dirname "$0")/../.."

build=build/unit_trk
mkdir -p "$build"
passed=0
failed=0

models="models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
base="rtl/prq_pkg.sv rtl/prq_clock_gate.sv rtl/prq_sync.sv rtl/prq_reset_sync.sv rtl/prq_sram_1p_256x128.sv
      rtl/prq_sram_2p_128x64.sv rtl/prq_sram_2p_64x64.sv"
tracker="rtl/prq_track_bank.sv rtl/prq_tracker.sv"
resp="rtl/prq_map.sv $tracker rtl/prq_resp.sv"
top="rtl/prq_map.sv rtl/prq_ingest.sv $tracker rtl/prq_ring.sv rtl/prq_writer.sv rtl/prq_resp.sv
     rtl/prq_csr_regs.sv rtl/prq_csr_counters.sv rtl/prq_csr_core.sv rtl/prq_csr.sv
     rtl/prq_event_core.sv rtl/prq_event_link.sv rtl/prq_event.sv rtl/prq.sv"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# The package's constants show up as unused in every module that imports it whole.
lint() {
  local name=$1
  shift
  verilator --lint-only -Wall -Wno-UNUSEDPARAM "$@" > "$build/lint_$name.log" 2>&1
  local status=$?
  [ $status -ne 0 ] && grep -m 10 "%" "$build/lint_$name.log"
  record $status "lint $name"
}

bench() {
  local top=$1
  shift
  if ! verilator --binary --timing --assert --x-initial unique --x-assign unique -j 4 -Wno-fatal \
       -Wno-lint -Wno-style --top-module "$top" --Mdir "$build/$top" -o "$top" \
       $base $models "$@" "tb/unit/$top.sv" > "$build/$top.build.log" 2>&1; then
    tail -20 "$build/$top.build.log"
    record 1 "$top build"
    return
  fi
  for seed in 1 2 3; do
    "$build/$top/$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$top.$seed.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q " 0 failed" "$build/$top.$seed.log"; then
      grep -m 1 "passed" "$build/$top.$seed.log"
      record 0 "$top seed $seed"
    else
      grep -m 8 -E "FAIL|Error|error" "$build/$top.$seed.log"
      record 1 "$top seed $seed"
    fi
  done
}

benches=${*:-"tb_track_bank tb_resp tb_prq_smoke"}

lint prq_track_bank --top-module prq_track_bank $base $models rtl/prq_track_bank.sv
lint prq_tracker --top-module prq_tracker $base $models $tracker
lint prq_resp --top-module prq_resp $base $models rtl/prq_resp.sv
lint prq --top-module prq $base $models $top

for name in $benches; do
  case $name in
    tb_track_bank) bench tb_track_bank rtl/prq_track_bank.sv ;;
    tb_resp)       bench tb_resp $resp ;;
    tb_prq_smoke)  bench tb_prq_smoke $top ;;
    *) echo "unknown bench $name"; failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
