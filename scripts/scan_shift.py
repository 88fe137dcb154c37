#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist and checks it at the far end."""
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--model", action="append", default=[], help="gate netlist of a hardened block inside")
    parser.add_argument("--behaviour", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--simulator", required=True, help="command that runs FILES.f into LOG")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pattern", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-s", type=int, default=1800, help="wall time the simulation may take")
    args = parser.parse_args()

    work = Path(args.work)
    for stale in ("chains.json", "run.log", "result.txt"):
        (work / stale).unlink(missing_ok=True)

    # Chains and bench
    command = [sys.executable, str(SCRIPTS / "scan_bench.py"), "--netlist", args.netlist, "--top", args.top,
               "--cells", args.cells, "--work", str(work), "--pattern", str(args.pattern), "--seed", str(args.seed)]
    command += [item for path in args.model for item in ("--model", path)]
    command += [item for path in args.behaviour for item in ("--behaviour", path)]
    bench = subprocess.run(command, capture_output=True, text=True)
    if bench.returncode != 0:
        fail(f"chains of {args.netlist} can't be traced: {(bench.stderr or bench.stdout).strip()}")
    traced = json.loads((work / "chains.json").read_text())
    chains = traced["chains"]
    cycles = traced["cycles"]
    if len(chains) != args.chains:
        fail(f"{args.netlist} has {len(chains)} chains, not {args.chains}")

    # Simulation
    log = work / "run.log"
    # The simulator runs in a session of its own, so that a run that hangs is ended whole.
    run = subprocess.Popen(shlex.split(args.simulator) + [str(work / "files.f"), str(log), str(args.threads)],
                           start_new_session=True)
    try:
        run.wait(timeout=args.timeout_s)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        run.wait()
        fail(f"the run did not finish within {args.timeout_s} s, log in {log}")
    text = log.read_text() if log.exists() else ""
    if run.returncode != 0:
        print("\n".join(line for line in text.splitlines() if not line.startswith("SCAN cycle"))[-2000:])
        fail(f"the simulator ended with exit code {run.returncode}, log in {log}")
    finished = re.search(r"^SCAN finished after (\d+) cycles", text, re.M)
    if not finished or int(finished.group(1)) != cycles:
        fail(f"the run did not finish its {cycles} cycles, log in {log}")
    outputs = {}
    for match in re.finditer(r"^SCAN cycle (\d+) out ([01xXzZ]+)$", text, re.M):
        outputs[int(match.group(1))] = match.group(2).lower()
    if sorted(outputs) != list(range(cycles)):
        fail(f"the log holds {len(outputs)} of {cycles} cycles")
    width = len(chains)
    if any(len(bits) != width for bits in outputs.values()):
        fail(f"scan_out is not {width} bits wide in the log")

    # Pattern out against pattern in, shifted by each chain's length and inverted by its parity
    pattern = (work / "pattern.txt").read_text().split()
    lines = []
    failures = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        inverted = chain["inversions"] % 2
        column = width - 1 - index
        mismatches = []
        early = outputs[length - 1][column]
        if early in "01":
            mismatches.append(f"cycle {length - 1}: {early} before the pattern can have arrived")
        for cycle in range(length, cycles):
            sent = int(pattern[cycle - length][column])
            seen = outputs[cycle][column]
            if seen != str(sent ^ inverted):
                mismatches.append(f"cycle {cycle}: {seen}, expected {sent ^ inverted}")
        compared = cycles - length
        polarity = "inverted" if inverted else "true"
        status = "FAIL" if mismatches else "pass"
        lines.append(f"chain {index:2d}  {length:6d} flops  {chain['inversions']:6d} inversions  {polarity:8s}  "
                     f"{compared} bits  {len(mismatches)} mismatches  {status}")
        for mismatch in mismatches[:5]:
            lines.append(f"    {mismatch}")
        failures += bool(mismatches)
    summary = (f"scan shift of {traced['top']} ({traced['netlist']}), {cycles} cycles\n" + "\n".join(lines) + "\n")
    (work / "result.txt").write_text(summary)
    print(summary, end="")
    if failures:
        fail(f"{failures} of {width} chains do not pass the pattern")
    print(f"scan_shift: PASS: {width} chains")


if __name__ == "__main__":
    main()
