#!/usr/bin/env bash
# Build and run the top-level unit tests in the simulator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
threads=${THREADS:-2}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# The top's own RTL from the compile list. The partition's units are left out
# (as listed in its design file), since a stand-in takes its place.
mapfile -t units < <(cd "$root" && python3 -c '
import json, re
listed = [w for w in re.sub(r"#.*", "", open("rtl/files.f").read()).split() if w.endswith((".sv", ".v"))]
shared = {"rtl/fce_pkg.sv", "rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/sync_cell.sv", "rtl/reset_sync.sv",
          "rtl/sram_256x32.sv", "rtl/sram_256x64.sv"}
try:
    partition = set(json.load(open("designs/port_partition.json"))["files"]) - shared
except OSError:
    partition = set()
partition.add("rtl/port_partition.sv")
print("\n".join(f for f in listed if f not in partition))
')

models=(
  tests/unit/top_standin/kit_cells.sv tests/unit/top_standin/port_partition.sv
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

passed=0
failed=0
for bench in ${*:-admission_tb crossbar_tb top_units_tb}; do
  echo "== $bench: building"
  (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --assert +define+FUNCTIONAL -j "$threads" --threads 1 \
    --Mdir "$build/$bench" --top-module "$bench" -o "$bench" \
    "${units[@]}" "${models[@]}" "tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1) \
    || { echo "== $bench: build failed, see $build/$bench.build.log"; failed=$((failed + 1)); continue; }
  echo "== $bench: running"
  if (cd "$root" && "$build/$bench/$bench") | tee "$build/$bench.log" | grep -q ": PASS$"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(FAIL|$bench)" "$build/$bench.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
