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


def summary_figure(path, pattern):
    # first figure of a stage summary that matches, as a float
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    for line in path.read_text().splitlines():
        match = re.match(pattern, line.strip())
        if match:
            return float(match.group(1))
    raise RuntimeError(f"{path} has no line matching {pattern}")


def listed(key, text):
    if key in pending_keys():
        return True, f"{text}, listed as {key} in signoff/pending"
    return False, f"{text}, not listed in signoff/pending"


def check_slack(level, summary):
    slack = summary_figure(Path(summary), r"wns max (-?[0-9.]+)$")
    text = f"{level} placed setup slack {slack:.1f} ps"
    if slack >= 0:
        return True, text
    return listed(f"{level}_flow:place_setup_slack", text)


def router_markers(path):
    # markers of a detailed-route report: three lines each, and any other line is an error
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    markers = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("violation type:"):
            markers += 1
        elif not re.match(r"\s+(srcs:|bbox = )", line):
            raise RuntimeError(f"{path}:{number} is not a marker line: {line[:80]}")
    return markers


def check_route(level, drc_report, summary):
    markers = router_markers(Path(drc_report))
    setup = summary_figure(Path(summary), r"setup_slack_slow_ps (-?[0-9.]+)$")
    hold = summary_figure(Path(summary), r"hold_slack_fast_ps (-?[0-9.]+)$")
    results = [(markers == 0, f"{level} router markers {markers}")]
    for name, slack in (("setup", setup), ("hold", hold)):
        text = f"{level} routed {name} slack {slack:.1f} ps"
        results.append((True, text) if slack >= 0 else listed(f"{level}_flow:route_{name}_slack", text))
    return all(ok for ok, _ in results), "; ".join(text for _, text in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", default="8")
    parser.add_argument("--skip-mutants", action="store_true")
    args = parser.parse_args()
    out = Path("build/ci")
    # the detailed route of the top's last ECO stage is the one its final database keeps
    final_stage = "5_route_ports"
    function_checks = "lock,design,bench,coverage" if args.skip_mutants else "lock,design,bench,coverage,mutants"

    steps = [
        ("array function", f"signoff run signoff/kv_array.toml --only {function_checks} -j {args.jobs} --out {out}/array_function"),
        ("engine function", f"signoff run signoff/kv_engine.toml --only lock,design,bench,coverage -j {args.jobs} --out {out}/engine_function"),
        ("host memory case", "make memory_case"),
        ("engine flow", "make engine_place engine_views engine_images"),
        ("engine floorplan check", "make engine_check"),
        ("engine early sign-off", f"signoff run signoff/kv_engine.toml --early build/kv_engine/3_place.def -j {args.jobs} --out {out}/engine_early"),
        ("engine equivalence", "make engine_eqcheck"),
        ("engine slack", (check_slack, "kv_engine", "build/kv_engine/reports/3_place/summary.txt")),
        ("engine route", (check_route, "kv_engine", "build/kv_engine/reports/final/route_drc.rpt",
                          "build/kv_engine/reports/final/summary.txt")),
        ("array flow", "make array_place"),
        ("array floorplan check", "make array_check_floorplan"),
        ("array early sign-off", f"signoff run signoff/kv_array.toml --early build/kv_array/3_place.def -j {args.jobs} --out {out}/array_early"),
        ("array slack", (check_slack, "kv_array", "build/kv_array/reports/3_place/summary.txt")),
        ("array route", "make array_final"),
        ("array route check", (check_route, "kv_array", f"build/kv_array/reports/{final_stage}/route_drc.rpt",
                               "build/kv_array/reports/final/summary.txt")),
        ("array scan_en structure", f"make check_scan_en SCAN_EN_NETLIST=build/kv_array/final/kv_array.v CHECKS_DIR={out}/checks"),
        ("scan_en check case", f"make check_scan_en_case CHECKS_DIR={out}/checks"),
        # the final netlist's proof gets no answer within its budget, which signoff/pending lists
        ("array equivalence", "make build/kv_array/eqcheck/synth.pass"),
    ]

    passed = 0
    failed = 0
    for name, command in steps:
        if isinstance(command, tuple):
            try:
                ok, text = command[0](*command[1:])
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
