#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# selftest.py : reset check run on a faulty top netlist
# ------------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BREAK = os.path.join(HERE, "..", "scan_shift", "netlist_break.py")

# The flop behind this output loses its reset: its D input is tied to x
PORT = "egress_valid"


def main():
    parser = argparse.ArgumentParser(description="Reset check on a faulty top netlist.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if not os.path.isfile(args.top_netlist):
        print(f"reset self-test: CANNOT RUN: missing {args.top_netlist}")
        return 2
    broken = os.path.join(args.out, "broken_top.v")
    subprocess.run([sys.executable, BREAK, args.top_netlist, broken, "--module", "phv_top",
                    "--unknown-driver", PORT], check=True)

    command = [sys.executable, os.path.join(HERE, "reset_check.py"), "--top-netlist", broken,
               "--tile-netlist", args.tile_netlist, "--cells", args.cells, "--sram-model", args.sram_model,
               "--out", args.out]
    print("+ " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout + result.stderr)

    caught = any(line.startswith(f"error: {PORT} ") for line in result.stdout.splitlines())
    if result.returncode == 1 and caught:
        print(f"reset self-test: PASS, the unknown {PORT} was caught")
        return 0
    print(f"reset self-test: FAIL, exit {result.returncode}, {PORT} reported: {caught}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
