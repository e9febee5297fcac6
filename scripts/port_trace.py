# ============================================================================
# port_trace.py
# Port traces of the frozen and the current RTL, compared
# ============================================================================
# usage: python3 scripts/port_trace.py --frozen COMMIT --out DIR [--jobs N]
#                  [--case PATCH] [--case-runs N]

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_EXTRA = ["scripts/sim_cells.v", "scripts/port_trace.sv"]
SRAM_MODELS = ["models/fakeram_256x128.v", "models/fakeram_256x64.v"]
RUN_SECONDS = 300

# Runs that the frozen RTL is known to fail, by run name, with the reason.
# Their stimulus follows the design's decisions, so the frozen and current
# traces part wherever the RTL was mended. They stay out of the comparison.
FROZEN_FAILS = {
    "test=startrace,seed=13": "a search starts while an antenna follows a rejected NDP "
                              "(interface.rst section 2.3)",
}


class TraceError(Exception):
    pass


def command(arguments, log=None, cwd=ROOT, timeout=None):
    # The job limit is set here, not taken from a calling make.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log, "w") if log else open(os.devnull, "w") as handle:
        result = subprocess.run(arguments, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, env=environment)
    return result.returncode


# ------------------------------------------------------------------ sources
def frozen_rtl(commit, folder):
    resolved = subprocess.run(["git", "rev-parse", "--verify", commit + "^{commit}"], cwd=ROOT,
                              capture_output=True, text=True)
    if resolved.returncode:
        raise TraceError(f"commit {commit} not found: {resolved.stderr.strip()}")
    commit = resolved.stdout.strip()
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "archive", "--format=tar", commit, "rtl"], cwd=ROOT,
                             capture_output=True)
    if archive.returncode:
        raise TraceError(f"git archive {commit} rtl failed: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)
    return commit


def current_rtl(folder, patch=None):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    if patch:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", folder],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode:
            raise TraceError(f"{patch} does not apply: {result.stdout.strip()}")


def design_files(folder, design):
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            raise TraceError(f"no file for {pattern} in {folder}")
        files.extend(path for path in found if path not in files)
    return files


# ------------------------------------------------------------------ bench
def verilate(folder, design):
    """bench C++ as verilator --binary writes it"""
    bench = design["bench"]
    sources = (design_files(folder, design) + SRAM_MODELS +
               [os.path.join(ROOT, path) for path in bench["files"]] + BENCH_EXTRA)
    arguments = ["verilator", "--cc", "--exe", "--main", "--timing",
                 "--timescale", bench.get("timescale", "1ns/1ps"),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
                 "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    for directory in bench.get("inc", []) + design.get("inc", []):
        arguments.append("-I" + os.path.join(ROOT, directory))
    if command(arguments + sources, os.path.join(folder, "verilate.log")):
        raise TraceError(f"verilator failed, see {folder}/verilate.log")


def compile_benches(folders, top, jobs, out):
    """benches compiled under one make job limit"""
    # The C++ is compiled at -O0, because one generated file of the bench
    # takes about six minutes at -O1 and under one at -O0.
    lines = ["all: " + " ".join(f"bench{index}" for index in range(len(folders))), ""]
    for index, folder in enumerate(folders):
        lines += [f"bench{index}:",
                  f"\t$(MAKE) -C {folder}/obj -f V{top}.mk OPT_FAST=-O0 OPT_SLOW=-O0 "
                  f"OPT_GLOBAL=-O1 > {folder}/compile.log 2>&1", ""]
    makefile = os.path.join(out, "benches.mk")
    with open(makefile, "w") as handle:
        handle.write("\n".join(lines))
    if command(["make", "-j", str(jobs), "-f", makefile]):
        raise TraceError(f"bench compile failed, see compile.log in {' '.join(folders)}")


def run_name(plusargs):
    return ",".join(item.lstrip("+") for item in plusargs.split())


def run(folder, index, plusargs, period):
    name = run_name(plusargs)
    trace = os.path.join(folder, f"run{index}.trace")
    log = os.path.join(folder, f"run{index}.log")
    arguments = [os.path.join(folder, "obj", "bench")] + plusargs.split() + \
                [f"+trace={trace}", f"+period_ns={period}"]
    try:
        status = command(arguments, log, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise TraceError(f"{name} in {folder} ran over {RUN_SECONDS} s")
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), None)
    if verdict is None or not os.path.exists(trace):
        raise TraceError(f"{name} in {folder} ended without a verdict or a trace "
                         f"(exit {status}), see {log}")
    return verdict


# ------------------------------------------------------------------ comparison
def read_trace(path):
    with open(path) as handle:
        header = handle.readline().split()[1:]
        rows = [line.split() for line in handle]
    # Edges of the two clocks that fall at one time are put in clock order,
    # so that the scheduler's choice between them does not count.
    rows.sort(key=lambda row: (int(row[2]), row[0]))
    return header, rows


def compare(frozen_path, current_path, label="current"):
    header, frozen = read_trace(frozen_path)
    other, current = read_trace(current_path)
    if header != other:
        return f"trace headers differ: {header} and {other}"
    ports = header[3:]
    for frozen_row, current_row in zip(frozen, current):
        if frozen_row == current_row:
            continue
        if frozen_row[:3] != current_row[:3]:
            return (f"edges differ: frozen {frozen_row[0]} edge {frozen_row[1]} at "
                    f"{frozen_row[2]} ps, {label} {current_row[0]} edge {current_row[1]} at "
                    f"{current_row[2]} ps")
        differing = [f"{port} (frozen {old}, {label} {new})"
                     for port, old, new in zip(ports, frozen_row[3:], current_row[3:])
                     if old != new]
        return (f"first difference at {frozen_row[0]} edge {frozen_row[1]} "
                f"({frozen_row[2]} ps): {', '.join(differing)}")
    if len(frozen) != len(current):
        shorter, row = (label, frozen[len(current)]) if len(current) < len(frozen) \
            else ("frozen", current[len(frozen)])
        return f"the {shorter} trace ends before {row[0]} edge {row[1]} ({row[2]} ps)"
    return None


# ------------------------------------------------------------------ driver
def key_of(commit, design):
    digest = hashlib.sha256(commit.encode())
    inputs = design["bench"]["files"] + BENCH_EXTRA + SRAM_MODELS
    for path in inputs + ["design.json", "scripts/port_trace.py"]:
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(handle.read())
    digest.update(subprocess.run(["verilator", "--version"], capture_output=True).stdout)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--case", help="patch of the current RTL whose traces must differ")
    parser.add_argument("--case-runs", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    with open("design.json") as handle:
        design = json.load(handle)
    runs = [plusargs for plusargs in design["bench"]["plusargs"]
            if run_name(plusargs) not in FROZEN_FAILS]
    for plusargs in design["bench"]["plusargs"]:
        if run_name(plusargs) in FROZEN_FAILS:
            print(f"{run_name(plusargs):<28} left out, the frozen RTL fails it: "
                  f"{FROZEN_FAILS[run_name(plusargs)]}")
    period = design["clocks"][0]["period_ns"]
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    start = time.time()
    try:
        # Sources. Frozen traces are kept while the commit, the bench files,
        # the tracer and Verilator stay the same.
        commit = frozen_rtl(arguments.frozen, os.path.join(out, "frozen_source"))
        frozen = os.path.join(out, "frozen")
        key = key_of(commit, design)
        stamp = os.path.join(frozen, "key")
        reuse = os.path.exists(stamp) and open(stamp).read() == key and all(
            os.path.exists(os.path.join(frozen, f"run{index}.trace")) for index in range(len(runs)))
        variants = []
        if reuse:
            print(f"frozen {commit[:12]}: traces of the same commit, bench and tools reused")
        else:
            shutil.rmtree(frozen, ignore_errors=True)
            shutil.copytree(os.path.join(out, "frozen_source"), frozen)
            variants.append(("frozen", frozen, len(runs)))
        current = os.path.join(out, "current")
        current_rtl(current)
        variants.append(("current", current, len(runs)))
        case = os.path.join(out, "case")
        if arguments.case:
            current_rtl(case, arguments.case)
            variants.append(("case", case, arguments.case_runs))

        # Builds and runs
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(lambda variant: verilate(variant[1], design), variants))
        compile_benches([folder for _, folder, _ in variants], design["bench"]["top"],
                        arguments.jobs, out)
        labels = ", ".join(label for label, _, _ in variants)
        print(f"{labels} built in {time.time() - start:.0f} s", flush=True)
        work = [(label, folder, index)
                for label, folder, count in variants for index in range(count)]

        def one(item):
            label, folder, index = item
            return run(folder, index, runs[index], period)

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            verdicts = list(pool.map(one, work))
        for (label, _, index), verdict in zip(work, verdicts):
            print(f"{label:<8} {run_name(runs[index]):<28} {verdict}")
        if not reuse:
            with open(stamp, "w") as handle:
                handle.write(key)
    except (TraceError, OSError, subprocess.CalledProcessError) as error:
        print(f"PORT TRACE FAIL {error}")
        return 1

    # Comparison
    status = 0
    differences = 0
    for index, plusargs in enumerate(runs):
        difference = compare(os.path.join(frozen, f"run{index}.trace"),
                             os.path.join(current, f"run{index}.trace"))
        if difference:
            differences += 1
            print(f"PORT TRACE FAIL {run_name(plusargs)}: {difference}")
        else:
            print(f"{run_name(plusargs):<28} identical")
    if differences:
        status = 1
    print(f"PORT TRACE {'FAIL' if differences else 'PASS'} current RTL against {commit[:12]}: "
          f"{len(runs) - differences} of {len(runs)} runs identical")

    if arguments.case:
        for index in range(arguments.case_runs):
            difference = compare(os.path.join(frozen, f"run{index}.trace"),
                                 os.path.join(case, f"run{index}.trace"), "case")
            if difference:
                print(f"PORT TRACE CASE {os.path.basename(arguments.case)} "
                      f"{run_name(runs[index])} differs as it must: {difference}")
            else:
                status = 1
                print(f"PORT TRACE FAIL case {os.path.basename(arguments.case)} "
                      f"{run_name(runs[index])}: the changed RTL gave the frozen trace")
    print(f"port trace took {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
