#!/usr/bin/env bash
# Builds and runs the ingest and response unit benches at each tracker bank count.
# Usage: scripts/unit_banks.sh [count ...]   (default: 8 16)
set -u
cd "$(dirname "$0")/.."

build=${UNIT_BANKS_BUILD:-build/unit_banks}
rtl=${UNIT_BANKS_RTL:-rtl}
counts=${*:-"8 16"}
passed=0
failed=0

models="models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
base="$rtl/prq_clock_gate.sv $rtl/prq_sync.sv $rtl/prq_reset_sync.sv $rtl/prq_sram_1p_256x128.sv
      $rtl/prq_sram_2p_128x64.sv $rtl/prq_sram_2p_64x64.sv"
ingest="$rtl/prq_ingest.sv"
resp="$rtl/prq_map.sv $rtl/prq_track_bank.sv $rtl/prq_tracker.sv $rtl/prq_resp.sv"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

slot_width() {
  local width=7
  local count=$1
  while [ "$count" -gt 1 ]; do
    count=$((count / 2))
    width=$((width + 1))
  done
  echo "$width"
}

# Options as in tb/unit/run_req.sh (ingest) and tb/unit/run_trk.sh (response side).
# Verilator only warns of an elaboration-time $fatal under -Wno-fatal, so USERFATAL is made
# an error, and width warnings come back on so that a slot port of the wrong width fails.
build_bench() {
  local out=$1
  local top=$2
  shift 2
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Wwarn-WIDTHEXPAND -Wwarn-WIDTHTRUNC -Werror-USERFATAL --top-module "$top" --Mdir "$out/$top" -o "$top" \
    "$out/prq_pkg.sv" $base $models "$@" "$out/$top.sv" > "$out/$top.build.log" 2>&1 || {
      tail -20 "$out/$top.build.log"; return 1; }
  if grep -E "%Warning-WIDTH(EXPAND|TRUNC).* port connection '[a-z_]*slot'" "$out/$top.build.log"; then
    return 1
  fi
}

# A run passes on " 0 failed" and on the bench's line naming the slot width of the count.
run_bench() {
  local out=$1
  local top=$2
  local banks=$3
  local seed=$4
  local line=$5
  shift 5
  local log=$out/$top.$seed.log
  "$out/$top/$top" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q " 0 failed" "$log" && grep -q "$line" "$log"; then
    grep -h -m 1 " 0 failed" "$log"
    record 0 "$top at $banks banks, seed $seed"
  else
    grep -m 8 -E "FAIL|Error|error" "$log"
    grep -q "$line" "$log" || echo "$log: no line '$line'"
    record 1 "$top at $banks banks, seed $seed"
  fi
}

for banks in $counts; do
  out=$build/$banks
  mkdir -p "$out"
  if ! python3 scripts/unit_banks.py "$banks" "$out" --rtl "$rtl"; then
    record 1 "copies at $banks banks"
    continue
  fi
  width=$(slot_width "$banks")

  if build_bench "$out" tb_ingest $ingest; then
    seed=${SEED:-1}
    run_bench "$out" tb_ingest "$banks" "$seed" "tb_ingest: slot of $width bits at $banks banks" +verilator+seed+$seed
  else
    record 1 "tb_ingest at $banks banks, build"
  fi

  if build_bench "$out" tb_resp --x-initial unique --x-assign unique $resp; then
    for seed in 1 2 3; do
      run_bench "$out" tb_resp "$banks" "$seed" "tb_resp: slot of $width bits at $banks banks" \
        +verilator+rand+reset+2 +verilator+seed+$seed
    done
  else
    record 1 "tb_resp at $banks banks, build"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
