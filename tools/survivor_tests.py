#!/usr/bin/env python3
"""Tests of planted faults, by the simulator (Poppy).

Each case of a case list (tests/survivors/cases.toml: mutants that survive sign-off's mutant runs;
tests/repairs/cases.toml: defects of a release before their repair) plants one fault in a copy of a
release's sources as a patch and runs the test that is meant to catch it: one run of the main bench
(design.json, kind bench), of the configuration's late-resolution bench (late) or other extra bench
(extra), both [[extra_bench]], or a unit bench of tests/units. A case passes when the test passes on the release's own sources and fails on the
patched copy.

A case fails when the test fails on the release's sources, passes on the patched copy, or cannot be
decided: a missing file, a patch that does not apply, a simulator error or time-out, or a log with
no verdict line. The script exits 1 if any case fails and prints one row a case.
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
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)
FIRST_ERROR = re.compile(r"^BENCH ERROR[^:]*: (.*)$", re.M)


def fail(message):
    print(f"survivor_tests: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--release", required=True, help="release name as the cases list it")
    parser.add_argument("--config", required=True, help="sign-off configuration with [[extra_bench]]")
    parser.add_argument("--source", required=True, help="the release's source folder: '.' or a copy under build/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    source = os.path.normpath(args.source)
    for path in (args.cases, args.config, os.path.join(source, "design.json")):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(args.cases, "rb") as handle:
        cases = [case for case in tomllib.load(handle).get("case", []) if args.release in case["releases"]]
    if not cases:
        fail(f"no case in {args.cases} for release {args.release}")
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        fail("design.json gives no single core_clk period")
    period = periods[0]

    def in_copy(path, copy):
        # Paths of design.json and the configuration name the source folder; '.' names the checkout.
        prefix = "" if source == "." else source + "/"
        if prefix and not path.startswith(prefix):
            fail(f"{path} is not under {source}")
        return os.path.join(copy, path[len(prefix):])

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    def make_copy(name, patch):
        copy = os.path.join(args.work, name)
        os.makedirs(copy)
        for folder in ("rtl", "model", "tb"):
            shutil.copytree(os.path.join(source, folder), os.path.join(copy, folder))
        if patch:
            if not os.path.isfile(patch):
                fail(f"missing {patch}")
            result = subprocess.run(["patch", "--batch", "-p1", "-s", "-d", copy, "-i", os.path.abspath(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        return copy

    def command_for(case, copy):
        if case["kind"] in ("late", "extra", "bench"):
            benches = config.get("extra_bench", []) if case["kind"] != "bench" else [design["bench"]]
            matches = [(bench, plusargs) for bench in benches for plusargs in bench["plusargs"]
                       if plusargs.split()[0] == case["run"].split()[0] and plusargs.startswith(case["run"])]
            if len(matches) != 1:
                fail(f"{case['name']}: {len(matches)} {case['kind']} runs start with '{case['run']}'")
            bench, plusargs = matches[0]
            models = sorted(os.path.join(copy, "tb", "models", name)
                            for name in os.listdir(os.path.join(copy, "tb", "models")) if name.endswith(".sv"))
            files = models + [in_copy(path, copy) for path in design["files"] + bench["files"]]
            includes = [f"-I{os.path.join(copy, folder)}" for folder in ("model", "tb", "rtl")]
            return SIMULATOR + includes + files + ["--top", bench["top"]] + plusargs.split() + \
                [f"+period_ns={period}"], plusargs
        if case["kind"] == "unit":
            files = [path if path.startswith("tests/") else os.path.join(copy, path) for path in case["files"]]
            return SIMULATOR + [f"-I{os.path.join(copy, 'rtl')}"] + files + ["--top", case["top"]], case["top"]
        fail(f"{case['name']}: unknown kind {case['kind']}")

    jobs = []
    for case in cases:
        for variant, patch in (("release", None), ("mutant", case["patch"])):
            copy = make_copy(f"{case['name']}_{variant}", patch)
            command, label = command_for(case, copy)
            for path in command:
                if path.endswith(".sv") and not os.path.isfile(path):
                    fail(f"missing {path}")
            jobs.append((case, variant, label, command, os.path.join(args.work, f"{case['name']}_{variant}.log")))

    def run(job):
        case, variant, label, command, log = job
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return job, None, f"time-out after {TIMEOUT_S} s"
        text = open(log, errors="replace").read()
        verdicts = VERDICT.findall(text)
        if not verdicts:
            return job, None, f"exit {code}, no verdict line in {log}"
        first = FIRST_ERROR.search(text)
        return job, (verdicts[-1], code, re.sub(r"\s+", " ", first.group(1))[:100] if first else "-"), None

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, outcome, problem in pool.map(run, jobs):
            results[(job[0]["name"], job[1])] = (job, outcome, problem)

    status = 0
    print(f"# release {args.release}: core period {period} ns, sources {source}")
    print(f"# {'case':<32} {'test':<22} {'release':<8} {'mutant':<8} result  first error of the mutant run")
    for case in cases:
        row = []
        verdict_of = {}
        for variant in ("release", "mutant"):
            job, outcome, problem = results[(case["name"], variant)]
            if problem:
                print(f"{case['name']:<34} {variant} run cannot be decided: {problem}")
                status = 1
                verdict_of[variant] = None
                continue
            verdict, code, first = outcome
            verdict_of[variant] = verdict
            row.append(first)
            label = job[2]
        if None in verdict_of.values():
            continue
        good = verdict_of["release"] == "PASS" and verdict_of["mutant"] == "FAIL"
        status |= not good
        test = label.split()[0] if case["kind"] != "unit" else label
        print(f"{case['name']:<34} {case['kind'] + ' ' + test:<22} {verdict_of['release']:<8} "
              f"{verdict_of['mutant']:<8} {'caught' if good else 'MISS':<7} {row[-1]}")
    if status:
        fail("a planted fault was not caught or a run was not decided")
    print(f"survivor_tests: release {args.release}: {len(cases)} of {len(cases)} planted faults caught")


if __name__ == "__main__":
    main()
