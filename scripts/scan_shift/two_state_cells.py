#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# two_state_cells.py : kit cell models for Verilator
# ------------------------------------------------------------------------------

# The kit's combinational models are used as they are, renamed for each
# threshold flavour. Its sequential models are replaced by behavioural ones
# with nonblocking updates, because Verilator runs the kit's flop primitives
# with blocking updates, so a flop behind a clock gate or clock buffer takes
# its neighbour's new value in the same edge.

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "R", "SL")

BODIES = {
    "DFFH_QN": "    always @(posedge CLK) QN <= ~D;",
    "DFFH_Q": "    always @(posedge CLK) Q <= D;",
    "DFFL_QN": "    always @(negedge CLK) QN <= ~D;",
    "DFFL_Q": "    always @(negedge CLK) Q <= D;",
    "DFFASRH": (
        "    // SETN wins over RESETN, as in the kit's primitive\n"
        "    always @(posedge CLK or negedge RESETN or negedge SETN)\n"
        "        if (!SETN) QN <= 1'b0;\n"
        "        else if (!RESETN) QN <= 1'b1;\n"
        "        else QN <= ~D;"
    ),
    "DHL": "    always @(*) if (CLK) Q = D;",
    "DLL": "    always @(*) if (!CLK) Q = D;",
    "ICG": (
        "    reg enable;\n"
        "    always @(*) if (!CLK) enable = ENA | SE;\n"
        "    assign GCLK = CLK & enable;"
    ),
    "SDFH": "    always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "SDFL": "    always @(negedge CLK) QN <= ~(SE ? SI : D);",
}

PORTS = {
    "DFFH_QN": ("output reg QN", "input D", "input CLK"),
    "DFFH_Q": ("output reg Q", "input D", "input CLK"),
    "DFFL_QN": ("output reg QN", "input D", "input CLK"),
    "DFFL_Q": ("output reg Q", "input D", "input CLK"),
    "DFFASRH": ("output reg QN", "input D", "input RESETN", "input SETN", "input CLK"),
    "DHL": ("output reg Q", "input D", "input CLK"),
    "DLL": ("output reg Q", "input D", "input CLK"),
    "ICG": ("output GCLK", "input ENA", "input SE", "input CLK"),
    "SDFH": ("output reg QN", "input D", "input SE", "input SI", "input CLK"),
    "SDFL": ("output reg QN", "input D", "input SE", "input SI", "input CLK"),
}


def family(cell, ports):
    for pattern, name in ((r"DFFASRHQN", "DFFASRH"), (r"DFFHQN", "DFFH_QN"), (r"DFFHQx", "DFFH_Q"),
                          (r"DFFLQN", "DFFL_QN"), (r"DFFLQx", "DFFL_Q"), (r"DHL", "DHL"), (r"DLL", "DLL"),
                          (r"ICG", "ICG"), (r"SDFH", "SDFH"), (r"SDFL", "SDFL")):
        if cell.startswith(pattern):
            expected = sorted(port.split()[-1] for port in PORTS[name])
            if sorted(ports) != expected:
                sys.exit(f"two_state_cells: {cell} has ports {ports}, expected {expected}")
            return name
    sys.exit(f"two_state_cells: no behavioural model for {cell}")


def main():
    parser = argparse.ArgumentParser(description="Writes two-state cell models for Verilator.")
    parser.add_argument("kit", help="the kit's stdcell model folder")
    parser.add_argument("output")
    args = parser.parse_args()

    combinational = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    sequential = [path for path in combinational if "_SEQ_" in path]
    combinational = [path for path in combinational if "_SEQ_" not in path]
    empty = os.path.join(args.kit, "empty.v")
    if len(sequential) != 1 or len(combinational) < 4 or not os.path.isfile(empty):
        sys.exit(f"two_state_cells: kit models not found in {args.kit}")

    cells = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)", open(sequential[0]).read(), re.M)
    if not cells:
        sys.exit(f"two_state_cells: no modules in {sequential[0]}")

    parts = []
    for flavour in FLAVOURS:
        for path in combinational + [empty]:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(path).read()))
        for cell, ports in cells:
            name = family(cell, [port.strip() for port in ports.split(",")])
            parts.append(f"module {cell}_ASAP7_75t_{flavour} ({', '.join(PORTS[name])});\n"
                         f"{BODIES[name]}\nendmodule\n")

    with open(args.output, "w") as handle:
        handle.write("\n".join(parts))
    print(f"two_state_cells: {len(cells)} sequential cells in {len(FLAVOURS)} flavours, {args.output}")


if __name__ == "__main__":
    main()
