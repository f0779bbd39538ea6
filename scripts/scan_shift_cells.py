#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLOP_OUTPUT_DELAY_NS = 0.02


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="directory of the kit's cell Verilog")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KIT MODELS
    # The kit ships RVT models only. They are renamed once here, and every
    # threshold variant that the netlist uses gets a wrapper around them.
    kit_text = []
    ports = {}
    for name in KIT_FILES:
        text = (Path(args.kit) / name).read_text()
        text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_kit", text)
        kit_text.append(text)
        for match in re.finditer(r"^module\s+(\w+)_kit\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            base, port_list, body = match.groups()
            names = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, re.M):
                outputs.update(port.strip() for port in declaration.group(1).split(","))
            flop = "altos_dff" in body or re.match(r"(S?DFF|SDF)", base) is not None
            ports[base] = (names, outputs, flop)

    # CELLS OF THE NETLIST
    masters = set()
    for line in Path(args.netlist).read_text().splitlines():
        match = re.match(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
        if match:
            masters.add(match.group(1))

    # WRAPPERS
    # A flop output gets a small delay. Gated and ungated clocks reach the flops
    # in different delta cycles of a zero-delay run, and the delay keeps the
    # shift from resting on the order in which the simulator takes them.
    wrappers = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        base = CELL_NAME.match(master).group(1)
        if base not in ports:
            missing.append(master)
            continue
        names, outputs, flop = ports[base]
        wrappers.append(f"module {master} ({', '.join(names)});")
        for port in names:
            wrappers.append(f"  {'output' if port in outputs else 'input'} {port};")
        if flop:
            for port in sorted(outputs):
                wrappers.append(f"  wire {port}_cell;")
                wrappers.append(f"  assign #{FLOP_OUTPUT_DELAY_NS} {port} = {port}_cell;")
        connections = ", ".join(
            f".{port}({port}_cell)" if flop and port in outputs else f".{port}({port})" for port in names
        )
        wrappers.append(f"  {base}_kit model ({connections});")
        wrappers.append("endmodule")
        wrappers.append("")
    if missing:
        sys.exit(f"scan_shift_cells: no kit model for {' '.join(missing)}")

    Path(args.out).write_text("\n".join(kit_text) + "\n" + "\n".join(wrappers))
    print(f"scan_shift_cells: {len(masters)} cell types, {sum(ports[CELL_NAME.match(m).group(1)][2] for m in masters)} of them flops")


if __name__ == "__main__":
    main()
