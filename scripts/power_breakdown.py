#!/usr/bin/env python3
"""Power breakdown of a signed-off level, written as reStructuredText.

Reads the sign-off run's report.json, power/instances.tsv and
activity/activity.tcl, and the level's final DEF for connectivity. Logic
cells without a register name are charged to the unit of the registers,
macros or ports that their outputs reach first.
"""
import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
BUFFER_INPUTS = {"A"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif line.strip() and not line.startswith(("foreach", "    ", "}")):
            fail(f"unparsed activity line: {line.strip()[:80]}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"no instance table in {path}")
    return rows


def read_nets(path):
    """Instance pins of every signal net, from the DEF's NETS section."""
    nets = {}
    in_nets = False
    current = None
    collecting = False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
            nets[current] = []
            collecting = True
            stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
        if collecting:
            head = stripped.split("+", 1)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                nets[current].append((inst.replace("\\", ""), pin))
            if len(head) > 1 or stripped.endswith(";"):
                collecting = False
    if not nets:
        fail(f"no nets in {path}")
    return nets


def bank(name):
    """Register bank of a flop: its name without bit index or cell suffix."""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def generic(name):
    return re.sub(r"\[\d+\]", "[*]", name)


SHARED_UNITS = [
    ("clock tree: buffers and gates", lambda n, c: n.startswith(("clkbuf", "clkload", "clock_")) or c.startswith("sg13g2_slgcp") or c.startswith("sg13g2_lgcp")),
    ("spares", lambda n, c: n.startswith("spare_")),
    ("hold buffers", lambda n, c: n.startswith("hold")),
    ("repair buffers", lambda n, c: n.startswith(("rebuffer", "fanout", "split", "max_cap", "load_slew", "remap", "wire"))),
    ("port buffers", lambda n, c: n.startswith(("input", "output", "port_buffer"))),
    ("scan", lambda n, c: n.startswith("scan_")),
    ("fill, taps and diodes", lambda n, c: n.startswith(("FILLER", "TAP", "PHY", "ANTENNA", "partition_antenna")) or "antenna" in c or "fill" in c or "decap" in c),
]

PARTITION_UNITS = [
    ("SRAMs", lambda n, c: c.startswith("RM_IHPSG13")),
    *SHARED_UNITS,
    ("rotators", lambda n, c: ".u_rotator." in n),
    ("coefficient registers", lambda n, c: re.search(r"u_channel\.(cosine|sine)\[", n) is not None),
    ("sample pipeline and port registers", lambda n, c: re.search(r"u_channel\.(stage2_[iq]|out_[iq])\[", n) is not None),
    ("capture control", lambda n, c: ".u_capture." in n or re.search(r"u_channel\.sram_(enable|write|address)", n) is not None),
    # registers of the channel with 256x48 memories alone
    ("hold registers and read pipeline", lambda n, c: re.search(r"u_channel\.(held_sample|hold_load|word_valid|read_pending|read_half|select_half)", n) is not None),
    ("read return", lambda n, c: re.search(r"(read_word|selected_word|meas_data|request_|pending_|read_done)", n) is not None),
    ("reset and trigger", lambda n, c: n.startswith(("reset_n", "trigger"))),
]

TOP_UNITS = [
    ("reference SRAM", lambda n, c: c.startswith("RM_IHPSG13")),
    *SHARED_UNITS,
    ("engine: NCO", lambda n, c: n.startswith("u_meas.u_nco.")),
    ("engine: channel demodulator", lambda n, c: n.startswith("u_meas.u_channel_demod.")),
    ("engine: reference demodulator", lambda n, c: n.startswith("u_meas.u_reference_demod.")),
    ("engine: multiplier", lambda n, c: n.startswith("u_meas.u_estimate.u_multiply.")),
    ("engine: normalizer", lambda n, c: n.startswith("u_meas.u_estimate.u_normalize.")),
    ("engine: CORDIC", lambda n, c: n.startswith("u_meas.u_estimate.u_cordic.")),
    ("engine: estimate control and registers", lambda n, c: n.startswith("u_meas.u_estimate.")),
    ("engine: read chain", lambda n, c: n.startswith("u_meas.u_read_chain.")),
    ("engine: pass sequencer and read pipeline", lambda n, c: n.startswith(("u_meas.u_sequencer.", "u_meas.read_valid", "u_meas.result_", "u_meas.busy", "u_meas.reference_", "u_meas."))
        and not n.startswith("u_meas.u_ref_capture.")),
    ("reference capture", lambda n, c: n.startswith("u_meas.u_ref_capture.")),
    ("tracking loop", lambda n, c: n.startswith("u_track_loop.")),
    ("decoder, register file and status", lambda n, c: n.startswith(("u_cmd_decoder.", "u_regfile.", "u_status."))),
    ("coefficient staging", lambda n, c: n.startswith("g_staging")),
    ("port registers", lambda n, c: n.startswith(("g_port", "u_port_ref"))),
    ("reset, trigger and apply", lambda n, c: n.startswith(("u_reset", "trigger", "apply", "reset"))),
]


def classify(name, cell, units):
    for unit, test in units:
        if test(name, cell):
            return unit
    return None


def attribute(rows, nets, units, macro_units):
    """Unit of every instance; unnamed logic goes to the unit its outputs reach."""
    cell_of = {r["instance"]: r["cell"] for r in rows}
    unit_of = {}
    for r in rows:
        name = r["instance"]
        unit = classify(name, r["cell"], units)
        if unit is None and name in macro_units:
            unit = macro_units[name]
        if unit is not None and not re.match(r"^_\d+_$", name):
            unit_of[name] = unit
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        drivers = [i for i, p in pins if p in OUTPUT_PINS or p.startswith(("A_DOUT", "B_DOUT"))]
        sinks = [i for i, p in pins if i != "PIN" and not (p in OUTPUT_PINS or p.startswith(("A_DOUT", "B_DOUT")))]
        ports = [p for i, p in pins if i == "PIN"]
        for driver in drivers:
            loads[driver].extend(sinks)
            if ports:
                loads[driver].append("PIN")
    port_unit = "port buffers"
    cache = {}

    def reach(start):
        seen = {start}
        frontier = [start]
        while frontier:
            found = collections.Counter()
            following = []
            for inst in frontier:
                for sink in loads.get(inst, []):
                    if sink == "PIN":
                        found[port_unit] += 1
                    elif sink in unit_of and unit_of[sink] not in ("repair buffers", "hold buffers"):
                        found[unit_of[sink]] += 1
                    elif sink not in seen:
                        seen.add(sink)
                        following.append(sink)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
        return None

    unresolved = 0
    for r in rows:
        name = r["instance"]
        if name in unit_of:
            continue
        unit = cache.get(name) or reach(name)
        if unit is None:
            unresolved += 1
            unit = "ties and logic reaching no register"
        unit_of[name] = unit
    return unit_of, unresolved


def table(headers, body):
    widths = [max(len(str(x)) for x in col) for col in zip(headers, *body)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in body:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what run the folders hold")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_DIR", "DEF"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = [args.title, "=" * len(args.title), ""]
    lines += [f"Generated by scripts/power_breakdown.py from {args.source}. "
              "The figures are the sign-off's own: the final netlist with its extracted "
              "parasitics at the typical corner, on the activity of the bench's workload run "
              "at the sign-off's clock period.", ""]
    for name, signoff, def_file in args.level:
        if name not in ("pae_quad", "chirripo_pae"):
            fail(f"unknown level {name}")
        lines += level_section(name, signoff, def_file)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


def level_section(level, signoff, def_file):
    class Args:
        pass
    args = Args()
    args.level, args.signoff, args.def_file = level, signoff, def_file
    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "workload_ns", "period_ns"]
    missing = [k for k in needed if k not in figures]
    if missing:
        fail(f"report.json lacks {', '.join(missing)}")
    rows = read_instances(f"{args.signoff}/power/instances.tsv")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    nets = read_nets(args.def_file)
    units = PARTITION_UNITS if args.level == "pae_quad" else TOP_UNITS
    cycles = figures["workload_ns"] / figures["period_ns"]

    instance_mw = sum(float(r["total_w"]) for r in rows) * 1e3
    partition_mw = figures["power_mw"] - instance_mw
    macro_units = {}
    partitions = [r["instance"] for r in rows if r["cell"] == "pae_quad"]
    for name in partitions:
        macro_units[name] = "partitions (their own sign-off)"

    unit_of, unresolved = attribute(rows, nets, units, macro_units)
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0, 0])
    for r in rows:
        unit = unit_of[r["instance"]]
        entry = power[unit]
        entry[0] += float(r["internal_w"]) * 1e3
        entry[1] += float(r["switching_w"]) * 1e3
        entry[2] += float(r["leakage_w"]) * 1e3
        entry[3] += 1
        entry[4] += 1 if is_flop(r["cell"]) else 0
    if partitions:
        # the partitions' own power is not in the instance table
        power["partitions (their own sign-off)"][0] += partition_mw

    lines = []
    title = f"``{args.level}``"
    lines += [title, "-" * len(title), ""]
    lines += [f"The workload runs {cycles:,.0f} cycles.", ""]
    lines += ["Sign-off figures", "^" * 16, ""]
    body = [[k, f"{figures[k]:.3f}"] for k in needed[:-1]]
    lines += [table(["figure", "mW"], body), ""]

    lines += ["By unit", "^" * 7, ""]
    total = sum(sum(v[:3]) for v in power.values())
    body = []
    for unit, v in sorted(power.items(), key=lambda kv: -sum(kv[1][:3])):
        body.append([unit, v[3], v[4], f"{v[0]:.3f}", f"{v[1]:.3f}", f"{v[2]:.4f}",
                     f"{sum(v[:3]):.3f}", f"{100 * sum(v[:3]) / figures['power_mw']:.1f}"])
    body.append(["sum", "", "", "", "", "", f"{total:.3f}", f"{100 * total / figures['power_mw']:.1f}"])
    lines += [table(["unit", "cells", "flops", "internal", "switching", "leakage", "total mW", "%"], body), ""]
    error = abs(total - figures["power_mw"]) / figures["power_mw"]
    if error > 0.01:
        fail(f"units sum to {total:.3f} mW against power_mw {figures['power_mw']:.3f}")
    lines += [f"The units sum to power_mw within {100 * error:.3f}%. Cells without a register "
              "name are charged to the unit whose registers, macros or ports their outputs "
              f"reach first; {unresolved} reached none.", ""]

    # clock gating
    flops = [r for r in rows if is_flop(r["cell"])]
    gates = [r for r in rows if r["cell"].startswith(("sg13g2_slgcp", "sg13g2_lgcp"))]
    def clock_of(r):
        key = r["instance"] + ".CLK"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][0]
    full = activity_clock(activity)
    free = [r for r in flops if clock_of(r) >= 0.99 * full]
    tied = [r for r in flops if clock_of(r) == 0.0]
    gated = [r for r in flops if 0.0 < clock_of(r) < 0.99 * full]
    free_mw = sum(float(r["total_w"]) for r in free) * 1e3
    gated_mw = sum(float(r["total_w"]) for r in gated) * 1e3
    still = [float(r["total_w"]) * 1e3 for r in free
             if all(activity.get(f"{r['instance']}.{p}", (0.0, 0.0))[0] < 0.001 * full for p in ("D", "Q", "SCD"))]
    if not still:
        fail("no flop on the free clock with still data, to estimate clock-pin power")
    pin_uw = sorted(still)[len(still) // 2] * 1e3
    lines += ["Clock gating", "^" * 12, ""]
    lines += [f"{len(free)} flops are on the free clock and take {free_mw:.3f} mW. {len(gated)} "
              f"are behind {len(gates)} clock gates and take {gated_mw:.3f} mW, and {len(tied)} "
              "spare flops have no clock.", ""]
    lines += [f"A flop on the free clock whose D, Q and scan input stay still takes {pin_uw:.2f} uW "
              f"(the median of {len(still)} such flops), which is its clock pin's own power. At that "
              f"rate the clock pins of the free flops take about {len(free) * pin_uw * 1e-3:.2f} mW of the "
              "sequential power, and the clock tree as a whole (buffers, gates and flop clock pins) "
              f"about {figures['clock_power_mw'] + len(free) * pin_uw * 1e-3:.2f} mW.", ""]
    driven = clock_loads(nets)
    flop_names = {r["instance"] for r in flops}
    body = []
    for g in sorted(gates, key=lambda r: r["instance"]):
        clk = activity.get(g["instance"] + ".CLK", (0, 0))[0]
        gclk = activity.get(g["instance"] + ".GCLK", (0, 0))[0]
        sinks = gate_sinks(g["instance"], driven, flop_names)
        body.append([generic(g["instance"]), len(sinks), f"{100 * gclk / clk:.2f}" if clk else "n/a"])
    merged = collections.OrderedDict()
    for name, count, share in body:
        merged.setdefault(name, []).append((count, share))
    body = [[name, len(v), sum(c for c, _ in v), ", ".join(sorted({s for _, s in v}))] for name, v in merged.items()]
    lines += [table(["gate", "copies", "flops behind", "enabled cycles %"], body), ""]

    idle = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for r in free:
        q = activity.get(r["instance"] + ".Q", (0.0, 0.0))[0]
        same = 1.0 - min(q / (full / 2.0), 1.0)
        entry = idle[generic(bank(r["instance"]))]
        entry[0] += 1
        entry[1] += same
        entry[2] += float(r["total_w"]) * 1e3
    body = []
    idle_mw = 0.0
    idle_count = 0
    small = [0, 0, 0.0]
    for name, (count, same, mw) in sorted(idle.items(), key=lambda kv: -kv[1][2]):
        if same / count > 0.5:
            idle_mw += mw
            idle_count += count
            if count >= 4 and not name.startswith("spare_"):
                body.append([name, count, f"{100 * same / count:.1f}", f"{mw:.3f}"])
            else:
                small[0] += 1
                small[1] += count
                small[2] += mw
    if small[0]:
        body.append([f"{small[0]} banks of under 4 flops, spares among them", small[1], "", f"{small[2]:.3f}"])
    lines += ["Registers on the free clock whose D equals Q in most cycles (for a flop on the "
              "free clock, the share of cycles in which Q does not change), by bank:", ""]
    lines += [table(["bank", "flops", "D = Q, % of cycles", "mW"], body), ""]
    lines += [f"These {idle_count} flops take {idle_mw:.3f} mW.", ""]

    # SRAMs
    lines += ["SRAMs", "^" * 5, ""]
    body = []
    for r in rows:
        if not r["cell"].startswith("RM_IHPSG13"):
            continue
        pin = lambda p: activity.get(f"{r['instance']}.{p}", (None, None))
        clk, men, wen = pin("A_CLK"), pin("A_MEN"), pin("A_WEN")
        if None in (clk[0], men[1], wen[1]):
            fail(f"no activity on the pins of {r['instance']}")
        mw = float(r["total_w"]) * 1e3
        accesses = men[1] * cycles
        body.append([r["instance"], f"{100 * clk[0] / full:.0f}", f"{100 * men[1]:.1f}",
                     f"{100 * (1 - men[1]):.1f}", f"{100 * wen[1]:.1f}", f"{mw:.3f}",
                     f"{mw * 1e-3 * figures['workload_ns'] * 1e-9 / max(accesses, 1) * 1e12:.1f}"])
    lines += [table(["SRAM", "clock running %", "access cycles %", "idle cycles %", "write cycles %", "mW", "pJ per access"], body), ""]
    lines += ["The clock reaches every SRAM in every cycle. An access cycle is one with the "
              "memory enable high.", ""]

    return lines


def activity_clock(activity):
    rates = [v[0] for k, v in activity.items() if k.endswith(".CLK")]
    if not rates:
        fail("no clock pins in the activity")
    return max(rates)


def clock_loads(nets):
    driven = collections.defaultdict(list)
    for net, pins in nets.items():
        drivers = [i for i, p in pins if p in OUTPUT_PINS]
        for driver in drivers:
            driven[driver].extend((i, p) for i, p in pins if p not in OUTPUT_PINS)
    return driven


def gate_sinks(gate, driven, flop_names):
    """Flops clocked from a gate's output, through any clock buffers."""
    found = set()
    frontier = [gate]
    seen = {gate}
    while frontier:
        following = []
        for inst in frontier:
            for sink, pin in driven.get(inst, []):
                if sink in flop_names and pin == "CLK":
                    found.add(sink)
                elif pin in BUFFER_INPUTS and sink not in seen and sink.startswith(("clkbuf", "clkload", "clock_")):
                    seen.add(sink)
                    following.append(sink)
        frontier = following
    return found


if __name__ == "__main__":
    main()
