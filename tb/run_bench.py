#!/usr/bin/env python3
"""Build the testbench once and run its tests."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

# simulator build command; the binary takes plusargs
SIMULATOR = os.environ.get("BENCH_SIMULATOR", "verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style")
BUILD_THREADS = 4

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="runs to do, by plusargs text or its start (default: all)")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description")
    parser.add_argument("--build", default=str(ROOT / "build" / "bench"), help="build folder")
    parser.add_argument("--rtl", nargs="*", help="design files to use in place of the listed ones")
    parser.add_argument("--models", nargs="*", default=["tb/macros/*.sv", "tb/cells/*.sv"],
                        help="simulation models of macros and library cells")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    rtl = args.rtl if args.rtl else [str(ROOT / name) for name in design["files"]]
    models = sorted(str(path) for pattern in args.models for path in ROOT.glob(pattern))
    sources = models + rtl + [str(ROOT / name) for name in bench["files"]]
    includes = [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]
    folder = pathlib.Path(args.build)
    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)

    # build
    print(f"building {bench['top']} from {len(sources)} files in {folder}", flush=True)
    command = SIMULATOR.split() + ["--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"),
                                   "-j", str(BUILD_THREADS), "--Mdir", str(folder / "obj"), "-o", "bench",
                                   "--x-initial", "unique", "--x-assign", "unique"] + includes + sources
    started = time.time()
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode:
        print(built.stdout[-3000:] + built.stderr[-3000:])
        print(f"build failed, see {folder / 'build.log'}")
        return 1
    print(f"built in {time.time() - started:.0f} s", flush=True)

    # run
    runs = bench["plusargs"]
    if args.tests:
        runs = [run for run in runs if any(run.startswith(test) or run.startswith("+test=" + test) for test in args.tests)]
    passed = 0
    failed = 0
    total = 0.0
    for run in runs:
        name = run.replace("+", "").replace(" ", ",")
        started = time.time()
        done = subprocess.run([str(folder / "obj" / "bench")] + run.split() + [f"+period_ns={period}"], cwd=ROOT,
                              capture_output=True, text=True)
        seconds = time.time() - started
        total += seconds
        output = done.stdout + done.stderr
        (folder / f"{name}.log").write_text(output)
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        verdict = lines[-1] if lines else ""
        ok = done.returncode == 0 and verdict == "BENCH PASS" and "BENCH FAIL" not in output and "%Error" not in output
        figures = [line for line in output.splitlines() if line.startswith("FIGURE ")]
        print(f"{'pass' if ok else 'FAIL'} {name:32} {seconds:6.1f} s  {' '.join(figures)}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            for line in [line for line in output.splitlines() if "ERROR" in line or "%Error" in line][:5]:
                print(f"    {line}")
    print(f"runs took {total:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
