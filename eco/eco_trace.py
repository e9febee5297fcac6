# ============================================================================
# eco_trace.py
# Port traces of the base and the ECO revision, compared
# ============================================================================
# usage: python3 eco/eco_trace.py --design eco/ndps_top-eco.json
#                  --eco-rtl BUILD/eco/rtl --out DIR [--jobs N]

import argparse
import concurrent.futures
import json
import os
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import port_trace  # noqa: E402

# Runs whose searches meet on a bank.  Every other run must keep the base
# trace exactly.
CONFLICT_TESTS = ("conflicts", "priority", "starved")


def verilate(folder, design, defines):
    bench = design["bench"]
    rtl = os.path.join(folder, "rtl")
    sources = ([os.path.join(rtl, "ndps_pkg.sv")] +
               sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                      if name.endswith(".sv") and name != "ndps_pkg.sv") +
               port_trace.SRAM_MODELS + bench["files"] + port_trace.BENCH_EXTRA)
    arguments = ["verilator", "--cc", "--exe", "--main", "--timing",
                 "--timescale", bench.get("timescale", "1ns/1ps"),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
                 "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    arguments += [f"-D{name}" for name in defines]
    if port_trace.command(arguments + sources, os.path.join(folder, "verilate.log")):
        raise port_trace.TraceError(f"verilator failed, see {folder}/verilate.log")


# ports that differ anywhere in a run, and the number of differing core edges
def spread(base_path, eco_path):
    header, base = port_trace.read_trace(base_path)
    _, eco = port_trace.read_trace(eco_path)
    ports = header[3:]
    differing = set()
    edges = 0
    for base_row, eco_row in zip(base, eco):
        if base_row == eco_row:
            continue
        edges += 1
        differing.update(port for port, old, new in zip(ports, base_row[3:], eco_row[3:]) if old != new)
    return sorted(differing), edges, len(base), len(eco)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--eco-rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    with open(arguments.design) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    out = os.path.abspath(arguments.out)
    start = time.time()

    # base from rtl/, ECO from the patched copy
    variants = [("base", os.path.join(out, "base"), []),
                ("eco", os.path.join(out, "eco"), design["bench"].get("defines", []))]
    try:
        for label, folder, _ in variants:
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            source = os.path.join(ROOT, "rtl") if label == "base" else os.path.abspath(arguments.eco_rtl)
            shutil.copytree(source, os.path.join(folder, "rtl"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(lambda variant: verilate(variant[1], design, variant[2]), variants))
        port_trace.compile_benches([folder for _, folder, _ in variants], design["bench"]["top"],
                                   arguments.jobs, out)
        print(f"base and eco built in {time.time() - start:.0f} s", flush=True)

        work = [(label, folder, index) for label, folder, _ in variants for index in range(len(runs))]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            verdicts = list(pool.map(lambda item: port_trace.run(item[1], item[2], runs[item[2]], period),
                                     work))
        for (label, _, index), verdict in zip(work, verdicts):
            print(f"{label:<5} {port_trace.run_name(runs[index]):<28} {verdict}")
    except (port_trace.TraceError, OSError) as error:
        print(f"ECO TRACE FAIL {error}")
        return 1

    # comparison
    failures = 0
    for index, plusargs in enumerate(runs):
        name = port_trace.run_name(plusargs)
        base_trace = os.path.join(variants[0][1], f"run{index}.trace")
        eco_trace = os.path.join(variants[1][1], f"run{index}.trace")
        difference = port_trace.compare(base_trace, eco_trace, "eco")
        conflicts = any(f"+test={test}" in plusargs.split() for test in CONFLICT_TESTS)
        if difference is None:
            print(f"{name:<28} identical")
            continue
        ports, edges, base_rows, eco_rows = spread(base_trace, eco_trace)
        print(f"{name:<28} differs: {difference}")
        print(f"{'':<28} {edges} edges differ, ports {' '.join(ports)}, "
              f"{base_rows} base and {eco_rows} eco edges")
        if not conflicts:
            failures += 1
            print(f"ECO TRACE FAIL {name}: a run without conflicts differs")
    print(f"ECO TRACE {'FAIL' if failures else 'PASS'}: {failures} conflict-free runs differ")
    print(f"eco trace took {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
