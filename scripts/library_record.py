#!/usr/bin/env python3
"""Record of the Liberty files that each step read, checked against the
Liberty of record that flow/libraries.mk names."""
import argparse
import glob
import os
import re
import sys

CORNERS = {"slow": "SLOW", "typ": "TYP", "fast": "FAST"}
SIGNOFF_CORNERS = [
    ("slow_1p08V_125C", "slow", "SLOW"),
    ("typ_1p20V_25C", "typical", "TYP"),
    ("fast_1p32V_m40C", "fast", "FAST"),
]
FLOW_READ = re.compile(r"^read_liberty(?: -corner (\S+))? (\S+\.lib)\s*$")
REVISION = re.compile(r'^\s*revision\s*:\s*"?(?:\$Revision:)?\s*([0-9][0-9.]*)')


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"library record: {name} is not set (flow/libraries.mk exports it)")
    return value


def revision(path):
    try:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle):
                if number > 80:
                    break
                match = REVISION.match(line)
                if match:
                    return match.group(1)
    except OSError:
        return "unreadable"
    return "unknown"


def short(path):
    for name in ("PDK_ROOT", "FLOW_HOME"):
        root = os.environ.get(name)
        if root and path.startswith(root.rstrip("/") + "/"):
            return f"${name}" + path[len(root.rstrip("/")):]
    return os.path.relpath(path) if path.startswith(os.getcwd()) else path


def signoff_corners():
    lines = ["# Liberty of record for the sign-off corners, written by",
             "# scripts/library_record.py from flow/libraries.mk; do not edit", ""]
    root = environment("PDK_ROOT").rstrip("/")
    for name, role, key in SIGNOFF_CORNERS:
        path = environment(f"LIB_STDCELL_{key}")
        if path.startswith(root + "/"):
            path = "$PDK_ROOT" + path[len(root):]
        lines += ["[[corner]]", f'name = "{name}"', f'role = "{role}"', f'lib = "{path}"', ""]
    return "\n".join(lines)


def flow_reads(pattern):
    reads = []
    for log in sorted(glob.glob(pattern, recursive=True)):
        parts = os.path.normpath(log).split(os.sep)
        # build/LEVEL/orfs/logs/PLATFORM/LEVEL/VARIANT/STAGE.log
        step = f"{parts[-3]}_{parts[-2]}_{os.path.splitext(parts[-1])[0]}"
        with open(log, errors="replace") as handle:
            for line in handle:
                match = FLOW_READ.match(line)
                if match:
                    reads.append((step, match.group(1) or "typ", match.group(2), None))
    return reads


def recorded_reads(folder):
    reads = []
    for record in sorted(glob.glob(os.path.join(folder, "*.txt"))):
        with open(record) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"library record: {record}:{number}: cannot read '{line.rstrip()}'")
                reads.append(tuple(fields))
    return reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", default="build/libraries")
    parser.add_argument("--flow-logs", default="build/*/orfs/logs/ihp-sg13g2/*/*/*.log")
    parser.add_argument("--require", nargs="*", default=[], help="steps that must have read the libraries")
    parser.add_argument("--signoff", help="the generated sign-off corner file to compare")
    parser.add_argument("--write-signoff", help="write the sign-off corner file")
    parser.add_argument("--out", help="the record as a table")
    args = parser.parse_args()

    if args.write_signoff:
        with open(args.write_signoff, "w") as handle:
            handle.write(signoff_corners())
        return 0

    expected = environment("LIBRARY_REVISION")
    of_record = {}
    for corner, key in CORNERS.items():
        for kind in ("STDCELL", "SRAM"):
            path = os.path.realpath(environment(f"LIB_{kind}_{key}"))
            of_record[path] = (kind, corner)
    views = os.path.realpath("build")

    reads = flow_reads(args.flow_logs) + recorded_reads(args.records)
    rows = []
    faults = []
    standard_cells = {}
    for step, corner, path, noted in reads:
        real = os.path.realpath(path)
        found = revision(real)
        if real in of_record:
            kind, record_corner = of_record[real]
            verdict = "ok"
            if kind == "STDCELL":
                standard_cells.setdefault((step, corner), []).append(real)
                if found != expected:
                    verdict = f"revision {found}, not {expected}"
            if record_corner != corner.replace("typical", "typ"):
                verdict = f"a {record_corner} file at the {corner} corner"
            if noted is not None and noted != found:
                verdict = f"read as revision {noted}, now {found}"
        elif real.startswith(views + os.sep):
            verdict = "ok"
            found = "view"
        else:
            verdict = "not the Liberty of record"
            if "stdcell" in os.path.basename(real):
                standard_cells.setdefault((step, corner), []).append(real)
        rows.append((step, corner, short(real), found, verdict))
        if verdict != "ok":
            faults.append(f"{step} {corner}: {short(real)}: {verdict}")

    for (step, corner), files in sorted(standard_cells.items()):
        if len(set(files)) != 1:
            faults.append(f"{step} {corner}: {len(set(files))} standard-cell libraries")
    steps = {row[0] for row in rows}
    for step in args.require:
        if not any(found == step or found.startswith(step + "_") for found in steps):
            faults.append(f"{step}: no record of its Liberty")
    if not rows:
        faults.append("no step has a record")

    if args.signoff:
        try:
            with open(args.signoff) as handle:
                committed = handle.read()
        except OSError as error:
            committed = None
            faults.append(f"{args.signoff}: {error.strerror}")
        if committed is not None and committed != signoff_corners():
            faults.append(f"{args.signoff} differs from flow/libraries.mk (make {args.signoff})")
        else:
            rows.append(("signoff", "all", args.signoff, expected, "ok" if committed else "missing"))

    width = max(len(row[0]) for row in rows) if rows else 4
    lines = ["# Liberty record, written by scripts/library_record.py (make library-record)",
             f"{'step':<{width}}  corner  revision  file"]
    for step, corner, path, found, verdict in sorted(rows):
        mark = "" if verdict == "ok" else f"  <- {verdict}"
        lines.append(f"{step:<{width}}  {corner:<6}  {found:<8}  {path}{mark}")
    lines.append(f"libraries of record: revision {expected}, {len(steps)} steps, {len(rows)} reads")
    for fault in faults:
        lines.append(f"MISS {fault}")
    lines.append("FAIL" if faults else "PASS")
    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
