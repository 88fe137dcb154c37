#!/usr/bin/env python3
"""Judges the hand-off set's sessions: every cell linked, every loaded net annotated, and the top's
slack within the record's tolerance of the sign-off figures in runs/signoff.csv."""
import argparse
import csv
import json
import sys
from pathlib import Path

KEYS = ("level", "mode", "corner", "cells", "unresolved", "loaded_nets", "unannotated",
        "partial_drivers", "open_outputs", "setup_ps", "hold_ps")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class ReportError(Exception):
    pass


def read_report(path):
    if not path.exists():
        raise ReportError(f"no report {path}, so the session did not finish")
    figures = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(maxsplit=2)
        if not words:
            continue
        if ended:
            raise ReportError(f"{path}:{number}: text after the end line")
        if words == ["end"]:
            ended = True
            continue
        if words[0] not in KEYS or len(words) < 2:
            raise ReportError(f"{path}:{number}: can't read '{line}'")
        figures[words[0]] = words[1:]
    if not ended:
        raise ReportError(f"{path} has no end line, so the session did not finish")
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return figures


def number(text, path, key):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: {key} is '{text}', not a number")


def read_record(path, design):
    record = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == design:
                record[row["figure"]] = float(row["value"])
    for key in ("period_ns", "setup_slack_ns", "hold_slack_ns"):
        if key not in record:
            sys.exit(f"views_compare: {path} has no {key} for {design}")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tile-corners", nargs="+", required=True, help="corners at which the tile is loaded")
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--design", default="biela_irc")
    parser.add_argument("--tolerance", type=float, default=0.02, help="share of the period, as the record check")
    parser.add_argument("--output", required=True, type=Path, help="summary in JSON")
    args = parser.parse_args()

    failures = []
    sessions = []
    runs = [("biela_irc", mode, corner) for mode in args.modes for corner in args.corners]
    runs += [("irc_tile", "load", corner) for corner in args.tile_corners]
    for level, mode, corner in runs:
        path = args.reports / f"{level}.{mode}.{corner}.txt"
        try:
            figures = read_report(path)
            session = {
                "level": level, "mode": mode, "corner": CORNER_TAGS[corner],
                "cells": int(number(figures["cells"][0], path, "cells")),
                "unresolved_cells": int(number(figures["unresolved"][0], path, "unresolved")),
                "loaded_nets": int(number(figures["loaded_nets"][0], path, "loaded_nets")),
                "unannotated_nets": int(number(figures["unannotated"][0], path, "unannotated")),
                "partly_annotated_drivers": int(number(figures["partial_drivers"][0], path, "partial_drivers")),
                "open_outputs": int(number(figures["open_outputs"][0], path, "open_outputs")),
            }
            if level == "biela_irc":
                session["setup_ps"] = number(figures["setup_ps"][0], path, "setup_ps")
                session["hold_ps"] = number(figures["hold_ps"][0], path, "hold_ps")
        except ReportError as error:
            failures.append(str(error))
            continue
        if session["cells"] == 0 or session["loaded_nets"] == 0:
            failures.append(f"{path}: the netlist was read empty")
        if session["unresolved_cells"]:
            failures.append(f"{level} {mode} {corner}: unresolved cells {' '.join(figures['unresolved'][1:])}")
        if session["unannotated_nets"] or session["partly_annotated_drivers"]:
            failures.append(f"{level} {mode} {corner}: {session['unannotated_nets']} loaded nets unannotated and "
                            f"{session['partly_annotated_drivers']} drivers partly, {' '.join(figures['unannotated'][1:])}")
        sessions.append(session)

    # Slack against the record
    record = read_record(args.record, args.design)
    allowed_ps = args.tolerance * record["period_ns"] * 1000
    timed = [session for session in sessions if "setup_ps" in session]
    comparison = {}
    if len(timed) != len(args.modes) * len(args.corners):
        failures.append("the slack is not compared, because a session of the top is missing")
    else:
        for side in ("setup", "hold"):
            worst = min(session[f"{side}_ps"] for session in timed)
            recorded = record[f"{side}_slack_ns"] * 1000
            comparison[side] = {"worst_ps": worst, "recorded_ps": round(recorded, 2), "allowed_ps": round(allowed_ps, 2)}
            if abs(worst - recorded) > allowed_ps:
                failures.append(f"worst {side} slack {worst:.1f} ps differs from the record's {recorded:.1f} ps "
                                f"by more than {allowed_ps:.1f} ps")

    print(f"{'level':10} {'mode':6} {'corner':6} {'cells':>7} {'unresolved':>10} {'loaded nets':>11} "
          f"{'unannotated':>11} {'setup ps':>9} {'hold ps':>8}")
    for session in sessions:
        slack = [f"{session[key]:.1f}" if key in session else "-" for key in ("setup_ps", "hold_ps")]
        print(f"{session['level']:10} {session['mode']:6} {session['corner']:6} {session['cells']:7d} "
              f"{session['unresolved_cells']:10d} {session['loaded_nets']:11d} {session['unannotated_nets']:11d} "
              f"{slack[0]:>9} {slack[1]:>8}")
    for side, figures in comparison.items():
        print(f"worst {side} {figures['worst_ps']:.1f} ps, record {figures['recorded_ps']:.1f} ps, "
              f"allowed difference {figures['allowed_ps']:.1f} ps")

    summary = {"sessions": sessions, "record": comparison, "failures": failures}
    args.output.write_text(json.dumps(summary, indent=1) + "\n")
    for failure in failures:
        print(f"views_compare: {failure}")
    if failures:
        sys.exit(f"views_compare: {len(failures)} failures")
    print("views_compare: pass")


if __name__ == "__main__":
    main()
