#!/usr/bin/env python3
"""Registers and fan-in cones that differ between two gate-level netlists.

Each register input, macro input and output port is reduced to its cone: the
cells between it and the registers, macros, input ports and ties that feed it.
Two cones are taken as equal when they hold the same sources: synthesis
restructures logic from run to run, so their cells are only counted. A register is known by its instance name, without the
suffix that synthesis appends. The report lists registers found in one
netlist only, and every endpoint whose cone differs.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")
SUFFIX = re.compile(r"\$_\w+_$")


def read_liberty(paths):
    """Output pins and sequential cells of each Liberty cell."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if cell and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell|memory)\b", line):
                    sequential.add(cell)
                if cell and re.match(r"\s*clock\s*:\s*true", line):
                    sequential.add(cell)
    return outputs, sequential


def read_netlist(path):
    """Cells with their pins, and the bits of every port."""
    cells = {}
    ports = {"input": set(), "output": set()}
    assigns = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].add(f"{name}[{bit}]")
            else:
                ports[match.group(1)].add(name)
    for match in re.finditer(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", text, re.M):
        assigns[normal(match.group(1))] = normal(match.group(2))
    body = text[text.index(";") + 1:]
    for match in INSTANCE.finditer(body):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = (master, {pin: normal(net) for pin, net in PIN.findall(match.group(3))})
    return cells, ports, assigns


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return re.sub(r"\s+", "", net)


def register_name(name):
    return SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.cells, self.ports, assigns = read_netlist(path)
        self.sequential = set()
        self.driver = {}
        unknown = sorted({master for master, _ in self.cells.values() if master not in outputs})
        if unknown:
            raise SystemExit(f"FAIL {path}: no Liberty for {', '.join(unknown)}")
        for name, (master, pins) in self.cells.items():
            if master in sequential or master.startswith(("RM_", "pae_")):
                self.sequential.add(name)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.alias = assigns

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def cone(self, net):
        """Sources and cell kinds of the cone behind a net."""
        sources = set()
        kinds = collections.Counter()
        stack = [self.resolve(net)]
        visited = set()
        while stack:
            net = stack.pop()
            if net.startswith("{"):
                stack.extend(self.resolve(normal(bit)) for bit in net[1:-1].split(","))
                continue
            if net in visited:
                continue
            visited.add(net)
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+|1'b[01]", net):
                sources.add("constant " + net[-1])
                continue
            if net in self.ports["input"]:
                sources.add("port " + net)
                continue
            if net not in self.driver:
                sources.add("undriven " + net)
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if name in self.sequential:
                sources.add(f"{register_name(name)}/{pin}")
                continue
            if master.startswith("sg13g2_tie"):
                sources.add("constant " + ("1" if pin == "L_HI" else "0"))
                continue
            kinds[re.sub(r"_\d+$", "", master)] += 1
            for other, source in pins.items():
                if other != pin:
                    stack.append(self.resolve(source))
        return frozenset(sources), kinds

    def endpoints(self, outputs):
        """Each register and macro input and each output port, with its cone."""
        result = {}
        for name in self.sequential:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    continue
                result[f"{register_name(name)}/{pin}"] = self.cone(net)
        for port in self.ports["output"]:
            result["port " + port] = self.cone(port)
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.lib)
    old = Netlist(args.old, outputs, sequential)
    new = Netlist(args.new, outputs, sequential)
    old_registers = {register_name(name) for name in old.sequential}
    new_registers = {register_name(name) for name in new.sequential}
    print(f"registers: {len(old_registers)} old, {len(new_registers)} new")
    for name in sorted(old_registers - new_registers):
        print(f"removed register {name}")
    for name in sorted(new_registers - old_registers):
        print(f"added register {name}")

    old_ends = old.endpoints(outputs)
    new_ends = new.endpoints(outputs)
    changed = 0
    for end in sorted(set(old_ends) | set(new_ends)):
        if end not in old_ends or end not in new_ends:
            continue
        (old_sources, old_kinds), (new_sources, new_kinds) = old_ends[end], new_ends[end]
        if old_sources == new_sources:
            continue
        changed += 1
        print(f"changed cone {end}")
        for source in sorted(new_sources - old_sources):
            print(f"    source added {source}")
        for source in sorted(old_sources - new_sources):
            print(f"    source removed {source}")
        if old_kinds != new_kinds:
            print(f"    cells {sum(old_kinds.values())} -> {sum(new_kinds.values())}")
    print(f"endpoints: {len(old_ends)} old, {len(new_ends)} new, {changed} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
