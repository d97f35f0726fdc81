#!/usr/bin/env python3
import argparse
import csv
import io
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CORNERS = ("SS", "TT", "FF")

# File name, kind, and what stands in the corner_or_mode column
PATTERNS = [
    (r"(?P<level>\w+)\.gds", "gds", lambda match: ["all"]),
    (r"(?P<level>\w+)\.lef", "lef", lambda match: ["all"]),
    (r"(?P<level>\w+)\.v", "netlist", lambda match: ["all"]),
    # One extraction serves every corner, since the kit has one set of rules.
    (r"(?P<level>\w+)\.spef\.gz", "spef", lambda match: list(CORNERS)),
    (r"(?P<level>\w+?)_(?P<corner>SS|TT|FF)\.lib", "liberty", lambda match: [match["corner"]]),
    (r"(?P<level>\w+)\.(?P<mode>func|shift)\.(?P<corner>SS|TT|FF)\.sdc", "sdc",
     lambda match: [f"{match['mode']} {match['corner']}"]),
]


def commit():
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "-C", str(ROOT), "--no-optional-locks", "status", "--porcelain"],
                            capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(
        description="Writes manifest.csv of the hand-off folder: every view with its level, kind, corner or mode and the commit.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", type=Path, nargs="+", help="every view written")
    args = parser.parse_args()

    listed = sorted({path.name for path in args.files})
    present = sorted(path.name for path in args.folder.iterdir() if path.name != "manifest.csv")
    problems = [f"{name} is missing" for name in listed if name not in present]
    problems += [f"{name} is in the folder but not among the views" for name in present if name not in listed]

    revision = commit()
    rows = []
    for name in listed:
        for pattern, kind, columns in PATTERNS:
            match = re.fullmatch(pattern, name)
            if match:
                rows += [[name, match["level"], kind, column, revision] for column in columns(match)]
                break
        else:
            problems.append(f"{name}: unknown kind of view")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        return 1

    text = io.StringIO()
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["file", "level", "kind", "corner_or_mode", "commit"])
    writer.writerows(rows)
    target = args.folder / "manifest.csv"
    if not target.exists() or target.read_text() != text.getvalue():
        target.write_text(text.getvalue())
    print(f"manifest: {len(listed)} files, {len(rows)} rows, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
