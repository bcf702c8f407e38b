#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def kit_models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]


def memory_models(macro):
    memory = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return [os.path.join(memory, f"{macro}.v"),
            os.path.join(memory, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def plant_unknown(netlist, planted):
    """Gives the register behind cmd_ready an unknown data input."""
    text = open(netlist).read()
    register = re.search(r"^\s*sg13g2_s?df\w+\s+(\S*cmd_ready\S*)\s*\(", text, re.M)
    if not register:
        raise RuntimeError(f"no cmd_ready register in {netlist}")
    end = text.index(";", register.end())
    data = re.compile(r"(\.D\()([^()]*)(\))").search(text, register.end(), end)
    if not data:
        raise RuntimeError(f"{register.group(1)} has no data input")
    text = text[:data.start(2)] + "1'bx" + text[data.end(2):]
    with open(planted, "w") as out:
        out.write(text)
    print(f"planted: data input of {register.group(1)} unknown in {planted}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL")
    parser.add_argument("--design", help="design file whose list of sources the RTL run reads, in place of rtl/files.f")
    parser.add_argument("--memory", default="RM_IHPSG13_1P_512x32_c2_bm_bist", help="the SRAM's master")
    parser.add_argument("--top-netlist")
    parser.add_argument("--quad-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant-unknown", action="store_true", help="run on a netlist copy with one unknown register")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        if args.rtl:
            sources = ["-f", "rtl/files.f"]
            if args.design:
                sources = json.load(open(args.design))["files"]
            design = sources + ["tb/models/sg13g2_slgcp_1.v"] + memory_models(args.memory)
        else:
            if not (args.top_netlist and args.quad_netlist):
                raise RuntimeError("give --rtl or both netlists")
            top_netlist = args.top_netlist
            if args.plant_unknown:
                top_netlist = os.path.join(args.out, "chirripo_pae_planted.v")
                plant_unknown(args.top_netlist, top_netlist)
            for path in (top_netlist, args.quad_netlist):
                if not os.path.isfile(path):
                    raise RuntimeError(f"cannot read {path}")
            design = kit_models() + memory_models(args.memory) + [top_netlist, args.quad_netlist]
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL reset_xcheck: {error}")
        return 1

    log = os.path.join(args.out, "reset_xcheck.log")
    command = shlex.split(args.simulator) + design + ["tb/reset_xcheck_tb.sv", "--top", "reset_xcheck_tb"]
    print(" ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL reset_xcheck: no end after {args.timeout} s, see {log}")
        return 1
    text = open(log).read()
    for line in text.splitlines():
        if re.match(r"(MISS|command byte|status bytes|PASS|FAIL)", line.strip()):
            print(line.strip())
    if result.returncode != 0 or "PASS reset_xcheck" not in text or "FAIL reset_xcheck" in text:
        print(f"FAIL reset_xcheck: simulator exit {result.returncode}, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
