#!/bin/sh
# Partition unit tests

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit_partition
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# check the CRC against frames built with the CRC word formula
echo "building crc_checker_tb"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -Mdir "$work/crc" \
  "$root/rtl/fce_pkg.sv" "$root/rtl/crc_checker.sv" "$root/tests/unit/crc_checker_tb.sv" \
  --top-module crc_checker_tb > "$work/crc.log" 2>&1
"$work/crc/Vcrc_checker_tb" | grep BENCH

# run the partition with 4 and with 2 queue entries
sed 's/QUEUE_ENTRIES = [0-9]*;/QUEUE_ENTRIES = 2;/' "$root/rtl/fce_pkg.sv" > "$work/fce_pkg_entries2.sv"
for package in "$root/rtl/fce_pkg.sv" "$work/fce_pkg_entries2.sv"; do
  name=partition_$(basename "$package" .sv)
  echo "building $name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 2 +define+FUNCTIONAL \
    -Mdir "$work/$name" "$package" \
    $(sed -e '1d' -e '/port_partition.sv/q' "$root/rtl/files.f" | grep -v -e clock_mux -e sync_cell -e reset_sync \
      | sed "s|^|$root/|") \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$root/tests/unit/partition_tb.sv" --top-module partition_tb > "$work/$name.log" 2>&1
  for seed in 1 2 3; do
    echo "running $name, seed $seed"
    "$work/$name/Vpartition_tb" +verilator+seed+$seed > "$work/$name.seed$seed.log"
    grep -E "ERROR|BENCH|words leave|LUN word" "$work/$name.seed$seed.log"
  done
done
