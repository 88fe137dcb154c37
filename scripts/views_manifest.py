#!/usr/bin/env python3
"""Writes the hand-off set's manifest: every file with its size, SHA-256, source and database, the
commit it was built from, the corners each parasitics file serves and the set check's figures."""
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# A copy without its repository can't name its commit, so it counts as changed.
def commit_of_tree():
    try:
        status = git("status", "--porcelain")
        commit = {"describe": git("describe", "--always", "--dirty=-dirty"), "hash": git("rev-parse", "HEAD"),
                  "dirty": bool(status)}
    except (OSError, subprocess.CalledProcessError):
        return {"describe": None, "hash": None, "dirty": True, "reason": "not a git work tree"}
    if status:
        commit["changed"] = status.splitlines()
    return commit


def relative(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


# Corners of the top's parasitics as the last sign-off run of this layout extracted them
def signoff_corners(report_path, def_file):
    report_path = Path(report_path)
    if not report_path.exists():
        return {"confirmed": False, "reason": f"no sign-off report at {report_path}"}
    report = json.loads(report_path.read_text())
    inputs = {Path(name).name + ":" + digest for name, digest in report.get("inputs", {}).items()}
    if f"{Path(def_file).name}:{sha256(def_file)}" not in inputs:
        return {"confirmed": False, "reason": f"{report_path} was run on another layout"}
    parasitics = report.get("checks", {}).get("parasitics")
    corners = report.get("checks", {}).get("corners")
    if not parasitics or not corners:
        return {"confirmed": False, "reason": f"{report_path} has no parasitics or corners check"}
    return {
        "confirmed": parasitics["status"] == "pass",
        "report": relative(report_path),
        "parasitics": {item["name"]: item["text"] for item in parasitics["items"]},
        "notes": corners.get("notes", []),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--entries", nargs="+", required=True,
                        help="for each file of the set: its name under --views, the file it was taken from and its database")
    parser.add_argument("--rc-rules", required=True, help="the kit's RC rules, the only set it has")
    parser.add_argument("--signoff-report", required=True, help="report.json of the top's last sign-off run")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, which that run must have read")
    parser.add_argument("--check", required=True, type=Path, help="summary of the set check")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    check = json.loads(args.check.read_text())
    if check["failures"]:
        sys.exit(f"views_manifest: the set check failed, so no manifest is written ({args.check})")

    commit = commit_of_tree()

    databases = {}
    files = []
    if len(args.entries) % 3:
        sys.exit("views_manifest: --entries takes a name, a source and a database for each file")
    for name, source, database in zip(*[iter(args.entries)] * 3):
        path = args.views / name
        if not path.exists():
            sys.exit(f"views_manifest: no {path}")
        if database not in databases:
            databases[database] = sha256(database) if Path(database).exists() else None
        if databases[database] is None:
            sys.exit(f"views_manifest: no database {database}")
        entry = {"file": name, "bytes": path.stat().st_size, "sha256": sha256(path), "source": relative(source),
                 "database": relative(database), "database_sha256": databases[database]}
        if name.endswith(".lib"):
            entry["corner"] = {"slow": "SS", "typical": "TT", "fast": "FF"}[Path(name).stem.rsplit("_", 1)[1]]
        if name.endswith(".spef"):
            entry["corners"] = ["SS", "TT", "FF"]
            entry["rc_rules"] = args.rc_rules
        files.append(entry)

    manifest = {
        "commit": commit,
        "files": files,
        "parasitics": {
            "rule": "The kit has one set of RC rules, so one extraction serves SS, TT and FF.",
            "signoff": signoff_corners(args.signoff_report, args.top_def),
        },
        "check": check,
    }
    args.output.write_text(json.dumps(manifest, indent=1) + "\n")
    state = commit.get("reason") or ("dirty tree" if commit["dirty"] else "clean tree")
    print(f"views_manifest: {len(files)} files at {commit['describe']} ({state}), {args.output}")


if __name__ == "__main__":
    main()
