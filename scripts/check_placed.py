#!/usr/bin/env python3
"""Fails a placed design on a constraint that matches nothing, an unconstrained endpoint,
an illegal macro, or a supply pin that is not connected."""
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--log", required=True)
args = parser.parse_args()

for path in [args.def_file, args.sdc, args.tech_lef] + args.lef + args.lib:
    if not os.path.exists(path):
        sys.exit(f"check_placed: missing input {path}")

environment = dict(os.environ)
environment.update({
    "CHECK_DEF": os.path.abspath(args.def_file),
    "CHECK_SDC": os.path.abspath(args.sdc),
    "CHECK_TECH_LEF": os.path.abspath(args.tech_lef),
    "CHECK_LEFS": " ".join(os.path.abspath(path) for path in args.lef),
    "CHECK_LIBS": " ".join(os.path.abspath(path) for path in args.lib),
})
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_placed.tcl")
command = args.pnr.split() + [script]
result = subprocess.run(command, env=environment, capture_output=True, text=True)
log = result.stdout + result.stderr
with open(args.log, "w") as handle:
    handle.write(log)

failures = []
lines = log.splitlines()
if result.returncode != 0:
    failures.append(f"the checking session ended with code {result.returncode}")
if "check: end" not in lines:
    failures.append("the checking session did not reach its end")

# Constraints that match nothing
for line in lines:
    if re.search(r"(not found|matches nothing|no such|cannot find)", line, re.IGNORECASE) and "check:" not in line:
        failures.append(f"constraint: {line.strip()}")

# check_setup prints nothing for a clean design
inside = False
for line in lines:
    if line == "check: constraint setup":
        inside = True
        continue
    if line == "check: constraint setup done":
        inside = False
        continue
    if inside and line.strip():
        failures.append(f"setup: {line.strip()}")

figures = {}
for line in lines:
    match = re.match(r"check: (macros \d+ illegal|unconnected supply pins) (\d+)$", line)
    if match:
        figures[match.group(1)] = int(match.group(2))
    if line.startswith("check: macro ") or line.startswith("check: supply pin"):
        failures.append(line[len("check: "):])

if "unconnected supply pins" not in figures or figures["unconnected supply pins"] != 0:
    failures.append("supply pins not connected or not checked")
if not any(key.startswith("macros") for key in figures):
    failures.append("macros were not checked")

if failures:
    for failure in failures[:40]:
        print(f"check_placed: FAIL {failure}")
    print(f"check_placed: FAIL {len(failures)} problems in {args.def_file}")
    sys.exit(1)
print(f"check_placed: PASS {args.def_file}")
