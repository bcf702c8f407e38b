#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\S+)\s*\(", re.M)
PARTITION = re.compile(r"^\s*pae_quad\s+(\S+)\s*\(", re.M)
SCAN_INPUT = re.compile(r"(\.SCD\()([^()]*)(\))")
# a spare flop, whose scan enable is tied low until a metal change, stays off the chains
TIED_SPARE = re.compile(r"^\s*sg13g2_s?df\w+\s+(spare_\d+_\w+)\s*\([^;]*\.SCE\(spare_\d+_low_\d+\)", re.M)


def kit_models(macro):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    memory = os.path.join(kit, "sg13g2_sram", "verilog")
    return [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
            os.path.join(memory, f"{macro}.v"),
            os.path.join(memory, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def plant_break(netlist, broken):
    """Ties the scan input of the last top flop in the file low, spares aside."""
    text = open(netlist).read()
    flops = [flop for flop in FLOP.finditer(text) if not flop.group(2).startswith("spare_")]
    if not flops:
        raise RuntimeError(f"no flop in {netlist}")
    flop = flops[-1]
    end = text.index(";", flop.end())
    connection = SCAN_INPUT.search(text, flop.end(), end)
    if not connection:
        raise RuntimeError(f"{flop.group(2)} has no scan input")
    text = text[:connection.start(2)] + "1'b0" + text[connection.end(2):]
    with open(broken, "w") as out:
        out.write(text)
    print(f"planted: scan input of {flop.group(2)} tied low in {broken}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", action="store_true", help="run on a copy with one chain cut")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--memory", default="RM_IHPSG13_1P_512x32_c2_bm_bist", help="the SRAM's master")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        top = open(args.top_netlist).read()
        quad = open(args.quad_netlist).read()
        top_spares = TIED_SPARE.findall(top)
        quad_spares = TIED_SPARE.findall(quad)
        top_flops = len(FLOP.findall(top)) - len(top_spares)
        quad_flops = len(FLOP.findall(quad)) - len(quad_spares)
        partitions = len(PARTITION.findall(top))
        top_netlist = args.top_netlist
        if args.break_chain:
            top_netlist = os.path.join(args.out, "chirripo_pae_broken.v")
            plant_break(args.top_netlist, top_netlist)
    except (OSError, RuntimeError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1
    flops = top_flops + partitions * quad_flops
    print(f"flops: {top_flops} in the top, {quad_flops} in each of {partitions} partitions, {flops} in all")
    print(f"spare flops with a tied scan enable, off the chains: {len(top_spares)} in the top, "
          f"{len(quad_spares)} in each partition")
    for name in top_spares + [f"pae_quad/{name}" for name in quad_spares]:
        print(f"  spare {name}")
    if partitions != 4 or top_flops == 0 or quad_flops == 0:
        print("FAIL scan_shift: netlists not as expected")
        return 1

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(kit_models(args.memory) + [top_netlist, args.quad_netlist, "tb/scan_shift_tb.sv"]) + "\n")
    log = os.path.join(args.out, "scan_shift.log")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb", f"+flops={flops}"]
    print(" ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL scan_shift: no end after {args.timeout} s, see {log}")
        return 1
    text = open(log).read()
    for line in text.splitlines():
        if re.match(r"(chain|chains|MISS|PASS|FAIL)", line.strip()):
            print(line.strip())
    if result.returncode != 0 or "PASS scan_shift" not in text or "FAIL scan_shift" in text:
        print(f"FAIL scan_shift: simulator exit {result.returncode}, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
