#!/usr/bin/env python3
"""Compares the slack at every tile pin and at every endpoint reached through one, flat against the
tile's Liberty view, by mode and corner."""
import argparse
import re
import sys
from pathlib import Path

FIGURES = ("setup rise", "setup fall", "hold rise", "hold fall")
SLACK = r" (-?\d+(?:\.\d+)?|none)"
PIN = re.compile(r"^pin (\S+) (\S+) (input|output|inout)" + SLACK * 4 + r"$")
ENDPOINT = re.compile(r"^endpoint (\S+) (\S+)" + SLACK * 2 + r"$")
REFERENCE = re.compile(r"^reference (\S+) (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    path = Path(path)
    if not path.exists():
        raise ReportError(f"no report {path}")
    header = {}
    pins = {}
    endpoints = {}
    references = {}
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if ended is not None:
            raise ReportError(f"{path}:{number}: text after the end line")
        words = line.split()
        if not words:
            continue
        if words[0] == "pin":
            match = PIN.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: can't read '{line}'")
            key = (match.group(1), match.group(2))
            if key in pins:
                raise ReportError(f"{path}:{number}: {key[0]}/{key[1]} twice")
            pins[key] = [None if value == "none" else float(value) for value in match.groups()[3:]]
        elif words[0] == "endpoint":
            match = ENDPOINT.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: can't read '{line}'")
            key = (match.group(1), match.group(2))
            if key in endpoints:
                raise ReportError(f"{path}:{number}: {key[1]} through {key[0]} twice")
            endpoints[key] = [None if value == "none" else float(value) for value in match.groups()[2:]]
        elif words[0] == "reference":
            match = REFERENCE.match(line)
            if not match or match.group(1) in references:
                raise ReportError(f"{path}:{number}: can't read '{line}'")
            references[match.group(1)] = match.group(2)
        elif words[0] == "end" and len(words) == 3 and words[1].isdigit() and words[2].isdigit():
            ended = (int(words[1]), int(words[2]))
        elif words[0] in ("view", "mode", "corner", "top", "tile", "worst_setup", "worst_hold") and len(words) >= 2:
            header[words[0]] = words[1:]
        else:
            raise ReportError(f"{path}:{number}: can't read '{line}'")
    if ended is None:
        raise ReportError(f"{path} has no end line, so the run did not finish")
    if ended != (len(pins), len(endpoints)) or not pins or not endpoints:
        raise ReportError(f"{path} ends on {ended[0]} pins and {ended[1]} endpoints "
                          f"and holds {len(pins)} and {len(endpoints)}")
    for key in ("view", "mode", "corner", "top", "tile"):
        if key not in header:
            raise ReportError(f"{path} has no {key} line")
    if not references:
        raise ReportError(f"{path} names no port reference")
    return header, pins, endpoints, references


def endpoint_group(through, endpoint):
    """A tile port and the kind of endpoint, such as ('bc_out_data', 'tile input')."""
    port = through.split("/")[-1].split("[")[0]
    kind = "tile input" if re.match(r"^u_tile_s\d_l\d/[^/]+$", endpoint) else "top"
    return port, kind


def compare(flat_path, model_path, mode, corner, limit):
    flat_header, flat, flat_endpoints, flat_references = read_report(flat_path)
    model_header, model, model_endpoints, model_references = read_report(model_path)
    for path, header, view in ((flat_path, flat_header, "flat"), (model_path, model_header, "model")):
        if header["view"] != [view] or header["mode"] != [mode] or header["corner"] != [corner]:
            raise ReportError(f"{path} is the {' '.join(header['view'])} view in {' '.join(header['mode'])} "
                              f"at {' '.join(header['corner'])}, not the {view} view in {mode} at {corner}")
    if flat_header["top"] != model_header["top"]:
        raise ReportError(f"the two views in {mode} at {corner} time different tops")
    if flat_references != model_references:
        raise ReportError(f"the two views in {mode} at {corner} time the ports from different registers: "
                          f"flat {flat_references}, model {model_references}")
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))[:3]
        raise ReportError(f"the two views in {mode} at {corner} list different tile pins, such as "
                          + ", ".join("/".join(key) for key in missing))

    differences = []
    one_sided = []
    compared = 0
    for key in sorted(flat):
        for figure, flat_slack, model_slack in zip(FIGURES, flat[key], model[key]):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                one_sided.append((key, figure, flat_slack, model_slack))
                continue
            compared += 1
            differences.append((abs(flat_slack - model_slack), key, figure, flat_slack, model_slack))
    differences.sort(reverse=True)
    over = [item for item in differences if item[0] > limit]

    # Largest difference for each port and check, across every tile
    groups = {}
    for difference, key, figure, flat_slack, model_slack in differences:
        group = (key[1].split("[")[0], figure.split()[0])
        count, above, largest = groups.get(group, (0, 0, 0.0))
        signed = flat_slack - model_slack
        groups[group] = (count + 1, above + (difference > limit), largest if abs(largest) >= difference else signed)

    lines = [f"{mode} {corner}: {len(flat)} tile pins, {compared} slacks compared, "
             f"top {' '.join(flat_header['top'][:1])}, worst setup flat {flat_header['worst_setup'][0]} "
             f"model {model_header['worst_setup'][0]}, worst hold flat {flat_header['worst_hold'][0]} "
             f"model {model_header['worst_hold'][0]} (ps)"]
    if differences:
        lines.append(f"  largest difference {differences[0][0]:.2f} ps, {len(over)} over {limit:g} ps")
    for (port, check), (count, above, largest) in sorted(groups.items()):
        lines.append(f"  {port:14s} {check:5s} {count:6d} slacks  largest difference {largest:+8.2f}  {above:5d} over")
    for difference, key, figure, flat_slack, model_slack in differences[:8]:
        lines.append(f"  {key[0]}/{key[1]:18s} {figure:10s} flat {flat_slack:9.2f}  model {model_slack:9.2f}  "
                     f"difference {flat_slack - model_slack:+8.2f}")
    for key, figure, flat_slack, model_slack in one_sided[:8]:
        lines.append(f"  {key[0]}/{key[1]:18s} {figure:10s} flat {flat_slack}  model {model_slack}  timed in one view only")

    # Endpoints reached through each tile pin
    endpoint_differences = []
    endpoint_one_sided = []
    for key in sorted(set(flat_endpoints) | set(model_endpoints)):
        flat_pair = flat_endpoints.get(key, [None, None])
        model_pair = model_endpoints.get(key, [None, None])
        for check, flat_slack, model_slack in zip(("setup", "hold"), flat_pair, model_pair):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                endpoint_one_sided.append((key, check, flat_slack, model_slack))
                continue
            endpoint_differences.append((abs(flat_slack - model_slack), key, check, flat_slack, model_slack))
    endpoint_differences.sort(reverse=True)
    endpoint_over = [item for item in endpoint_differences if item[0] > limit]
    lines.append(f"  {len(model_endpoints)} endpoints through tile pins on the view, {len(flat_endpoints)} flat, "
                 f"{len(endpoint_differences)} slacks compared, {len(endpoint_over)} over {limit:g} ps, "
                 f"{len(endpoint_one_sided)} timed in one view only")
    endpoint_groups = {}
    for difference, key, check, flat_slack, model_slack in endpoint_differences:
        group = endpoint_group(*key) + (check,)
        count, above, largest = endpoint_groups.get(group, (0, 0, 0.0))
        signed = flat_slack - model_slack
        endpoint_groups[group] = (count + 1, above + (difference > limit),
                                  largest if abs(largest) >= difference else signed)
    for (port, kind, check), (count, above, largest) in sorted(endpoint_groups.items()):
        lines.append(f"  {port:14s} to {kind:10s} {check:5s} {count:6d} slacks  largest difference {largest:+8.2f}  "
                     f"{above:5d} over")
    for difference, key, check, flat_slack, model_slack in endpoint_differences[:8]:
        lines.append(f"  {key[1]} through {key[0]} {check} flat {flat_slack:.2f} model {model_slack:.2f} "
                     f"difference {flat_slack - model_slack:+.2f}")
    for key, check, flat_slack, model_slack in endpoint_one_sided[:8]:
        lines.append(f"  {key[1]} through {key[0]} {check} flat {flat_slack} model {model_slack} timed in one view only")

    failed = bool(over or one_sided or not compared or endpoint_over or endpoint_one_sided or not endpoint_differences)
    if not compared:
        lines.append("  no slack was compared")
    if not endpoint_differences:
        lines.append("  no endpoint slack was compared")
    return failed, lines, flat_header, model_header


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of MODE.CORNER.flat.txt and MODE.CORNER.model.txt")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    lines = []
    failures = []
    bases = set()
    for mode in args.modes:
        for corner in args.corners:
            run = f"{mode} {corner}"
            folder = Path(args.reports)
            try:
                failed, run_lines, flat_header, model_header = compare(
                    folder / f"{mode}.{corner}.flat.txt", folder / f"{mode}.{corner}.model.txt", mode, corner,
                    args.limit_ps)
            except ReportError as error:
                lines.append(f"{run}: {error}")
                failures.append(f"{run}: {error}")
                continue
            lines += run_lines
            bases.add(("top", flat_header["top"][0]))
            bases.add(("tile", flat_header["tile"][0]))
            if failed:
                failures.append(f"{run}: tile pins or endpoints whose slack differs by more than "
                                f"{args.limit_ps:g} ps or is timed in one view only")

    # Figures on a level that is not routed are estimates, which can't close the comparison.
    for level, basis in sorted(bases):
        if basis.split("-")[0] != "routed":
            lines.append(f"{level}: not routed, its parasitics are estimated ({basis})")
            failures.append(f"{level}: no routed database, so the figures above are estimates")

    summary = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(summary)
    print(summary, end="")
    if failures:
        for failure in failures:
            print(f"flat_compare: FAIL: {failure}")
        sys.exit(1)
    print(f"flat_compare: PASS: every slack at a tile pin and at an endpoint through one within {args.limit_ps:g} ps in {', '.join(args.modes)} "
          f"at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
