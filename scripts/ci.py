#!/usr/bin/env python3
"""Runs the continuous-integration checks in order and closes with a count of passed and failed checks."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

PENDING = Path("signoff/pending")


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def run(name, command, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with log.open("w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    tail = log.read_text(errors="replace").splitlines()[-12:]
    return result.returncode == 0, minutes, tail


def summary_slack(path):
    # worst setup slack of a stage's summary, in ps
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    for line in path.read_text().splitlines():
        match = re.match(r"wns max (-?[0-9.]+)$", line.strip())
        if match:
            return float(match.group(1))
    raise RuntimeError(f"{path} has no 'wns max' line")


def check_slack(level, summary):
    slack = summary_slack(Path(summary))
    key = f"{level}_flow:place_setup_slack"
    if slack >= 0:
        return True, f"{level} placed setup slack {slack:.1f} ps"
    if key in pending_keys():
        return True, f"{level} placed setup slack {slack:.1f} ps, listed as {key} in signoff/pending"
    return False, f"{level} placed setup slack {slack:.1f} ps, not listed in signoff/pending"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", default="8")
    parser.add_argument("--skip-mutants", action="store_true")
    args = parser.parse_args()
    out = Path("build/ci")
    function_checks = "lock,design,bench" if args.skip_mutants else "lock,design,bench,mutants"

    steps = [
        ("array function", f"signoff run signoff/kv_array.toml --only {function_checks} -j {args.jobs} --out {out}/array_function"),
        ("engine design", f"signoff run signoff/kv_engine.toml --only lock,design --out {out}/engine_function"),
        ("engine flow", "make engine_place engine_views engine_images"),
        ("engine floorplan check", "make engine_check"),
        ("engine early sign-off", f"signoff run signoff/kv_engine.toml --early build/kv_engine/3_place.def -j {args.jobs} --out {out}/engine_early"),
        ("engine equivalence", "make engine_eqcheck"),
        ("engine slack", ("slack", "kv_engine", "build/kv_engine/reports/3_place/summary.txt")),
        ("array flow", "make array_place"),
        ("array floorplan check", "make array_check_floorplan"),
        ("array early sign-off", f"signoff run signoff/kv_array.toml --early build/kv_array/3_place.def -j {args.jobs} --out {out}/array_early"),
        ("array slack", ("slack", "kv_array", "build/kv_array/reports/3_place/summary.txt")),
    ]

    passed = 0
    failed = 0
    for name, command in steps:
        if isinstance(command, tuple):
            try:
                ok, text = check_slack(command[1], command[2])
            except RuntimeError as error:
                ok, text = False, str(error)
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}", flush=True)
        else:
            log = out / "logs" / (name.replace(" ", "_") + ".log")
            ok, minutes, tail = run(name, command, log)
            print(f"{'PASS' if ok else 'FAIL'}  {name} ({minutes:.1f} min): {command}", flush=True)
            if not ok:
                for line in tail:
                    print(f"      {line}")
        if ok:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
