#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

PORT_SKEW_LIMIT_PS = 120.0
SLVT_LIMIT_PCT = 28.0

# shift drop at 1.25 times the activity: the 3% of the supply is shared between the levels as the workload's
# 1.6% and 0.8% are
SHIFT_IR_LIMIT_PCT = {"kv_array": 2.0, "kv_engine": 1.0}
TOTAL_IR_LIMIT_PCT = 3.0

# engines by phase, and the top on phase 0
ENGINE_PHASE = [0, 1, 2, 3, 2, 3, 0, 1]

SHIFT_IR_ITEMS = [r"level", r"supply_v", r"power_mw", r"engine_power_mw", r"sram_mw", r"data", r"activity",
                  r"engine:u_engine_\d+", r"unconnected_supply"]

FLAT_ITEMS = [
    r"data",
    r"unannotated_drivers",
    r"(setup|hold)_(wns|tns)_ps",
    r"cross_(setup|hold)_ps:[123]",
    r"cross_scan_paths:[123]",
    r"forward_scan_paths",
    r"port_registers:[\w+]+",
    r"port_skew_ps:[\w+]+",
    r"port_skew_pair:[\w+]+",
    r"port_registers_unclocked",
]


class CheckError(Exception):
    pass


def read_summary(path, patterns):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing, so its session did not finish")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not any(re.fullmatch(pattern, fields[0]) for pattern in patterns):
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        figures[fields[0]] = fields[1]
    return figures


def number(figures, item, path):
    if item not in figures:
        raise CheckError(f"{path}: no {item}")
    value = figures[item]
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"{path}: {item} is not a number: {value}") from None


def read_pending(path, prefix):
    rows = []
    path = Path(path)
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, *rest = line.split(None, 1)
        reason = rest[0] if rest else ""
        if key.startswith(prefix + ":"):
            if not reason.strip():
                raise CheckError(f"{path}: row {key} gives no figure or cause")
            rows.append((key, reason.strip()))
    return rows


class Verdict:
    def __init__(self, name, pending_file, prefix):
        self.name = name
        self.prefix = prefix
        self.rows = read_pending(pending_file, prefix)
        self.status = {}

    def item(self, key, ok, text):
        key = f"{self.prefix}:{key}"
        rows = [row for row in self.rows if fnmatch.fnmatchcase(key, row[0])]
        if ok:
            self.status[key] = "pass"
            print(f"pass  {key}  {text}")
        elif rows:
            self.status[key] = "open"
            print(f"open  {key}  {text}  (pending: {rows[0][1]})")
        else:
            self.status[key] = "FAIL"
            print(f"FAIL  {key}  {text}")

    def note(self, text):
        print(f"note  {text}")

    def close(self):
        # a row whose items all pass is stale, as on the sign-off command's own list
        stale = []
        for key, _ in self.rows:
            covered = [self.status[item] for item in self.status if fnmatch.fnmatchcase(item, key)]
            if covered and all(status == "pass" for status in covered):
                print(f"FAIL  pending row {key} lists nothing that fails, so it must be removed")
                stale.append(key)
        statuses = set(self.status.values())
        if stale or "FAIL" in statuses:
            verdict = "FAIL"
        elif "open" in statuses:
            verdict = "OPEN"
        else:
            verdict = "PASS"
        print(f"{self.name}: {verdict}")
        return 1 if verdict == "FAIL" else 0


def session_name(path):
    mode, _, corner = Path(path).parent.name.partition("_")
    if not corner:
        raise CheckError(f"{path}: the folder is not named MODE_CORNER")
    return mode, corner


def flat_timing(args):
    verdict = Verdict("flat timing", args.pending, "kv_array_flat")
    for path in args.summaries:
        mode, corner = session_name(path)
        figures = read_summary(path, FLAT_ITEMS)
        verdict.note(f"{mode} {corner}: {figures.get('data', 'data not stated')}")
        for kind in ("setup", "hold"):
            wns = number(figures, f"{kind}_wns_ps", path)
            tns = number(figures, f"{kind}_tns_ps", path)
            key = f"{kind}:{mode}:{corner}"
            if wns is None:
                verdict.item(key, False, "no path was timed")
            else:
                verdict.item(key, wns >= 0, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps")
        unannotated = number(figures, "unannotated_drivers", path)
        key = f"parasitics:{mode}:{corner}"
        verdict.item(key, unannotated == 0, f"{unannotated:.0f} loaded drivers without parasitics")
        if mode != "shift":
            continue
        for phase in "123":
            hold = number(figures, f"cross_hold_ps:{phase}", path)
            setup = number(figures, f"cross_setup_ps:{phase}", path)
            scan = number(figures, f"cross_scan_paths:{phase}", path)
            key = f"cross_phase:{phase}:{corner}"
            if not scan:
                verdict.item(key, False, f"phase {phase} to 0: no chain crosses, so the crossing is unchecked")
                continue
            verdict.item(key, hold >= 0 and setup >= 0,
                         f"phase {phase} to 0: {scan:.0f} scan crossings, hold {hold:.1f} ps, setup {setup:.1f} ps")
        forward = number(figures, "forward_scan_paths", path)
        key = f"phase_order:{corner}"
        verdict.item(key, forward == 0, f"{forward:.0f} scan paths from an earlier phase into a later one")
    return verdict.close()


def port_skew(args):
    verdict = Verdict("port-register skew", args.pending, "kv_array_skew")
    for path in args.summaries:
        mode, corner = session_name(path)
        figures = read_summary(path, FLAT_ITEMS)
        clocks = sorted(item.partition(":")[2] for item in figures if item.startswith("port_skew_ps:"))
        if not clocks:
            raise CheckError(f"{path}: no port register was found")
        for clock in clocks:
            skew = number(figures, f"port_skew_ps:{clock}", path)
            count = number(figures, f"port_registers:{clock}", path)
            key = f"{clock}:{mode}:{corner}"
            verdict.item(key, skew <= PORT_SKEW_LIMIT_PS,
                         f"{count:.0f} registers, spread {skew:.1f} ps, {figures[f'port_skew_pair:{clock}']}")
        unclocked = number(figures, "port_registers_unclocked", path)
        if unclocked:
            verdict.note(f"{mode} {corner}: {unclocked:.0f} port registers see no clock in this mode")
    return verdict.close()


def engine_phase(level):
    match = re.fullmatch(r"u_engine_(\d+)", level)
    return ENGINE_PHASE[int(match.group(1))] if match else 0


def read_nodes(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    nodes = []
    with path.open() as file:
        for number, row in enumerate(csv.reader(file), 1):
            if not row or number == 1 and not re.match(r"^-?[\d.]", row[0].strip()):
                continue
            try:
                nodes.append((float(row[-3]), float(row[-2]), float(row[-1]), row[0] if len(row) > 3 else ""))
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}") from None
    if not nodes:
        raise CheckError(f"{path}: no node")
    return nodes


def worst_node(path, rail):
    nodes = read_nodes(path)
    pick = min if rail == "VDD" else max
    return pick(nodes, key=lambda node: node[2]), len(nodes)


def engine_boxes(figures):
    return {name.partition(":")[2]: [float(value) for value in figures[name].split()]
            for name in figures if name.startswith("engine:")}


def region_of(engines, x, y):
    for name, box in engines.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return name
    return "top"


def shift_ir(args):
    verdict = Verdict(args.title, args.pending, args.prefix)
    engine_worst = {}
    at_engines = {}
    for path in args.summaries:
        figures = read_summary(path, SHIFT_IR_ITEMS)
        level = figures.get("level")
        if level not in SHIFT_IR_LIMIT_PCT:
            raise CheckError(f"{path}: unknown level {level}")
        supply = number(figures, "supply_v", path)
        verdict.note(f"{level}: {figures.get('data', 'data not stated')}, {figures.get('activity', '')}")
        verdict.note(f"{level}: {number(figures, 'power_mw', path):.2f} mW drawn at {supply:.2f} V")
        unconnected = number(figures, "unconnected_supply", path)
        verdict.item(f"{level}:supply_pins", unconnected == 0,
                     f"{unconnected:.0f} cells with a supply pin on no net, which draw no current")
        engines = engine_boxes(figures)
        limit = args.limit if args.limit is not None else SHIFT_IR_LIMIT_PCT[level]
        for rail in ("VDD", "VSS"):
            nodes = read_nodes(Path(path).parent / f"{rail}.voltage.csv")
            pick = min if rail == "VDD" else max
            x, y, volts, where = pick(nodes, key=lambda node: node[2])
            drop = supply - volts if rail == "VDD" else volts
            percent = 100.0 * drop / supply
            if level == "kv_array":
                region = region_of(engines, x, y)
                place = f"over {region}, phase {engine_phase(region)}"
                at_engines[rail] = {node[3]: (supply - node[2] if rail == "VDD" else node[2]) / supply
                                    for node in nodes if node[3] in engines}
            else:
                place = "inside every engine copy, on its own phase"
                engine_worst[rail] = drop / supply
            key = f"{level}:{rail}"
            text = (f"worst drop {drop * 1000:.2f} mV ({percent:.2f}% of {supply:.2f} V, limit {limit}%) at "
                    f"({x:.1f}, {y:.1f}) um {where}, {place}, of {len(nodes)} nodes")
            verdict.item(key, percent <= limit, text)

    # the top's drop at each engine's supply pins and the engine's own worst drop add up
    for rail in engine_worst.keys() & at_engines.keys():
        if len(at_engines[rail]) != 8:
            raise CheckError(f"{len(at_engines[rail])} engines in the top's {rail} drop, 8 expected")
        engine, top_share = max(at_engines[rail].items(), key=lambda item: item[1])
        total = 100.0 * (top_share + engine_worst[rail])
        verdict.item(f"total:{rail}", total <= TOTAL_IR_LIMIT_PCT,
                     f"{total:.2f}% at {engine} (phase {engine_phase(engine)}): {100.0 * top_share:.2f}% from the "
                     f"bumps to its pins and {100.0 * engine_worst[rail]:.2f}% inside it, limit {TOTAL_IR_LIMIT_PCT}%")
    return verdict.close()


def func_ir(args):
    print("functional IR, as the sign-off command's power run left it (that command judges it)")
    figures = read_summary(args.summary, SHIFT_IR_ITEMS)
    supply = number(figures, "supply_v", args.summary)
    engines = engine_boxes(figures)
    for rail in ("VDD", "VSS"):
        (x, y, volts, where), count = worst_node(Path(args.signoff) / "ir" / f"{rail}.voltage.csv", rail)
        drop = supply - volts if rail == "VDD" else volts
        region = region_of(engines, x, y)
        print(f"{rail}: worst drop {drop * 1000:.2f} mV ({100.0 * drop / supply:.2f}% of {supply:.2f} V) at "
              f"({x:.1f}, {y:.1f}) um {where}, over {region}, phase {engine_phase(region)}, of {count} nodes")
    return 0


def slvt_share(args):
    verdict = Verdict("SLVT share", args.pending, "kv_slvt")
    for path in args.summaries:
        figures = read_summary(path, [r"level", r"data", r"cells", r"slvt_cells"])
        level = figures.get("level", "")
        cells = number(figures, "cells", path)
        slvt = number(figures, "slvt_cells", path)
        if not cells:
            raise CheckError(f"{path}: no cell was counted")
        share = 100.0 * slvt / cells
        verdict.note(f"{level}: {figures.get('data', 'data not stated')}")
        verdict.item(level, share <= SLVT_LIMIT_PCT, f"{slvt:.0f} of {cells:.0f} cells SLVT, {share:.1f}%")
    return verdict.close()


def def_components(path, master):
    placements = {}
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    pattern = rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orientation in re.findall(pattern, text, re.MULTILINE):
        if orientation not in ("N", "FN", "FS", "S"):
            raise CheckError(f"{path}: {name} has orientation {orientation}, which this check does not read")
        placements[name] = (int(x) / dbu, int(y) / dbu, orientation)
    if not placements:
        raise CheckError(f"{path}: no instance of {master}")
    return placements


def lef_macro(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path}: no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        raise CheckError(f"{path}: {macro} has no SIZE")
    supply = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body.group(1), re.S | re.M):
        if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            word = line.split()
            if word[:1] == ["LAYER"]:
                layer = word[1]
            elif word[:1] == ["RECT"]:
                supply.append((pin.group(1), layer, *map(float, word[1:5])))
    return float(size.group(1)), float(size.group(2)), supply


def to_local(x, y, place, width, height):
    origin_x, origin_y, orientation = place
    local_x, local_y = x - origin_x, y - origin_y
    if orientation in ("FN", "S"):
        local_x = width - local_x
    if orientation in ("FS", "S"):
        local_y = height - local_y
    return local_x, local_y


def drc_macros(args):
    print("sign-off DRC markers of the top inside the SRAMs that the engine copies hold")
    engines = def_components(args.top_def, "kv_engine")
    srams = def_components(args.engine_def, "fakeram_256x64")
    engine_width, engine_height, _ = lef_macro(args.engine_lef, "kv_engine")
    sram_width, sram_height, pins = lef_macro(args.sram_lef, "fakeram_256x64")
    pins = [pin for pin in pins if pin[1] == args.layer]
    if not pins:
        raise CheckError(f"{args.sram_lef}: no supply pin on {args.layer}")
    markers = Path(args.markers)
    if not markers.is_file():
        raise CheckError(f"{markers} is missing, so the sign-off DRC did not run")
    verdict = Verdict("DRC inside the engines' SRAMs", args.pending, "kv_array_drc_sram")
    counts = {}
    lines = 0
    tolerance = 0.002
    for number, line in enumerate(markers.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            rule, x1, y1, x2, y2 = fields[0], *map(float, fields[1:])
        except ValueError:
            raise CheckError(f"{markers}:{number}: unparsed line: {line}") from None
        lines += 1
        if rule not in args.rules:
            continue
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        where = "outside every SRAM"
        for engine, engine_place in engines.items():
            engine_x, engine_y = to_local(x, y, engine_place, engine_width, engine_height)
            if not (0 <= engine_x <= engine_width and 0 <= engine_y <= engine_height):
                continue
            where = f"in {engine} outside every SRAM"
            for sram, sram_place in srams.items():
                sram_x, sram_y = to_local(engine_x, engine_y, sram_place, sram_width, sram_height)
                if not (0 <= sram_x <= sram_width and 0 <= sram_y <= sram_height):
                    continue
                where = f"in {engine}/{sram} off its supply pins"
                for name, _, left, bottom, right, top in pins:
                    if (left - tolerance <= sram_x <= right + tolerance
                            and bottom - tolerance <= sram_y <= top + tolerance):
                        where = "on an SRAM supply pin"
                        break
                break
            break
        entry = counts.setdefault((rule, where), [0, (x, y)])
        entry[0] += 1
    if not lines:
        raise CheckError(f"{markers}: no marker at all, so the DRC output is not what this check reads")
    for rule in args.rules:
        found = {where: entry for (name, where), entry in counts.items() if name == rule}
        total = sum(entry[0] for entry in found.values())
        verdict.note(f"{rule}: {total} markers of {lines} in the file")
        for where, (count, (x, y)) in sorted(found.items()):
            verdict.item(f"{rule}:{where.replace(' ', '_')}", where == "on an SRAM supply pin",
                         f"{count} markers {where}, e.g. ({x:.3f}, {y:.3f}) um")
    return verdict.close()


def main():
    parser = argparse.ArgumentParser(description="verdicts of the project's own layout checks")
    parser.add_argument("--pending", default="signoff/pending")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("timing").add_argument("summaries", nargs="+")
    commands.add_parser("skew").add_argument("summaries", nargs="+")
    ir = commands.add_parser("ir")
    ir.add_argument("--title", default="shift IR")
    ir.add_argument("--prefix", default="kv_array_shift_ir")
    ir.add_argument("--limit", type=float)
    ir.add_argument("summaries", nargs="+")
    func = commands.add_parser("func_ir")
    func.add_argument("--signoff", required=True)
    func.add_argument("summary")
    commands.add_parser("slvt").add_argument("summaries", nargs="+")
    drc = commands.add_parser("drc_macros")
    drc.add_argument("--top-def", required=True)
    drc.add_argument("--engine-def", required=True)
    drc.add_argument("--engine-lef", required=True)
    drc.add_argument("--sram-lef", required=True)
    drc.add_argument("--layer", default="M4")
    drc.add_argument("--rules", nargs="+", default=["M4.W.3"])
    drc.add_argument("markers")
    args = parser.parse_args()
    checks = {"timing": flat_timing, "skew": port_skew, "ir": shift_ir, "func_ir": func_ir, "slvt": slvt_share,
              "drc_macros": drc_macros}
    try:
        return checks[args.command](args)
    except (CheckError, OSError) as error:
        print(f"FAIL  {error}")
        print(f"{args.command}: FAIL, the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
