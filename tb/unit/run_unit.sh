#!/usr/bin/env bash
# Builds and runs the arithmetic unit benches; usage: run_unit.sh [vector count] [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/arith
count=${1:-250000}
seed=${2:-1}
mkdir -p "$out"

python3 "$root/tb/unit/gen_vectors.py" --out "$out" --count "$count" --seed "$seed"

status=0

run_bench() {
  local name=$1 stages=$2 dut=$3 vectors=$4
  local dir=$out/obj_${name}_s${stages}
  local lines
  lines=$(wc -l < "$out/$vectors")
  local sources=("$root"/rtl/irc_fp24_*.sv)
  case $dut in
    irc_fp24_*) ;;
    *) sources+=("$root/rtl/$dut.sv") ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module "tb_$name" -GSTAGES="$stages" -Mdir "$dir" -o "tb_$name" \
    "${sources[@]}" "$root/tb/unit/tb_$name.sv" > "$dir.build.log" 2>&1 \
    || { echo "FAIL $name STAGES=$stages: build failed, see $dir.build.log"; status=1; return; }
  "$dir/tb_$name" +vectors="$out/$vectors" +count="$lines" +verilator+seed+"$seed" \
    | tee "$dir.run.log" | grep -E "PASS|FAIL|MISMATCH" || true
  grep -q "^PASS" "$dir.run.log" || status=1
}

run_bench irc_msub 3 irc_msub msub.hex
run_bench irc_msub 4 irc_msub msub.hex
run_bench irc_msub_real 3 irc_msub_real msub_real.hex
run_bench irc_msub_real 4 irc_msub_real msub_real.hex
run_bench irc_fp24_add 3 irc_fp24_add add.hex
run_bench irc_recip 4 irc_recip recip.hex
run_bench irc_fp24_scale 3 irc_fp24_scale scale.hex
run_bench irc_fp24_scale 4 irc_fp24_scale scale.hex

if [ "$status" -ne 0 ]; then
  echo "FAIL: arithmetic unit benches"
  exit 1
fi
echo "PASS: arithmetic unit benches"
