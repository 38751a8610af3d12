#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_check.py : four-state reset simulation of the top netlist
# ------------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))

FAIL = 1
BROKEN = 2

VECTORS = 16
STAGES = 8


class CannotRun(Exception):
    pass


def run_logged(command, log, timeout, cwd):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - start


def compile_warnings(log):
    """Messages of iverilog other than the kit's unsupported specify paths."""
    kept = []
    with open(log) as handle:
        for line in handle:
            if "ifnone with an edge-sensitive path is not supported" in line:
                continue
            kept.append(line.rstrip())
    return kept


def read_result(path):
    if not os.path.isfile(path):
        raise CannotRun(f"the testbench wrote no {path}")
    result = {"errors": [], "keys": {}}
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "error":
                result["errors"].append(line.strip())
            elif fields[0] == "reset":
                result["released"] = fields[3]
            elif fields[0] == "samples":
                result["samples"] = int(fields[1])
            elif fields[0] == "scan_out":
                result["scan_out_unknown"] = int(fields[3])
            elif fields[0] == "vectors":
                result["sent"], result["egress"] = int(fields[2]), int(fields[4])
            elif fields[0] == "keys":
                result["keys"][int(fields[2])] = int(fields[3])
            elif fields[0] == "failures":
                result["failures"] = int(fields[1])
            elif fields[0] == "end":
                complete = True
            else:
                raise CannotRun(f"{path}: unparsed line {line.strip()}")
    if not complete or "failures" not in result or len(result["keys"]) != STAGES:
        raise CannotRun(f"{path}: incomplete")
    return result


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of phv_top.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram-model", default="rtl/macros/fakeregfile_64x64.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines = []
    try:
        for path in (args.top_netlist, args.tile_netlist, args.cells, args.sram_model):
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        sources = [os.path.abspath(path) for path in
                   (args.cells, args.sram_model, args.tile_netlist, args.top_netlist)]
        sources.append(os.path.join(HERE, "tb_reset_four_state.sv"))
        lines.append(f"top netlist  {args.top_netlist}")
        lines.append(f"tile netlist {args.tile_netlist}")

        image = os.path.join(os.path.abspath(args.out), "tb.vvp")
        compile_log = os.path.join(args.out, "compile.log")
        compile_time = run_logged(["iverilog", "-g2012", "-s", "tb_reset_four_state", "-o", image] + sources,
                                  compile_log, args.timeout, args.out)
        warnings = compile_warnings(compile_log)
        result_path = os.path.join(args.out, "reset_check.log")
        if os.path.exists(result_path):
            os.remove(result_path)
        run_time = run_logged(["vvp", "-n", image], os.path.join(args.out, "run.log"), args.timeout, args.out)
        result = read_result(result_path)
    except CannotRun as problem:
        lines.append(f"CANNOT RUN: {problem}")
        write_report(os.path.join(args.out, "reset_check.txt"), lines)
        return BROKEN

    lines.append(f"compile {compile_time:.0f} s, run {run_time:.0f} s; iverilog messages besides the "
                 f"kit's unsupported ifnone paths: {len(warnings)}")
    lines += [f"  {line}" for line in warnings[:10]]
    lines.append(f"reset released at {result['released']} ns; {result['samples']} samples from the second "
                 f"clk edge of reset")
    lines.append(f"scan_out unknown in {result['scan_out_unknown']} samples (not a control output)")
    lines.append(f"traffic after reset: {result['sent']} vectors sent, {result['egress']} left the egress, "
                 f"keys per stage {[result['keys'][stage] for stage in range(STAGES)]}")
    first_seen = {}
    for error in result["errors"]:
        _, at, _, text = error.split(" ", 3)
        entry = first_seen.setdefault(text, [at, 0])
        entry[1] += 1
    lines += [f"error: {text}, {count} samples from {at} ns" for text, (at, count) in first_seen.items()]

    failed = []
    if result["failures"]:
        failed.append(f"{result['failures']} control output errors")
    if result["egress"] != VECTORS or any(result["keys"][stage] != VECTORS for stage in range(STAGES)):
        failed.append("traffic after reset did not complete")
    lines.append("")
    lines.append(f"reset four-state: FAIL ({'; '.join(failed)})" if failed else "reset four-state: PASS")
    write_report(os.path.join(args.out, "reset_check.txt"), lines)
    return FAIL if failed else 0


def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    # A crash must not read as a failed chain
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(BROKEN)
