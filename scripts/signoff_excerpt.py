#!/usr/bin/env python3
"""Excerpt of a sign-off log: the line of every check, the notes of the chosen checks, the figures
and the verdict, under a header that names the command, the run and its commit."""
import argparse
import re
import sys

CHECK = re.compile(r"^(PASS|FAIL|N/A|OPEN|SKIP)\s+(\S+)\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the step's log of make signoff")
    parser.add_argument("--run", required=True, help="the run and its commit, for the header")
    parser.add_argument("--seconds", required=True, type=int, help="the step's time")
    parser.add_argument("--notes", default="", help="checks whose notes are kept, comma separated")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.log) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("signoff run "):
        sys.exit(f"signoff_excerpt: {args.log} does not start with the sign-off command line")
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if len(verdicts) != 1:
        sys.exit(f"signoff_excerpt: {args.log} holds {len(verdicts)} verdict lines, not one")
    figures = [line for line in lines if line.startswith("figures: ")]
    if len(figures) != 1:
        sys.exit(f"signoff_excerpt: {args.log} holds {len(figures)} figure lines, not one")

    keep = {name for name in args.notes.split(",") if name}
    found = set()
    body = []
    current = None
    for line in lines[1:]:
        match = CHECK.match(line)
        if match:
            current = match.group(2)
            found.add(current)
            body.append(line)
        elif line.lstrip().startswith("note:") and current in keep:
            body.append(line)
    missing = sorted(keep - found)
    if missing:
        sys.exit(f"signoff_excerpt: {args.log} has no check {', '.join(missing)}")

    names = ", ".join(sorted(keep)) if keep else "no check"
    with open(args.output, "w") as file:
        file.write(f"{lines[0]}, {args.run}, {args.seconds} s\n")
        file.write(f"Excerpt: the line of every check, with the notes of {names}; the other notes are left out. "
                   "Written by scripts/signoff_excerpt.py.\n\n")
        file.write("\n".join(body + figures + verdicts) + "\n")


if __name__ == "__main__":
    main()
