#!/usr/bin/env bash
# Builds and runs the unit benches of the request pipeline in the simulator.
# Usage: [BANKS="8 16"] [SEEDS="1"] tb/unit/run_req.sh [bench ...]   (default: all four)
# UNIT_BUILD, UNIT_RTL and UNIT_BENCHES replace build/unit_req, rtl and tb/unit.
set -u
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_req}
rtl=${UNIT_RTL:-rtl}
benches_dir=${UNIT_BENCHES:-tb/unit}
counts=${BANKS:-"8 16"}
seeds=${SEEDS:-1}
mkdir -p "$build"
passed=0
failed=0

common="$rtl/prq_pkg.sv $rtl/prq_clock_gate.sv models/ICGx1_ASAP7_75t_R.v"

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

# Verilator only warns of an elaboration-time $fatal under -Wno-fatal, so USERFATAL is an
# error. Width warnings are back on because a slot port of the wrong width must fail the build.
build_bench() {
  local bench=$1
  local out=$2
  shift 2
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Wwarn-WIDTHEXPAND -Wwarn-WIDTHTRUNC -Werror-USERFATAL --top-module "$bench" --Mdir "$out" -o "$bench" \
    "$@" "$benches_dir/$bench.sv" > "$out.build.log" 2>&1 || {
      tail -30 "$out.build.log"; return 1; }
  if grep -E "%Warning-WIDTH(EXPAND|TRUNC).* port connection '[a-z_]*slot'" "$out.build.log"; then
    return 1
  fi
}

# A run passes on " 0 failed", and a bench at a bank count also on its line naming the count.
run_bench() {
  local bench=$1
  local out=$2
  local seed=$3
  local name=$4
  local line=$5
  local log=$out.$seed.log
  "$out/$bench" +verilator+seed+$seed > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q " 0 failed" "$log" && grep -q "$line" "$log"; then
    grep -h -m 1 " 0 failed" "$log"
    record 0 "$name, seed $seed"
  else
    grep -m 8 -E "FAIL|Error|error" "$log"
    grep -q "$line" "$log" || echo "$log: no line '$line'"
    record 1 "$name, seed $seed"
  fi
}

for bench in ${*:-tb_map tb_ingest tb_ring tb_writer}; do
  case $bench in
    tb_map)    files="$rtl/prq_sram_1p_256x128.sv models/fakeram_256x128.v $rtl/prq_map.sv" ;;
    tb_ingest) files="$rtl/prq_ingest.sv" ;;
    tb_ring)   files="$rtl/prq_sram_2p_128x64.sv models/fakeregfile_128x64.v $rtl/prq_ring.sv" ;;
    tb_writer) files="$rtl/prq_sram_2p_64x64.sv models/fakeregfile_64x64.v $rtl/prq_writer.sv" ;;
    *) echo "unknown bench $bench"; failed=$((failed + 1)); continue ;;
  esac

  # The ingest unit takes the bank count, the other three have no slot.
  if [ "$bench" = tb_ingest ]; then
    for banks in $counts; do
      out=$build/${bench}_$banks
      width=$(slot_width "$banks")
      if build_bench "$bench" "$out" -GTRACK_BANKS="$banks" $common $files; then
        for seed in $seeds; do
          run_bench "$bench" "$out" "$seed" "$bench at $banks banks" "slot of $width bits at $banks banks"
        done
      else
        record 1 "$bench at $banks banks, build"
      fi
    done
  else
    out=$build/$bench
    if build_bench "$bench" "$out" $common $files; then
      for seed in $seeds; do
        run_bench "$bench" "$out" "$seed" "$bench" " 0 failed"
      done
    else
      record 1 "$bench build"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
