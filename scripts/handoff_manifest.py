#!/usr/bin/env python3
"""List the hand-off views with their sizes, copy the drop reports that exist, and name those that do not."""

import argparse
import pathlib
import shutil
import subprocess
import sys

KINDS = {
    "gds": "GDS",
    "lef": "LEF abstract",
    "lib": "Liberty",
    "netlist": "netlist",
    "spef": "SPEF",
    "sdc": "SDC",
}


def kind_of(path, out):
    relative = path.relative_to(out)
    if relative.parts[0] == "lib" and path.suffix == ".sdc":
        return "constraints of a Liberty view"
    if relative.name == "scan_chains.csv":
        return "chain and phase map"
    return KINDS.get(relative.parts[0], relative.parts[0])


def level_of(path):
    for level in ("kv_engine", "kv_array"):
        if level in path.parts or path.name.startswith(level):
            return level
    return "both"


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--engine", required=True, help="folder of the engine's layout")
    parser.add_argument("--top", required=True, help="folder of the top's layout")
    parser.add_argument("--ir", action="append", default=[], metavar="MODE/LEVEL=FOLDER",
                        help="folder of a drop report, copied when it exists")
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    empty = []
    for view in args.views:
        if not view.is_file() or view.stat().st_size == 0:
            empty.append(str(view))
            continue
        # the sessions write each Liberty view's constraints beside it
        files = [view]
        if view.suffix == ".lib":
            files.append(view.with_suffix(".sdc"))
        for path in files:
            if not path.is_file() or path.stat().st_size == 0:
                empty.append(str(path))
                continue
            rows.append((kind_of(path, args.out), level_of(path), str(path.relative_to(args.out)),
                         str(path.stat().st_size), "built"))
    if empty:
        sys.exit("handoff_manifest: missing or empty: " + ", ".join(empty))

    # drop reports come from the sign-off run and the project's shift check, which this step does not run
    for entry in args.ir:
        name, _, folder = entry.partition("=")
        mode, level = name.split("/")
        source = pathlib.Path(folder)
        target = args.out / "ir" / mode / level
        files = []
        if source.is_dir():
            files = sorted(path for path in source.glob("*") if path.is_file() and path.suffix != ".log")
        if not files:
            rows.append(("IR report", level, f"ir/{mode}/{level}", "0", f"missing: no report in {source}"))
            continue
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for path in files:
            shutil.copy2(path, target / path.name)
            rows.append(("IR report", level, f"ir/{mode}/{level}/{path.name}", str(path.stat().st_size),
                         f"copied from {source}"))

    lines = [
        f"# engine layout: {args.engine}",
        f"# top layout: {args.top}",
        f"# scripts at commit {commit()}",
        "view\tlevel\tfile\tbytes\tstatus",
    ]
    lines += ["\t".join(row) for row in rows]
    partial = args.out / "manifest.tsv.partial"
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(args.out / "manifest.tsv")

    missing = [row for row in rows if row[4].startswith("missing")]
    print(f"{len(rows) - len(missing)} files listed in {args.out / 'manifest.tsv'}")
    for row in missing:
        print(f"MISSING {row[0]} {row[2]}: {row[4]}")


if __name__ == "__main__":
    main()
