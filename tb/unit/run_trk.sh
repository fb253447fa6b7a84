#!/usr/bin/env bash
# Lints the router top, the tracker and the response pipeline, and runs their benches.
# Usage: [BANKS="8 16"] [SEEDS="1 2 3"] tb/unit/run_trk.sh [bench ...]   (default: tb_track_bank tb_resp tb_prq_smoke)
# UNIT_BUILD, UNIT_RTL and UNIT_BENCHES replace build/unit_trk, rtl and tb/unit.
set -u
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_trk}
rtl=${UNIT_RTL:-rtl}
benches_dir=${UNIT_BENCHES:-tb/unit}
counts=${BANKS:-"8 16"}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
passed=0
failed=0

models="models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
base="$rtl/prq_pkg.sv $rtl/prq_clock_gate.sv $rtl/prq_sync.sv $rtl/prq_reset_sync.sv $rtl/prq_sram_1p_256x128.sv
      $rtl/prq_sram_2p_128x64.sv $rtl/prq_sram_2p_64x64.sv"
tracker="$rtl/prq_track_bank.sv $rtl/prq_tracker.sv"
resp="$rtl/prq_map.sv $tracker $rtl/prq_resp.sv"
units="$rtl/prq_map.sv $rtl/prq_ingest.sv $tracker $rtl/prq_ring.sv $rtl/prq_writer.sv $rtl/prq_resp.sv
       $rtl/prq_csr_regs.sv $rtl/prq_csr_counters.sv $rtl/prq_csr_core.sv $rtl/prq_csr.sv
       $rtl/prq_event_core.sv $rtl/prq_event_link.sv $rtl/prq_event.sv"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# slot: the bank in the low bits, then seven entry bits
slot_width() {
  local width=7
  local count=$1
  while [ "$count" -gt 1 ]; do
    count=$((count / 2))
    width=$((width + 1))
  done
  echo "$width"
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

# Verilator only warns of an elaboration-time $fatal under -Wno-fatal, so USERFATAL is an
# error. Width warnings are back on because a slot port of the wrong width must fail the build.
build_bench() {
  local top=$1
  local out=$2
  shift 2
  verilator --binary --timing --assert --x-initial unique --x-assign unique -j 4 -Wno-fatal \
    -Wno-lint -Wno-style -Wwarn-WIDTHEXPAND -Wwarn-WIDTHTRUNC -Werror-USERFATAL \
    --top-module "$top" --Mdir "$out" -o "$top" \
    $base $models "$@" "$benches_dir/$top.sv" > "$out.build.log" 2>&1 || {
      tail -20 "$out.build.log"; return 1; }
  if grep -E "%Warning-WIDTH(EXPAND|TRUNC).* port connection '[a-z_]*slot'" "$out.build.log"; then
    return 1
  fi
}

# A run passes on " 0 failed", and the response bench also on its line naming the count.
run_bench() {
  local top=$1
  local out=$2
  local name=$3
  local line=$4
  local log
  for seed in $seeds; do
    log=$out.$seed.log
    "$out/$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q " 0 failed" "$log" && grep -q "$line" "$log"; then
      grep -h -m 1 " 0 failed" "$log"
      record 0 "$name, seed $seed"
    else
      grep -m 8 -E "FAIL|Error|error" "$log"
      grep -q "$line" "$log" || echo "$log: no line '$line'"
      record 1 "$name, seed $seed"
    fi
  done
}

lint prq_track_bank --top-module prq_track_bank $base $models $rtl/prq_track_bank.sv
for banks in $counts; do
  lint "prq_tracker_$banks" --top-module prq_tracker -GTRACK_BANKS="$banks" $base $models $tracker
  lint "prq_resp_$banks" --top-module prq_resp -GTRACK_BANKS="$banks" $base $models $rtl/prq_resp.sv
  lint "prq_$banks" --top-module prq -GTRACK_BANKS="$banks" $base $models $units $rtl/prq.sv
done

for name in ${*:-tb_track_bank tb_resp tb_prq_smoke}; do
  case $name in
    tb_track_bank)
      # one bank, whatever the count
      out=$build/tb_track_bank
      if build_bench tb_track_bank "$out" $rtl/prq_track_bank.sv; then
        run_bench tb_track_bank "$out" tb_track_bank " 0 failed"
      else
        record 1 "tb_track_bank build"
      fi
      ;;
    tb_resp)
      for banks in $counts; do
        out=$build/tb_resp_$banks
        if build_bench tb_resp "$out" -GTRACK_BANKS="$banks" $resp; then
          run_bench tb_resp "$out" "tb_resp at $banks banks" "slot of $(slot_width "$banks") bits at $banks banks"
        else
          record 1 "tb_resp at $banks banks, build"
        fi
      done
      ;;
    tb_prq_smoke)
      # The smoke bench takes the top's default count, so each count gets a copy of the top
      # with that default, as the eight-bank derivative's sources do.
      for banks in $counts; do
        out=$build/tb_prq_smoke_$banks
        mkdir -p "$out"
        top=$out/prq.sv
        sed "s/^  parameter int TRACK_BANKS = 16$/  parameter int TRACK_BANKS = $banks/" $rtl/prq.sv > "$top"
        if [ "$(grep -c "^  parameter int TRACK_BANKS = $banks$" "$top")" -ne 1 ]; then
          echo "$rtl/prq.sv: no default of 16 for TRACK_BANKS"
          record 1 "tb_prq_smoke at $banks banks, top"
        elif build_bench tb_prq_smoke "$out" $units "$top"; then
          run_bench tb_prq_smoke "$out" "tb_prq_smoke at $banks banks" " 0 failed"
        else
          record 1 "tb_prq_smoke at $banks banks, build"
        fi
      done
      ;;
    *) echo "unknown bench $name"; failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
