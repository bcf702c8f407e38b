#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

SLACK_LINE = re.compile(r"^slack (?:chirripo_pae )?(\w+) (\w+) (setup|hold) wns (\S+) tns (\S+)$")
PORT_LINE = re.compile(r"^port chirripo_pae (\w+) (\w+) (\S+) (input|output) setup (\S+)(?: \S+)?, hold (\S+)(?: \S+)?$")


class CompareError(Exception):
    pass


def read_lines(path, pattern):
    if not path.is_file():
        raise CompareError(f"cannot read {path}")
    found = [match.groups() for match in map(pattern.match, path.read_text().splitlines()) if match]
    if not found:
        raise CompareError(f"{path}: no lines of the expected form")
    return found


def timed_slacks(path):
    slacks = {}
    for mode, corner, check, wns, tns in read_lines(path, SLACK_LINE):
        slacks[(mode, corner, check)] = (float(wns), float(tns))
    return slacks


def port_slacks(path):
    slacks = {}
    for mode, corner, bus, direction, setup, hold in read_lines(path, PORT_LINE):
        for check, value in (("setup", setup), ("hold", hold)):
            if value != "none":
                slacks[(bus, direction, check)] = float(value)
    return slacks


# The sign-off command's table of endpoints holds the worst path to each
# endpoint, so an input counts only where that path starts at the port.
def signoff_port_slacks(path):
    if not path.is_file():
        raise CompareError(f"cannot read {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise CompareError(f"{path}: slack line not understood: {line}")
        check = "setup" if fields[1] == "max" else "hold"
        slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
        if fields[2].startswith("output"):
            port, direction = endpoint, "output"
        elif "/" not in startpoint:
            port, direction = startpoint, "input"
        else:
            continue
        key = (re.sub(r"\[\d+\]$", "", port), direction, check)
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def text(value):
    return "-" if value is None else f"{value:+.3f}"


def difference(first, second):
    return "-" if first is None or second is None else f"{first - second:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", required=True, type=pathlib.Path, help="folder of the read-back logs")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the top's sign-off folder")
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="folder of the flat timing logs")
    parser.add_argument("--flat-ports", required=True, type=pathlib.Path, help="folder of the flat port logs")
    args = parser.parse_args()

    try:
        report = args.signoff / "report.json"
        if not report.is_file():
            raise CompareError(f"cannot read {report}")
        figures = json.loads(report.read_text())["figures"]

        print(f"{'slack (ns)':24}{'read-back':>18}{'sign-off':>10}{'flat':>18}{'read-back less':>20}")
        print(f"{'mode':6}{'corner':7}{'check':11}{'WNS':>9}{'TNS':>9}{'WNS':>10}{'WNS':>9}{'TNS':>9}"
              f"{'sign-off':>10}{'flat':>10}")
        for mode in MODES:
            for corner, corner_name in CORNERS.items():
                readback = timed_slacks(args.readback / f"chirripo_pae_{mode}_{corner}.log")
                flat = timed_slacks(args.flat / f"{mode}_{corner}.log")
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner_name}_ns"
                    if key not in figures:
                        raise CompareError(f"{report}: no figure {key}")
                    signoff = figures[key]
                    wns, tns = readback[(mode, corner, check)]
                    flat_wns, flat_tns = flat[(mode, corner, check)]
                    print(f"{mode:6}{corner:7}{check:11}{wns:+9.3f}{tns:+9.3f}{signoff:+10.3f}{flat_wns:+9.3f}"
                          f"{flat_tns:+9.3f}{difference(wns, signoff):>10}{difference(wns, flat_wns):>10}")

        print()
        print(f"{'port slack (ns)':35}{'setup':>27}{'hold':>27}")
        print(f"{'mode':6}{'corner':7}{'bus':11}{'direction':11}" + f"{'read-back':>10}{'sign-off':>9}{'flat':>8}" * 2)
        for mode in MODES:
            for corner, corner_name in CORNERS.items():
                readback = port_slacks(args.readback / f"chirripo_pae_{mode}_{corner}.log")
                flat = port_slacks(args.flat_ports / f"ports_{mode}_{corner}.log")
                signoff = signoff_port_slacks(args.signoff / "timing" / mode / corner_name / "sta.tsv")
                buses = sorted({(bus, direction) for bus, direction, _ in readback})
                for bus, direction in buses:
                    cells = ""
                    for check in ("setup", "hold"):
                        key = (bus, direction, check)
                        cells += f"{text(readback.get(key)):>10}{text(signoff.get(key)):>9}{text(flat.get(key)):>8}"
                    print(f"{mode:6}{corner:7}{bus:11}{direction:11}{cells}")
    except (CompareError, OSError, ValueError, KeyError) as error:
        print(f"FAIL compare: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
