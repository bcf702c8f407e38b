#!/usr/bin/env python3
"""Trace the top's hold buffers on the read chain to the registers they feed.

Each cell that timing repair inserted for hold (hold<N>) is followed through
any buffers and delay cells after it to the registers at the end, in the
final DEF of a top. A buffer whose ends include a register of the read chain
counts once, by the first of these kinds that it reaches:

  quad_word    the read chain's registers of the partitions' meas_data
  return_word  the read chain's return word
  other        any other register of the read chain (u_meas.u_read_chain)

Hold buffers that reach no read-chain register are counted apart. The trace
fails on a DEF that it cannot read whole: no NETS section, a hold buffer
that drives no net, or a chain that ends on no register.
"""
import argparse
import re
import sys

HOLD = re.compile(r"(.*[./])?hold\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*")
REGISTER = re.compile(r"sg13g2_(s?dfr\w*|sdf\w*|dfr\w*|dll\w*|sed\w*)")
KINDS = ("quad_word", "return_word", "other")


class TraceError(Exception):
    pass


def read(path):
    masters = {}
    drivers = {}
    loads = {}
    section = None
    record = []
    seen_nets = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                seen_nets = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                record = []
                continue
            if section is None:
                continue
            record.extend(words)
            if record[-1] != ";":
                continue
            if record[0] != "-":
                raise TraceError(f"{path}: {section} record not understood: {' '.join(record[:6])}")
            if section == "components":
                masters[record[1]] = record[2]
            else:
                net = record[1]
                pins = []
                index = 2
                while index < len(record) and record[index] == "(":
                    pins.append((record[index + 1], record[index + 2]))
                    index += 4
                for inst, pin in pins:
                    if inst == "PIN":
                        loads.setdefault(net, []).append((inst, pin))
                        continue
                    # buffers, delay cells and registers drive from X, Q or Q_N
                    if pin in ("X", "Q", "Q_N", "Y"):
                        drivers[(inst, pin)] = net
                    else:
                        loads.setdefault(net, []).append((inst, pin))
            record = []
    if not seen_nets:
        raise TraceError(f"{path}: no NETS section")
    return masters, drivers, loads


def kind_of(register):
    if "u_read_chain" not in register:
        return None
    if "quad_word" in register:
        return "quad_word"
    if "return_word" in register:
        return "return_word"
    return "other"


def trace(path):
    masters, drivers, loads = read(path)
    holds = sorted(name for name, master in masters.items() if HOLD.match(name) and PASS_THROUGH.match(master))
    if not holds:
        raise TraceError(f"{path}: no hold buffer")
    counts = {kind: 0 for kind in KINDS}
    elsewhere = 0
    for hold in holds:
        net = drivers.get((hold, "X"))
        if net is None:
            raise TraceError(f"{path}: hold buffer {hold} drives no net")
        ends = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ends.append(None)
                    continue
                master = masters.get(inst)
                if master is None:
                    raise TraceError(f"{path}: net {current} names a cell {inst} that is not placed")
                if PASS_THROUGH.match(master) and (inst, "X") in drivers:
                    stack.append(drivers[(inst, "X")])
                elif REGISTER.match(master):
                    ends.append(inst)
                else:
                    ends.append(None)
        if not ends:
            raise TraceError(f"{path}: hold buffer {hold} reaches no load")
        found = [kind_of(end) for end in ends if end is not None]
        for kind in KINDS:
            if kind in found:
                counts[kind] += 1
                break
        else:
            elsewhere += 1
    return len(holds), counts, elsewhere


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        total, counts, elsewhere = trace(args.def_file)
    except (OSError, TraceError, IndexError) as error:
        print(f"FAIL hold_trace {args.level}: {error}")
        return 1
    chain = sum(counts.values())
    print(f"hold_trace {args.level}: {total} hold buffers, {chain} on the read chain "
          f"(quad_word {counts['quad_word']}, return_word {counts['return_word']}, other {counts['other']}), "
          f"{elsewhere} elsewhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
