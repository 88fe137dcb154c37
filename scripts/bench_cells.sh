#!/usr/bin/env bash
# Runs the top-level bench with the step-time monitor, on a copy of the RTL with CELLS
# multiply-subtract cells per tile
#   scripts/bench_cells.sh CELLS [OUT_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${1:?cell count, 1 or 2}
out=${2:-$root/build/bench_cells_$cells}
me=bench_cells
rm -rf "$out"
mkdir -p "$out/rtl"

# RTL copy with MS_CELLS set
cp "$root"/rtl/*.sv "$out/rtl/"
sed -i "s/^\(\s*parameter int MS_CELLS = \)[0-9]*;/\1$cells;/" "$out/rtl/irc_pkg.sv"
if ! grep -q "parameter int MS_CELLS = $cells;" "$out/rtl/irc_pkg.sv"; then
  echo "$me: FAIL: MS_CELLS not found in the package"
  exit 1
fi

# Clock gate cell: a latch that opens while the clock is low
cat > "$out/clock_gate_cell.sv" <<'SV'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_q;
  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end
  assign GCLK = CLK & open_q;
endmodule
SV

# Bench build, in the order the design lists its files
python3 - "$root/designs/biela_irc.json" "$out" "$root" > "$out/files.f" <<'PY'
import json, sys
design, out, root = sys.argv[1:]
data = json.load(open(design))
for name in data["files"]:
    print(f"{out}/{name}")
for name in data["bench"]["files"]:
    print(f"{root}/{name}")
print(f"{root}/tb/irc_step_monitor.sv")
print(f"{root}/tb/irc_return_monitor.sv")
PY
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module biela_irc_tb -Mdir "$out/obj" -o bench "$out/clock_gate_cell.sv" -f "$out/files.f" \
  > "$out/build.log" 2>&1 || { echo "$me: FAIL: build, see $out/build.log"; exit 1; }

# Every run of the bench, and the runs beyond the sign-off bench's twelve
extra_runs="+test=flags_overlap +seed=1
+test=reset_compute +seed=1"
budget=398
[ "$cells" = 1 ] && budget=479
status=0
passed=0
failed=0
while IFS= read -r run; do
  name=$(echo "$run" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//')
  (cd "$root" && timeout 300 "$out/obj/bench" $run +inversion_budget=$budget +period_ns=1.176) > "$out/$name.log" 2>&1
  # The simulator's own report follows the bench's last line
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    status=1
    echo "$me: FAIL $run: $(grep -m1 'BENCH FAIL' "$out/$name.log")"
  fi
  grep -h "^FIGURE" "$out/$name.log" | sed "s/^/$me: $run: /"
  if [ "$run" = "+test=workload" ]; then
    grep -h "^STEP" "$out/$name.log" | sed "s/^/$me: $run: /"
  fi
done < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/designs/biela_irc.json"; echo "$extra_runs")

echo "$me: $passed passed, $failed failed"
exit $status
