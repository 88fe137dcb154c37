#!/usr/bin/env bash
# Build and run the unit testbenches of the peripheral units
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PERIPH_BUILD:-$root/build/periph}
seeds=${PERIPH_SEEDS:-"1 2 3 4 5 6 7 8"}
mkdir -p "$build"

# Modules below the listed files are found in rtl/ by name.
flags=(--binary --timing -j 2 --threads 1 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL
       -Wno-PINCONNECTEMPTY -Wno-fatal --x-assign unique --x-initial unique -y "$root/rtl")

declare -A sources
sources[tb_irc_reset_sync]="rtl/irc_reset_sync.sv"
sources[tb_irc_sync]="rtl/irc_sync.sv"
sources[tb_irc_clock_gate]="rtl/irc_clock_gate.sv ${FLOW_HOME:-/missing}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sources[tb_irc_cov_buffer]="rtl/irc_cov_buffer.sv rtl/irc_sram_128x64.sv tb/models/fakeregfile_128x64.sv"
sources[tb_irc_loader]="rtl/irc_loader.sv rtl/irc_stream_receiver.sv rtl/irc_stream_writer.sv rtl/irc_axis_skid.sv
                        rtl/irc_fp24_add.sv rtl/irc_cov_buffer.sv rtl/irc_sram_128x64.sv tb/models/fakeregfile_128x64.sv"
sources[tb_irc_regs]="rtl/irc_regs.sv rtl/irc_reg_frontend.sv rtl/irc_reg_crossing.sv rtl/irc_reg_file.sv
                      rtl/irc_sync.sv rtl/irc_reset_sync.sv"

# The register port also runs at the specified clocks and minimum reset lengths
declare -A variants
variants[tb_irc_regs]="plain nominal"

benches=${PERIPH_BENCHES:-"tb_irc_reset_sync tb_irc_sync tb_irc_clock_gate tb_irc_cov_buffer tb_irc_loader tb_irc_regs"}
failed=0

for bench in $benches; do
  files=()
  for file in ${sources[$bench]}; do
    case $file in
      /*) files+=("$file") ;;
      *) files+=("$root/$file") ;;
    esac
  done
  missing=0
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $bench: missing $file"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    failed=1
    continue
  fi

  if ! verilator "${flags[@]}" --top-module "$bench" -Mdir "$build/$bench" \
       "$root/tb/unit/$bench.sv" "${files[@]}" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $build/$bench.build.log"
    failed=1
    continue
  fi

  for variant in ${variants[$bench]:-plain}; do
    for seed in $seeds; do
      log=$build/$bench.$variant.seed$seed.log
      extra=()
      if [ "$variant" != plain ]; then
        extra=(+"$variant")
      fi
      "$build/$bench/V$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 "${extra[@]}" > "$log" 2>&1
      status=$?
      if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "PASS $bench $variant seed $seed"
      else
        echo "FAIL $bench $variant seed $seed (exit $status), see $log"
        failed=1
      fi
    done
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL run_periph"
  exit 1
fi
echo "PASS run_periph"
