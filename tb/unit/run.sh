#!/usr/bin/env bash
# Lints the register, event and crossing units and runs their testbenches.
set -u
cd "$(dirname "$0")/../.."

build=build/unit
mkdir -p "$build"
passed=0
failed=0

icg=models/ICGx1_ASAP7_75t_R.v
macros="models/fakeram_256x128.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
crossing="rtl/prq_sync.sv rtl/prq_reset_sync.sv rtl/prq_clock_gate.sv $icg"
csr="rtl/prq_csr.sv rtl/prq_csr_regs.sv rtl/prq_csr_core.sv rtl/prq_csr_counters.sv $crossing"
event="rtl/prq_event.sv rtl/prq_event_core.sv rtl/prq_event_link.sv $crossing"
sram="rtl/prq_sram_1p_256x128.sv rtl/prq_sram_2p_128x64.sv rtl/prq_sram_2p_64x64.sv $macros"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# lint
lint() {
  local top=$1
  shift
  verilator --lint-only -Wall --top-module "$top" "$@" > "$build/lint_$top.log" 2>&1
  record $? "lint $top"
}

lint prq_csr $csr
lint prq_event $event
lint prq_sync rtl/prq_sync.sv
lint prq_reset_sync rtl/prq_reset_sync.sv
lint prq_clock_gate rtl/prq_clock_gate.sv $icg
for top in prq_sram_1p_256x128 prq_sram_2p_128x64 prq_sram_2p_64x64; do
  lint "$top" $sram
done

# testbenches, each with its own random start state and stimulus seeds
bench() {
  local top=$1
  shift
  # Benches take the default warnings, the lint above holds the RTL to all of them.
  if ! verilator --binary --timing --x-initial unique --x-assign unique -j 4 --top-module "$top" -Mdir "$build/$top" \
       "tb/unit/$top.sv" "$@" > "$build/$top.build.log" 2>&1; then
    record 1 "$top build"
    return
  fi
  for seed in 1 2 3; do
    "$build/$top/V$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$top.$seed.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q " 0 failed" "$build/$top.$seed.log"; then
      record 0 "$top seed $seed"
    else
      grep -m 5 -E "FAIL|Error" "$build/$top.$seed.log"
      record 1 "$top seed $seed"
    fi
  done
}

bench tb_crossing $crossing
bench tb_sram $sram
bench tb_csr $csr
bench tb_event $event

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
