#!/usr/bin/env bash
# Runs the pivot units of the release and of the working tree side by side; usage: run_pivot_release.sh [cycles] [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
release=b8bac3a
cycles=${1:-200000}
seed=${2:-1}
out=$root/build/pivot_release
mkdir -p "$out/release"

for file in irc_fp24_msub_part irc_msub; do
  git -C "$root" show "$release:rtl/$file.sv" > "$out/release/$file.sv"
done
git -C "$root" show "$release:rtl/irc_pivot.sv" | sed 's/^module irc_pivot$/module irc_pivot_release/' > "$out/release/irc_pivot_release.sv"
grep -q "^module irc_pivot_release$" "$out/release/irc_pivot_release.sv"

verilator --binary -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module tb_pivot_release \
  -Mdir "$out/obj" -o tb_pivot_release \
  "$root/rtl/irc_pkg.sv" "$root/rtl/irc_recip.sv" "$out/release/irc_fp24_msub_part.sv" "$out/release/irc_msub.sv" \
  "$out/release/irc_pivot_release.sv" "$root/rtl/irc_fp24_scale.sv" "$root/rtl/irc_pivot.sv" \
  "$root/tb/equiv/tb_pivot_release.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL: pivot unit against release, build failed"; exit 1; }
"$out/obj/tb_pivot_release" +cycles="$cycles" +verilator+seed+"$seed" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
