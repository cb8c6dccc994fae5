#!/usr/bin/env python3
"""Probe of the late-resolution bench runs of a release at its core period, by the simulator.

Runs every [[extra_bench]] run of a sign-off configuration on a copy of the release's sources, once
for each synchronizer-model window given, and prints one row a run: the verdict, the error count, the
latency from the last bit, the operations one cycle apart and the header-queue overlaps that the
bench reports. With --patch the copy is patched first (an experiment on the design, not a release).

This is a probe that gives figures, not a check: a run whose verdict is FAIL is a row like any other.
The probe itself fails (exit 1) when a run cannot be made or read: a missing file, a patch that does
not apply, a simulator error or time-out, or a log without its verdict, latency or queue lines.

The run list and the bench files come from the configuration and from design.json in the source
copy; the period from design.json's core_clk. Plusargs that name another simulator (+verilator+...)
are passed on and have no effect here, so the runs that use them start from other random values.
"""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

SIMULATOR = ["poppy", "sim", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--threads", "1",
             "--seed", "1"]
TIMEOUT_S = 900

VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: \((\d+) errors\))?", re.M)
LATENCY = re.compile(r"from the last bit (\d+) to (\d+) core cycles")
FIRST_ERROR = re.compile(r"^BENCH ERROR cycle \d+: (.*)$", re.M)
QUEUE = re.compile(r"(\d+) bits resolved late; (\d+) operations one cycle apart, header queue entered while "
                   r"occupied (\d+) times")


def fail(message):
    print(f"late_probe: FAIL: {message}")
    sys.exit(1)


def remap(path, prefix, copy):
    if not path.startswith(prefix):
        fail(f"{path} is not under {prefix}")
    return os.path.join(copy, path[len(prefix):])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with [[extra_bench]]")
    parser.add_argument("--source", required=True, help="the release's source folder (as design.json names it)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True, help="name of this variant in the rows")
    parser.add_argument("--patch", help="patch applied to the copy with patch -p1")
    parser.add_argument("--windows", required=True, help="model windows in ns, comma-separated; 'default' is the bench's own")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    source = args.source.rstrip("/")
    for path in (args.config, os.path.join(source, "design.json")) + ((args.patch,) if args.patch else ()):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    copy = os.path.join(args.work, args.name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    if args.patch:
        result = subprocess.run(["patch", "--batch", "-p1", "-s", "-d", copy, "-i", os.path.abspath(args.patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{args.patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    prefix = source + "/"
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        fail("design.json gives no single core_clk period")
    period = periods[0]
    models = sorted(os.path.join(copy, "tb", "models", name) for name in os.listdir(os.path.join(copy, "tb", "models"))
                    if name.endswith(".sv"))
    rtl = [remap(path, prefix, copy) for path in design["files"]]
    benches = config.get("extra_bench", [])
    if not benches:
        fail(f"{args.config} has no [[extra_bench]]")

    jobs = []
    for bench_index, bench in enumerate(benches):
        files = [remap(path, prefix, copy) for path in bench["files"]]
        for path in models + rtl + files:
            if not os.path.isfile(path):
                fail(f"missing {path}")
        includes = [f"-I{os.path.join(copy, folder)}" for folder in ("model", "tb", "rtl")]
        for window in args.windows.split(","):
            for run_index, plusargs in enumerate(bench["plusargs"]):
                extra = [] if window == "default" else [f"+sync_late_window_ns={window}"]
                command = SIMULATOR + includes + models + rtl + files + ["--top", bench["top"]] + plusargs.split() + \
                    [f"+period_ns={period}"] + extra
                log = os.path.join(args.work, f"{args.name}_w{window}_b{bench_index}_r{run_index + 1}.log")
                jobs.append((window, run_index + 1, plusargs, command, log))

    def run(job):
        window, index, plusargs, command, log = job
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S,
                                      cwd=os.getcwd()).returncode
        except subprocess.TimeoutExpired:
            return job, f"time-out after {TIMEOUT_S} s", None
        text = open(log, errors="replace").read()
        verdicts = VERDICT.findall(text)
        latency = LATENCY.findall(text)
        queue = QUEUE.findall(text)
        if not verdicts or not latency or not queue:
            missing = [name for name, found in (("verdict", verdicts), ("latency", latency), ("queue", queue))
                       if not found]
            return job, f"exit {code}, no {' or '.join(missing)} line in {log}", None
        verdict, errors = verdicts[-1]
        first = FIRST_ERROR.search(text)
        first = re.sub(r"\s+", " ", first.group(1))[:90] if first else "-"
        row = (verdict, int(errors or 0), f"{latency[-1][0]}-{latency[-1][1]}", int(queue[-1][1]), int(queue[-1][2]),
               first)
        return job, None, row

    status = 0
    print(f"# {args.name}: core period {period} ns, patch {args.patch or 'none'}")
    for bench_index, bench in enumerate(benches):
        for run_index, plusargs in enumerate(bench["plusargs"]):
            print(f"# run {run_index + 1}: {plusargs}")
    print("# latency: the bench's closing figure from the last bit, in core cycles (the bench restarts it at each "
          "spread error)")
    print(f"# {'variant':<10} {'window_ns':>9} run {'verdict':<7} {'errors':>7} {'latency':>8} {'adjacent':>8} "
          f"{'overlap':>7}  first error")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, problem, row in pool.map(run, jobs):
            window, index, plusargs, command, log = job
            if problem:
                print(f"{args.name:<12} {window:>9} {index:>3} cannot be read: {problem}")
                status = 1
                continue
            verdict, errors, latency, adjacent, overlap, first = row
            print(f"{args.name:<12} {window:>9} {index:>3} {verdict:<7} {errors:>7} {latency:>8} {adjacent:>8} "
                  f"{overlap:>7}  {first}")
    if status:
        fail("some runs could not be made or read")
    print(f"late_probe: {args.name}: all {len(jobs)} runs read")


if __name__ == "__main__":
    main()
