#!/bin/sh
# Partition unit tests

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)
runs=0
failures=""

# The RTL folders come as arguments, relative to the repository or absolute, rtl/ alone by default.
[ $# -gt 0 ] || set -- rtl

# refuse to start without the simulator or the kit's models
command -v verilator > /dev/null || { echo "PARTITION FAIL: verilator is not on the PATH"; exit 1; }
for model in "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; do
  [ -f "$model" ] || { echo "PARTITION FAIL: $model is missing (PDK_ROOT is '$PDK_ROOT')"; exit 1; }
done

# Compile the models without optimization: the builds take most of the time, and a run still takes under a second.
unoptimized="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"

fail() {
  echo "FAIL: $1"
  failures="$failures; $1"
}

# build the partition testbench: NAME PACKAGE RECEIVE_PARSER
build_partition() {
  echo "building $1"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 4 $unoptimized \
    +define+FUNCTIONAL -Mdir "$work/$1" "$2" \
    $(sed -e '1d' -e '/port_partition.sv/q' "$rtl/files.f" | grep -v -e clock_mux -e sync_cell -e reset_sync \
      | sed -e "s|^rtl/receive_parser.sv\$|$3|" -e "s|^rtl/|$rtl/|") \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$root/tests/unit/partition_tb.sv" --top-module partition_tb > "$work/$1.log" 2>&1 && return 0
  tail -5 "$work/$1.log"
  fail "$folder: $1 did not build, see $work/$1.log"
  return 1
}

# run a bench, show its progress and require its pass verdict: LOG PATTERN COMMAND...
run_bench() {
  log=$1
  pattern=$2
  shift 2
  runs=$((runs + 1))
  "$@" > "$log" 2>&1
  status=$?
  grep -E "$pattern|ERROR|BENCH|%Error" "$log"
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  case "$verdict" in
    "BENCH PASS"*) [ $status -eq 0 ] && return 0 ;;
    "") echo "no verdict line, the run stopped early (exit status $status)" ;;
  esac
  return 1
}

for folder in "$@"; do
  case $folder in
    /*) rtl=$folder ;;
    *) rtl=$root/$folder ;;
  esac
  echo "== RTL in $folder"
  if [ ! -f "$rtl/files.f" ] || [ ! -f "$rtl/fce_pkg.sv" ] || [ ! -f "$rtl/receive_parser.sv" ]; then
    fail "$folder: no files.f, fce_pkg.sv or receive_parser.sv there"
    continue
  fi
  work=$root/build/unit_partition/$(echo "$folder" | sed -e 's|^/||' -e 's|/*$||' -e 's|/|_|g')
  rm -rf "$work"
  mkdir -p "$work"

  # check the CRC against frames built with the CRC word formula
  echo "building crc_checker_tb"
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 $unoptimized -Mdir "$work/crc" \
      "$rtl/fce_pkg.sv" "$rtl/crc_checker.sv" "$root/tests/unit/crc_checker_tb.sv" \
      --top-module crc_checker_tb > "$work/crc.log" 2>&1; then
    run_bench "$work/crc.run.log" BENCH "$work/crc/Vcrc_checker_tb" || fail "$folder: crc_checker_tb"
  else
    tail -5 "$work/crc.log"
    fail "$folder: crc_checker_tb did not build, see $work/crc.log"
  fi

  # run the partition with 4 and with 2 queue entries, each test with three seeds
  sed 's/QUEUE_ENTRIES = [0-9]*;/QUEUE_ENTRIES = 2;/' "$rtl/fce_pkg.sv" > "$work/fce_pkg_entries2.sv"
  grep -q "QUEUE_ENTRIES = 2;" "$work/fce_pkg_entries2.sv" || fail "$folder: QUEUE_ENTRIES not found in fce_pkg.sv"
  for package in "$rtl/fce_pkg.sv" "$work/fce_pkg_entries2.sv"; do
    name=partition_$(basename "$package" .sv)
    build_partition "$name" "$package" "$rtl/receive_parser.sv" || continue
    for seed in 1 2 3; do
      echo "running $name, seed $seed"
      run_bench "$work/$name.seed$seed.log" "words leave|LUN word" "$work/$name/Vpartition_tb" +verilator+seed+$seed \
        || fail "$folder: $name, seed $seed"
    done
    for seed in 1 2 3; do
      echo "running $name, reset test, seed $seed"
      run_bench "$work/$name.reset$seed.log" "^reset [0-9], on" \
        "$work/$name/Vpartition_tb" +test=reset +verilator+seed+$seed || fail "$folder: $name, reset test, seed $seed"
    done
  done

  # Take the reset off admit_lun_valid's register in a copy of the parser, which the reset test must refuse. The
  # flop then keeps its value from the fall of rst_n to the next rising edge.
  mkdir -p "$work/mutant"
  sed -e "/^      admit_lun_valid <= 1'b0;\$/d" \
    -e '/^      admit_lun_valid <= !dropped && command$/,/;$/d' \
    -e '/^  \/\/ pass the words on$/i\
  always_ff @(posedge clk) begin\
    admit_lun_valid <= !dropped && command && ((frame_word && position == 7) || (frame_ends && position <= 7));\
  end\
' "$rtl/receive_parser.sv" > "$work/mutant/receive_parser.sv"
  if [ "$(grep -c "admit_lun_valid <=" "$work/mutant/receive_parser.sv")" != 1 ] \
      || ! grep -q "admit_lun_valid <= !dropped && command && ((frame_word && position == 7)" \
        "$work/mutant/receive_parser.sv"; then
    fail "$folder: the reset of admit_lun_valid was not found in receive_parser.sv"
  elif build_partition partition_mutant "$rtl/fce_pkg.sv" "$work/mutant/receive_parser.sv"; then
    echo "running partition_mutant, reset test, seed 1 (admit_lun_valid without reset, must fail)"
    if run_bench "$work/partition_mutant.reset1.log" "^reset [0-9], on" \
        "$work/partition_mutant/Vpartition_tb" +test=reset +verilator+seed+1; then
      fail "$folder: the reset test passed with admit_lun_valid without reset"
    elif grep -q "^ERROR.*rst_n.*admit_lun_valid" "$work/partition_mutant.reset1.log"; then
      echo "the reset test refused admit_lun_valid without reset, as it must"
    else
      fail "$folder: the reset test failed with admit_lun_valid without reset, but not on admit_lun_valid"
    fi
  fi
done

seconds=$(( $(date +%s) - start ))
if [ -z "$failures" ]; then
  echo "PARTITION PASS: $runs runs on $*, $seconds s"
else
  echo "PARTITION FAIL:${failures#;} ($seconds s)"
  exit 1
fi
