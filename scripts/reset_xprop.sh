#!/usr/bin/env bash
# Checks that no control output of biela_irc is unknown after both resets at their minimum length
#   scripts/reset_xprop.sh [RTL_ROOT] [OUT_DIR]
# RTL_ROOT holds the rtl/ tree to simulate (the checkout by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/bench/xprop}
seed=${SEED:-1}
mkdir -p "$out"

# File list: the design's RTL in its listed order, the SRAM model and the bench
python3 - "$root/designs/biela_irc.json" "$rtl_root" "$root" > "$out/files.f" <<'PY'
import json, sys
design, rtl_root, root = sys.argv[1:]
for name in json.load(open(design))["files"]:
    print(f"{rtl_root}/{name}")
print(f"{root}/tb/models/fakeregfile_128x64.sv")
print(f"{root}/tb/biela_irc_reset_tb.sv")
PY

"$root/tools/reset_sim.sh" "$out/files.f" biela_irc_reset_tb "$seed" "$out/run.log"
status=$?

# A run passes only when the simulator ends cleanly and the bench says so.
if [ $status -eq 0 ] && grep -q "^RESET XPROP PASS" "$out/run.log"; then
  grep "^RESET XPROP" "$out/run.log"
  exit 0
fi
grep -E "^(unknown|RESET XPROP)" "$out/run.log" | head -12
echo "reset check failed (simulator exit $status), log in $out/run.log"
exit 1
