#!/bin/sh
# Build and run the reset synchronizer testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/reset_sync}
design=${RESET_SYNC:-$root/rtl/reset_sync.sv}
mkdir -p "$build"

echo "building reset_sync_tb in $build from $design"
verilator --binary --timing --assert -Wno-fatal -j 3 --top-module reset_sync_tb \
  --Mdir "$build/obj" -o reset_sync_tb \
  "$root/tests/unit/reset_sync/reset_sync_tb.sv" \
  "$design" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in 1 2 3; do
  echo "running reset_sync_tb, seed $seed"
  "$build/obj/reset_sync_tb" +seed=$seed 2>&1 | grep -v '^- ' | tee "$build/run_$seed.log"
  tail -1 "$build/run_$seed.log" | grep -qx "PASS" || status=1
done

if [ $status -eq 0 ]; then echo "reset_sync: all runs passed"; else echo "reset_sync: failures"; fi
exit $status
