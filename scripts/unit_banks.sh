#!/usr/bin/env bash
# Runs the benches of a source tree's tb/unit/run.sh at the seeds given.
# Usage: scripts/unit_banks.sh SOURCE_DIR OUT_DIR SEED ...
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$1
out=$2
shift 2
seeds=$*

if [ ! -f "$source_dir/tb/unit/run.sh" ] || [ ! -d "$source_dir/rtl" ]; then
  echo "unit_banks.sh: no rtl/ and tb/unit/run.sh in $source_dir"
  exit 1
fi

# run.sh fixes its seeds at 1 to 3 and builds from the folder above tb/, so it runs from a
# copy of the tree whose seed list is the only change. A changed loop line stops the run here.
rm -rf "$out/tree"
mkdir -p "$out/tree/tb"
cp -r "$source_dir/rtl" "$out/tree/rtl"
cp -r "$source_dir/tb/unit" "$out/tree/tb/unit"
cp -r "$repo/models" "$out/tree/models"
runner=$out/tree/tb/unit/run.sh
found=$(grep -c "^  for seed in 1 2 3; do$" "$runner")
if [ "$found" -ne 1 ]; then
  echo "unit_banks.sh: $found seed loops in $source_dir/tb/unit/run.sh, 1 expected"
  exit 1
fi
sed -i "s/^  for seed in 1 2 3; do$/  for seed in $seeds; do/" "$runner"

UNIT_BUILD=$(cd "$out/tree" && pwd)/build/unit UNIT_MODELS=$(cd "$out/tree" && pwd)/models bash "$runner"
