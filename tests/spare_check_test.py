#!/usr/bin/env python3
# The spare check on test layouts of one level: the clean one must pass and each fault must fail
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = [
    ("clean", None, "SPARES PASS"),
    ("supply", "supply", "/A is on supply net VSS"),
    ("chain", "chain", "_dff_0 is driven by spare_"),
    ("gate", "gate", "is behind clock gate"),
    ("clock", "clock", "traces back to port clk_reg, where the plan gives port clk"),
    ("reach", "reach", "beyond the reach of"),
    ("drop", None, "_dff_0 is planned and missing"),
]
# The tile has one clock and the top no clock gate
SKIPPED = {"tile": "clock", "top": "gate"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(SKIPPED), required=True)
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF without spares")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
plan = work / "spares.txt"
passed = failed = 0
for name, fault, expected in CASES:
    if name == SKIPPED[arguments.level]:
        print(f"spare_check_test: {arguments.level} {name}: not run, the {arguments.level} has no such case")
        continue
    layout = work / f"{name}.def"
    command = [sys.executable, str(HERE / "spare_layout.py"), "--level", arguments.level, "--def", arguments.def_path,
               "--lef", *arguments.lef, "--out", str(layout), "--plan", str(plan)]
    if name == "drop":
        command[command.index("--out") + 1] = str(work / "clean.def")
    elif fault:
        command += ["--fault", fault]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode:
        print(f"spare_check_test: {arguments.level} {name}: FAIL, no layout: {built.stderr.strip() or built.stdout.strip()}")
        failed += 1
        continue
    if name == "drop":
        shutil.copyfile(work / "clean.def", layout)
        dropped = subprocess.run([sys.executable, str(HERE / "faults" / "drop_spare.py"), "--def", str(layout)],
                                 capture_output=True, text=True)
        if dropped.returncode:
            print(f"spare_check_test: {arguments.level} {name}: FAIL, {dropped.stderr.strip()}")
            failed += 1
            continue
    checked = subprocess.run([sys.executable, str(HERE.parent / "scripts" / "spare_check.py"), "--level", arguments.level,
                              "--plan", str(plan), "--def", str(layout), "--lef", *arguments.lef],
                             capture_output=True, text=True)
    (work / f"{name}.txt").write_text(checked.stdout + checked.stderr)
    lines = checked.stdout.splitlines()
    last = lines[-1] if lines else ""
    if name == "clean":
        good = checked.returncode == 0 and last == "SPARES PASS"
    else:
        good = checked.returncode == 1 and last.startswith("SPARES FAIL: ") and expected in checked.stdout
    shown = next((line for line in lines if expected in line), last)
    print(f"spare_check_test: {arguments.level} {name}: {'pass' if good else 'FAIL'}, {shown}")
    passed += good
    failed += not good
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
