#!/bin/sh
# Builds and runs the unit benches of the request pipeline in the simulator.
# Usage: tb/unit/run_req.sh [bench ...]   (default: all four)
set -e
cd "$(dirname "$0")/../.."
out=build/unit_req
mkdir -p "$out"
benches=${*:-"tb_map tb_ingest tb_ring tb_writer"}
common="rtl/prq_pkg.sv rtl/prq_clock_gate.sv models/ICGx1_ASAP7_75t_R.v"
status=0
for bench in $benches; do
  case $bench in
    tb_map)    files="rtl/prq_sram_1p_256x128.sv models/fakeram_256x128.v rtl/prq_map.sv" ;;
    tb_ingest) files="rtl/prq_ingest.sv" ;;
    tb_ring)   files="rtl/prq_sram_2p_128x64.sv models/fakeregfile_128x64.v rtl/prq_ring.sv" ;;
    tb_writer) files="rtl/prq_sram_2p_64x64.sv models/fakeregfile_64x64.v rtl/prq_writer.sv" ;;
    *) echo "unknown bench $bench"; exit 2 ;;
  esac
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module "$bench" --Mdir "$out/$bench" -o "$bench" \
    $common $files "tb/unit/$bench.sv" > "$out/$bench.build.log" 2>&1 || {
      tail -30 "$out/$bench.build.log"; status=1; continue; }
  if "$out/$bench/$bench" +verilator+seed+${SEED:-1} > "$out/$bench.log" 2>&1 && grep -q " 0 failed" "$out/$bench.log"; then
    grep "passed" "$out/$bench.log"
  else
    tail -20 "$out/$bench.log"
    status=1
  fi
done
exit $status
