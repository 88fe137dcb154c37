#!/usr/bin/env python3
"""A copy of a flat netlist with some output ports turned into inner wires."""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.input).read_text()
    for port in args.ports:
        header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            raise SystemExit(f"remove_ports: {port} is not a port of the module")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"remove_ports: no output declaration of {port}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
