#!/usr/bin/env python3
"""Chain and phase map of the array, traced back from every scan_out through the netlists."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}
PHASE_GATE = re.compile(r"\.u_gate_ph(\d)\.u_icg$")


class Netlist:
    def __init__(self, path, module, macro_outputs=None):
        text = open(path).read()
        start = text.index(f"module {module} ")
        text = text[start:text.index("endmodule", start)]
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.outputs = set()
        macro_outputs = macro_outputs or {}

        # escaped names end at a space; keep them whole
        for statement in re.split(r";\s*\n", text):
            statement = statement.strip()
            head = re.match(r"(input|output|wire|inout)\b(.*)", statement, re.S)
            if head:
                if head.group(1) == "output":
                    self.outputs.update(self.declared(head.group(2)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("module", "assign"):
                continue
            master, name, body = match.groups()
            name = name.lstrip("\\")
            self.cells[name] = master
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                bits = [self.net(bit) for bit in value.strip("{}").split(",")]
                wide = len(bits) > 1 or value.startswith("{")
                for index, net in enumerate(bits):
                    pin_name = f"{pin}[{len(bits) - 1 - index}]" if wide else pin
                    self.pins[name][pin_name] = net
                    if pin in OUTPUT_PINS or pin in macro_outputs.get(master, ()):
                        self.driver[net] = (name, pin_name)

    @staticmethod
    def net(text):
        return text.strip().lstrip("\\").strip()

    @staticmethod
    def declared(text):
        names = []
        for item in text.split(","):
            item = re.sub(r"\[[^\]]*\]", "", item).strip()
            if item:
                names.append(item.split()[-1])
        return names

    def through_buffers(self, net):
        inverts = 0
        while net in self.driver:
            cell, pin = self.driver[net]
            master = self.cells[cell]
            if re.match(r"(BUF|HB)", master):
                net = self.pins[cell]["A"]
            elif master.startswith("INV"):
                net = self.pins[cell]["A"]
                inverts ^= 1
            else:
                break
        return net, inverts

    def clock_phase(self, net):
        while net in self.driver:
            cell, pin = self.driver[net]
            phase = PHASE_GATE.search(cell)
            if phase:
                return int(phase.group(1))
            master = self.cells[cell]
            if master.startswith("ICG"):
                net = self.pins[cell]["CLK"]
            elif re.match(r"(BUF|HB)", master):
                net = self.pins[cell]["A"]
            else:
                break
        return -1


def engine_chain(engine, chain):
    """Flops of one engine chain from scan_in to scan_out, each with the inversions on its way in, and those
    after its last flop."""
    net, tail = engine.through_buffers(f"scan_out[{chain}]")
    flops = []
    while net != f"scan_in[{chain}]":
        if net not in engine.driver:
            raise SystemExit(f"engine chain {chain} breaks at net {net}")
        cell, pin = engine.driver[net]
        if not engine.cells[cell].startswith("SDFH"):
            raise SystemExit(f"engine chain {chain} reaches {cell} ({engine.cells[cell]})")
        net, gap = engine.through_buffers(engine.pins[cell]["SI"])
        flops.append((cell, gap))
    return list(reversed(flops)), tail


def top_chain(top, chain, chains_per_engine):
    """Engine, lockup latch and top flops of one chain, the flops with the inversions on their way in."""
    net, tail = top.through_buffers(f"scan_out[{chain}]")

    # the output gate: follow the input that does not come from the scan enable
    cell, pin = top.driver[net]
    if not top.cells[cell].startswith("AND2"):
        raise SystemExit(f"chain {chain}: scan_out is driven by {cell} ({top.cells[cell]}), not its gate")
    net, parity = top.through_buffers(top.pins[cell]["A"])
    tail ^= parity

    flops = []
    latch = ""
    while True:
        if net not in top.driver:
            raise SystemExit(f"chain {chain} breaks at net {net}")
        cell, pin = top.driver[net]
        master = top.cells[cell]
        if master.startswith("SDFH"):
            net, gap = top.through_buffers(top.pins[cell]["SI"])
            flops.append([cell, gap])
        elif master.startswith("DLL") and not latch:
            latch = cell
            net, gap = top.through_buffers(top.pins[cell]["D"])
            if flops:
                flops[-1][1] ^= gap
            else:
                tail ^= gap
        elif master == "kv_engine":
            break
        else:
            raise SystemExit(f"chain {chain} reaches {cell} ({master})")

    # inversions between the engine's scan_out pin and the first top flop belong to that flop
    engine = cell
    expected = (f"u_engine_{chain // chains_per_engine}", f"scan_out[{chain % chains_per_engine}]")
    if (engine, pin) != expected:
        raise SystemExit(f"chain {chain} leaves {engine} at {pin}, not {expected[0]} at {expected[1]}")
    source, entry = top.through_buffers(top.pins[engine][f"scan_in[{chain % chains_per_engine}]"])
    if source != f"scan_in[{chain}]":
        raise SystemExit(f"chain {chain} enters {engine} from {source}")
    return engine, latch, [tuple(flop) for flop in reversed(flops)], entry, tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of kv_array")
    parser.add_argument("--engine", required=True, help="netlist of kv_engine")
    parser.add_argument("--output", required=True, help="the map, CSV")
    parser.add_argument("--order", help="every flop of every chain in shift order, with the inversions before it")
    parser.add_argument("--cases", help="flops to observe (CSV: name pattern, loaded value, captured value)")
    parser.add_argument("--observe", help="the observed flops with their chain, position and inversions")
    arguments = parser.parse_args()

    engine = Netlist(arguments.engine, "kv_engine")
    engine_outputs = {"kv_engine": {re.sub(r"\[.*", "", name) for name in engine.outputs}}
    top = Netlist(arguments.top, "kv_array", engine_outputs)

    chains_per_engine = sum(1 for pin in top.pins["u_engine_0"] if pin.startswith("scan_out["))
    engine_chains = [engine_chain(engine, chain) for chain in range(chains_per_engine)]
    chain_count = sum(1 for net in top.driver if re.fullmatch(r"scan_out\[\d+\]", net))

    rows = []
    order = []
    for chain in range(chain_count):
        name, latch, flops, entry, tail = top_chain(top, chain, chains_per_engine)
        engine_flops, engine_tail = engine_chains[chain % chains_per_engine]
        if not flops:
            raise SystemExit(f"chain {chain} has no top flops")

        # every flop inverts; parity is what the bit has passed through before the flop takes it
        parity = entry
        inverts = []
        for index, (flop, gap) in enumerate(engine_flops + flops):
            parity ^= gap
            if index == len(engine_flops):
                parity ^= engine_tail
            inverts.append(parity)
            order.append((chain, index + 1, parity, f"{name}/{flop}" if index < len(engine_flops) else flop))
            parity ^= 1
        total = parity ^ tail

        phase = top.clock_phase(top.pins[name]["clk"])
        latch_phase = top.clock_phase(top.pins[latch]["CLK"]) if latch else ""
        flop_phases = {top.clock_phase(top.pins[flop]["CLK"]) for flop, gap in flops}
        if len(flop_phases) != 1:
            raise SystemExit(f"chain {chain}: top segment on phases {sorted(flop_phases)}")
        rows.append([chain, name, chain % chains_per_engine, phase, len(engine_flops), latch or "none",
                     latch_phase, len(flops), flop_phases.pop(), len(engine_flops) + len(flops), total,
                     flops[-1][0]])

    with open(arguments.output, "w") as out:
        out.write(f"# generated by scripts/scan_map.py (make scan_map) from the netlists "
                  f"{pathlib.Path(arguments.top).name} of kv_array and {pathlib.Path(arguments.engine).name} "
                  f"of kv_engine\n")
        out.write("chain,engine,engine_chain,engine_phase,engine_flops,lockup_latch,latch_phase,"
                  "top_flops,top_phase,length,inverts,last_flop\n")
        for row in rows:
            out.write(",".join(str(value) for value in row) + "\n")
    if arguments.order:
        with open(arguments.order, "w") as out:
            for chain, position, parity, flop in order:
                out.write(f"{chain} {position} {parity} {flop}\n")

    if arguments.cases:
        cases = [line.strip().split(",") for line in open(arguments.cases)
                 if line.strip() and not line.startswith("#")][1:]
        with open(arguments.observe, "w") as out:
            for pattern, loaded, captured in cases:
                found = [entry for entry in order if re.match(pattern, entry[3])]
                if not found:
                    raise SystemExit(f"no flop on the chains matches {pattern}")
                for chain, position, parity, flop in found:
                    out.write(f"{chain} {position} {parity} {loaded} {captured} {flop}\n")

    lengths = [row[9] for row in rows]
    print(f"scan map: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(row[5] != 'none' for row in rows)} lockup latches")


if __name__ == "__main__":
    sys.exit(main())
