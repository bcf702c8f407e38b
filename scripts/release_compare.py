#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RUN_LINE = re.compile(r"^lockstep (\S+) seed (\d+): (.*)$", re.M)
VERDICT = re.compile(r"^(PASS|FAIL) lockstep (\S+)$", re.M)
FIGURES = ["edges compared", "updates", "applies", "refused", "writes", "reads",
           "NCO_STEP writes at pass starts", "resets", "inside passes", "mismatches"]


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def memory_models(macros):
    memory = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return ([os.path.join(memory, f"{macro}.v") for macro in macros]
            + [os.path.join(memory, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")])


def current_files(swaps):
    """design.json's list, with a file replaced where a swap names it."""
    files = json.load(open("design.json"))["files"]
    for swap in swaps:
        old, _, new = swap.partition("=")
        if old not in files or not new:
            raise RuntimeError(f"swap {swap}: {old} is not in design.json's list")
        files[files.index(old)] = new
    return files


def check_design(path, swaps):
    """A design file of the swapped block, where one exists, must list the same files."""
    if not path or not os.path.exists(path):
        print(f"design file {path} not found: the list is design.json's with the swaps")
        return
    listed = json.load(open(path))["files"]
    if listed != current_files(swaps):
        raise RuntimeError(f"{path} lists other files than design.json with the swaps")
    print(f"design file {path}: the same list")


def write_sources(commit, prefix, out, patches, swaps=()):
    """Earlier release from git with its module names prefixed, and a copy
    of the working tree's RTL with the patches applied. Without a commit the
    prefixed block is the working tree's own, and swaps make the other."""
    if commit and subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"],
                                 capture_output=True).returncode != 0:
        raise RuntimeError(f"commit {commit} is not in this clone's history; a shallow clone lacks it, "
                           "so fetch the full history")
    for folder in ("release", "current"):
        shutil.rmtree(os.path.join(out, folder), ignore_errors=True)
        os.makedirs(os.path.join(out, folder))

    if commit:
        files = json.loads(git("show", f"{commit}:design.json"))["files"]
        texts = {path: git("show", f"{commit}:{path}") for path in files}
    else:
        files = json.load(open("design.json"))["files"]
        texts = {path: open(path).read() for path in files}
    modules = sorted({name for text in texts.values() for name in re.findall(r"^module\s+(\w+)", text, re.M)})
    rename = re.compile(r"\b(" + "|".join(modules) + r")\b")
    release = []
    for path in files:
        target = os.path.join(out, "release", os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(rename.sub(lambda match: prefix + match.group(1), texts[path]))
        release.append(target)

    current = []
    for path in current_files(swaps):
        target = os.path.join(out, "current", path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        current.append(target)
    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "--forward", "--batch", "-p1", "-d", os.path.join(out, "current")],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout.strip()}")
        print(f"planted: {open(patch).readline().strip()}")

    if commit:
        print(f"sources: release {commit} as {prefix}*, {len(release)} files; working tree, {len(current)} files")
    else:
        print(f"sources: working tree as {prefix}*, {len(release)} files; working tree"
              + "".join(f", {swap.partition('=')[2]}" for swap in swaps) + f", {len(current)} files")
    return current, release


def run_lockstep(args):
    out = args.out
    os.makedirs(out, exist_ok=True)
    if args.design:
        check_design(args.design, args.swap)
    current, release = write_sources(args.commit, args.prefix, out, args.patch, args.swap)
    file_list = os.path.join(out, "lockstep.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(current + release + ["tb/models/sg13g2_slgcp_1.v"] + memory_models(args.macro)
                               + [args.bench]) + "\n")
    scenarios = [run.split(":")[0] for run in args.runs]

    def simulate(run):
        scenario, seed = run.split(":")
        command = shlex.split(args.simulator) + ["-f", file_list, "--top", args.bench_top,
                                                 f"+scenario={scenario}", f"+seed={seed}"]
        # a scenario run with several seeds is named by its seed as well
        if scenarios.count(scenario) > 1:
            scenario = f"{scenario}_{seed}"
        log = os.path.join(out, f"{scenario}.log")
        start = time.time()
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            try:
                subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                handle.write(f"\nwatchdog: no end after {args.timeout} s\n")
        return scenario, log, time.time() - start

    with ThreadPoolExecutor(max_workers=args.jobs or len(args.runs)) as pool:
        results = list(pool.map(simulate, args.runs))

    totals = dict.fromkeys(args.figure, 0)
    failed = []
    for scenario, log, seconds in results:
        text = open(log).read()
        line = RUN_LINE.search(text)
        verdict = VERDICT.search(text)
        if not line or not verdict:
            tail = [row for row in text.splitlines() if row.strip()][-5:]
            failed.append(f"{scenario}: no verdict, see {log}")
            for row in tail:
                print(f"  {scenario}: {row}")
            continue
        for figure in args.figure:
            found = re.search(r"(\d+) " + re.escape(figure), line.group(3))
            if found:
                totals[figure] += int(found.group(1))
        for row in [row for row in text.splitlines() if row.startswith("MISMATCH")][:3]:
            print(f"{scenario}: {row}")
        for row in [row for row in text.splitlines() if row.startswith("problem: ")]:
            print(f"{scenario}: {row}")
        print(f"{scenario}: {seconds:.1f} s, {line.group(3).split(', ')[0]}, {verdict.group(1)}")
        if verdict.group(1) != "PASS":
            failed.append(scenario)

    print("lockstep: " + ", ".join(f"{totals[figure]} {figure}" for figure in args.figure)
          + f", {len(results)} runs")
    if failed:
        print(f"FAIL lockstep: {', '.join(failed)}")
        return 1
    print("PASS lockstep")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["sources", "lockstep"])
    parser.add_argument("--commit", help="commit of the earlier release")
    parser.add_argument("--tree", action="store_true",
                        help="the prefixed block is the working tree's design.json list, not a release")
    parser.add_argument("--swap", action="append", default=[], metavar="OLD=NEW",
                        help="file of design.json's list replaced in the unprefixed block")
    parser.add_argument("--design", help="design file that the swaps must reproduce, where it exists")
    parser.add_argument("--prefix", required=True, help="prefix of its module names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[], help="deliberate fault for the working tree's copy")
    parser.add_argument("--simulator", help="command that compiles and runs a file list")
    parser.add_argument("--bench", default="tests/lockstep/lockstep_tb.sv")
    parser.add_argument("--bench-top", default="lockstep_tb")
    parser.add_argument("--macro", action="append", help="memory model by macro name")
    parser.add_argument("--figure", action="append", help="figure summed over the runs")
    parser.add_argument("--runs", nargs="+", default=["steps:1", "resets1:2", "resets2:3", "mixed:4"],
                        help="scenario:seed, run side by side")
    parser.add_argument("--jobs", type=int, help="runs at a time, all of them unless set")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.macro = args.macro or ["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    args.figure = args.figure or FIGURES
    if bool(args.commit) == args.tree:
        parser.error("give either --commit or --tree")

    try:
        if args.action == "sources":
            write_sources(args.commit, args.prefix, args.out, args.patch, args.swap)
            return 0
        if not args.simulator:
            raise RuntimeError("lockstep needs --simulator")
        return run_lockstep(args)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL release_compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
