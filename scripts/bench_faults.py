"""Check that the bench catches listed one-line faults of the RTL at the ports of snoop_filter.

Usage: python3 scripts/bench_faults.py FAULTS.toml WORK_DIR CELL_MODEL.v [BUILDS]

Each [[fault]] of FAULTS.toml names an RTL file, a line, the text on it and its replacement, and the
bench runs (plusargs) that must catch it, and may name a text that the failing run must print (expect),
so that the check written for the fault is the one that fires. The check copies rtl/ once for the unchanged RTL and once for
each fault, applies the fault, builds the bench with Verilator (--binary --timing, as sign-off builds
it) and runs the named runs. It passes when every named run passes on the unchanged RTL and ends in
BENCH FAIL on every fault, with the expected text where one is named. Anything else fails it: a fault whose old text is not on its line exactly
once, a build that fails, a run that crashes, times out or ends without a BENCH line, or a fault that a
named run does not catch. CELL_MODEL.v is the Verilog model of the clock gate cell. BUILDS (default 4)
builds run side by side, each with two Verilator threads.
"""

import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUN_TIMEOUT_S = 120
BUILD_TIMEOUT_S = 900
PERIOD = "+period_ns=0.889"


def rtl_sources(rtl):
    # The order of the design's file list: the package first, then the other sf_ files, the slice's
    # files and the rest.
    first = [rtl / "sf_pkg.sv"]
    rest = sorted(p for p in rtl.glob("sf_*.sv") if p.name != "sf_pkg.sv")
    rest += sorted(p for p in rtl.glob("s*.sv") if not p.name.startswith("sf"))
    rest += sorted(p for p in rtl.glob("*.sv") if not p.name.startswith("s"))
    return first + rest


def apply_fault(fault, rtl):
    path = rtl / Path(fault["file"]).relative_to("rtl")
    lines = path.read_text().splitlines(keepends=True)
    index = int(fault["line"]) - 1
    if index < 0 or index >= len(lines):
        return f"line {fault['line']} is not in {fault['file']}"
    if lines[index].count(fault["old"]) != 1:
        return f"line {fault['line']} of {fault['file']} does not hold the old text exactly once: {lines[index].strip()}"
    lines[index] = lines[index].replace(fault["old"], fault["new"])
    path.write_text("".join(lines))
    return ""


def build(name, rtl, work, cell_model):
    obj = work / name / "obj"
    log = work / name / "build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--top-module", "snoop_filter_tb", "-Mdir", str(obj)]
    command += [str(p) for p in rtl_sources(rtl)]
    command += sorted(str(p) for p in Path("macros").glob("*.sv"))
    command += [str(cell_model), "model/sf_reference.sv", "tb/snoop_filter_tb.sv"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"build timed out after {BUILD_TIMEOUT_S} s (see {log})"
    binary = obj / "Vsnoop_filter_tb"
    if result.returncode != 0 or not binary.exists():
        return None, f"build failed (see {log})"
    return binary, ""


def run(binary, plusargs, log):
    """Returns 'pass', 'fail' or a reason why the run gave no verdict."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(binary)] + plusargs.split() + [PERIOD], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return f"timed out after {RUN_TIMEOUT_S} s"
    verdicts = [line.strip() for line in open(log, errors="replace") if line.startswith("BENCH ")]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "fail"
    if verdicts and verdicts[-1] == "BENCH PASS" and result.returncode == 0:
        return "pass"
    return f"no verdict (exit {result.returncode}, last BENCH line {verdicts[-1] if verdicts else 'none'})"


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    faults = tomllib.load(open(sys.argv[1], "rb")).get("fault", [])
    work = Path(sys.argv[2])
    cell_model = Path(sys.argv[3])
    builds = int(sys.argv[4]) if len(sys.argv) == 5 else 4
    if not faults:
        print(f"FAIL: {sys.argv[1]} lists no fault")
        return 1
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    problems = []
    variants = {"unchanged": ""}
    for fault in faults:
        for key in ("name", "file", "line", "old", "new", "runs"):
            if key not in fault:
                problems.append(f"fault {fault.get('name', '?')}: no {key}")
        variants[fault.get("name", "?")] = fault
    if problems:
        for problem in problems:
            print("FAIL:", problem)
        return 1

    rtl_dirs = {}
    for name, fault in variants.items():
        rtl = work / name / "rtl"
        shutil.copytree("rtl", rtl)
        if fault:
            reason = apply_fault(fault, rtl)
            if reason:
                problems.append(f"{name}: {reason}")
                continue
        rtl_dirs[name] = rtl

    with ThreadPoolExecutor(max_workers=builds) as pool:
        built = dict(zip(rtl_dirs, pool.map(lambda n: build(n, rtl_dirs[n], work, cell_model), rtl_dirs)))

    control_runs = sorted({plusargs for fault in faults for plusargs in fault["runs"]})
    jobs = []
    for name, (binary, reason) in built.items():
        if binary is None:
            problems.append(f"{name}: {reason}")
            continue
        runs = control_runs if name == "unchanged" else variants[name]["runs"]
        for index, plusargs in enumerate(runs):
            jobs.append((name, binary, plusargs, work / name / f"run{index}.log"))
    with ThreadPoolExecutor(max_workers=builds) as pool:
        outcomes = list(pool.map(lambda job: run(job[1], job[2], job[3]), jobs))

    caught = 0
    for (name, _, plusargs, log), outcome in zip(jobs, outcomes):
        expected = "pass" if name == "unchanged" else "fail"
        if outcome == "fail" and name != "unchanged" and variants[name].get("expect"):
            if variants[name]["expect"] not in log.read_text(errors="replace"):
                problems.append(f"{name}: {plusargs}: fails, but does not print '{variants[name]['expect']}' (see {log})")
                continue
        if outcome == expected:
            word = "passes" if expected == "pass" else "caught"
            print(f"ok    {name}: {plusargs}: {word}")
            caught += expected == "fail"
        elif outcome in ("pass", "fail"):
            what = "fails" if outcome == "fail" else "passes, the fault is not caught"
            problems.append(f"{name}: {plusargs}: {what} (see {log})")
        else:
            problems.append(f"{name}: {plusargs}: {outcome} (see {log})")
    for problem in problems:
        print("FAIL  " + problem)
    wanted = sum(len(fault["runs"]) for fault in faults)
    if problems:
        print(f"BENCH FAULTS FAIL: {len(problems)} problems, {caught} of {wanted} fault runs caught")
        return 1
    print(f"BENCH FAULTS PASS: {len(faults)} faults caught in all {wanted} of their runs, "
          f"the unchanged RTL passes {len(control_runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
