#!/usr/bin/env python3
"""Cell models of the kit under the LVT and SLVT names that the netlists use."""

import argparse
import pathlib
import re

COMBINATIONAL = ["AO", "INVBUF", "OA", "SIMPLE"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True, help="one Verilog file of models")
    arguments = parser.parse_args()
    kit = pathlib.Path(arguments.kit)

    sources = [(next(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")), suffixes) for group, suffixes in
               [(group, ["L", "SL"]) for group in COMBINATIONAL] + [("SEQ", ["L"])]]
    sources.append((kit / "empty.v", ["L"]))

    primitives = set()
    text = []
    for path, suffixes in sources:
        body = path.read_text()

        # the files repeat the same primitives, which may be defined once
        def first_only(match):
            name = match.group(1)
            if name in primitives:
                return ""
            primitives.add(name)
            return match.group(0)
        body = re.sub(r"primitive\s+(\w+).*?endprimitive", first_only, body, flags=re.S)

        # flops and latches get a clock-to-output of one step, so that a flop behind a longer clock path
        # in a simulation without delays still takes the old value of its predecessor
        if "SEQ" in path.name:
            body = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", body)

        for suffix in suffixes:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body))
            body = re.sub(r"primitive\s+(\w+).*?endprimitive", "", body, flags=re.S)

    pathlib.Path(arguments.output).write_text("\n".join(text))


if __name__ == "__main__":
    main()
