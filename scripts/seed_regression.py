#!/usr/bin/env python3
# Bench runs over many seeds on the RTL
#
# Builds the bench of each design description with Verilator, as the
# sign-off's bench check does (--binary --timing, the description's files,
# defines and timescale), and runs every bench run of the description, or
# the runs given, once for each seed and clock period. A run is judged as the
# sign-off judges it: it passes when its last line is BENCH PASS, with no
# BENCH FAIL, $error or crash, and it exits 0 within the time limit. Every
# failure is listed by configuration, run, seed, period and first message,
# and the script exits 1 on any failure, or when a build, a run or a report
# can't be made.

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", action="append", required=True,
                    help="NAME=DESCRIPTION: a configuration's name and its design description (repeatable)")
parser.add_argument("--work", required=True, help="build and log folder")
parser.add_argument("--report", required=True, help="report file (text); a CSV of every run is written beside it")
parser.add_argument("--seeds", default="1-20", help="seeds, as FIRST-LAST or a comma list")
parser.add_argument("--periods", default="",
                    help="clk periods in ns, comma list; default: the description's first clock")
parser.add_argument("--runs", default="", help="plusargs of the runs to make, separated by ';'; default: all")
parser.add_argument("--note", default="", help="regular expression: matching log lines go into the CSV's note column")
parser.add_argument("--models", action="append", default=[],
                    help="Verilog models of the kit cells that the RTL instantiates (repeatable)")
parser.add_argument("--build-cache", default="",
                    help="folder of bench builds, kept by the content of their command and files "
                         "(default: WORK/builds)")
parser.add_argument("--jobs", type=int, default=12, help="runs side by side")
parser.add_argument("--build-jobs", type=int, default=4, help="Verilator compile jobs for each build")
parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
args = parser.parse_args()


def fail(message):
    print(f"FAIL seed-regression: {message}")
    sys.exit(1)


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        part = part.strip()
        if re.fullmatch(r"\d+-\d+", part):
            first, last = (int(value) for value in part.split("-"))
            seeds.extend(range(first, last + 1))
        elif re.fullmatch(r"\d+", part):
            seeds.append(int(part))
        else:
            fail(f"seed list part '{part}' is neither N nor FIRST-LAST")
    if not seeds:
        fail("no seeds given")
    return seeds


def build(name, design):
    bench = design.get("bench") or {}
    files = list(args.models) + list(design.get("files") or []) + list(bench.get("files") or [])
    for path in files:
        if not os.path.isfile(path):
            fail(f"{name}: {path} is missing")
    defines = {}
    defines.update(design.get("defines") or {})
    defines.update(bench.get("defines") or {})
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.build_jobs), "--Mdir", "",
               "--top-module", bench["top"], "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    for key, value in sorted(defines.items()):
        command.append(f"+define+{key}={value}" if value not in (None, "") else f"+define+{key}")
    for folder_inc in list(design.get("inc") or []) + list(bench.get("inc") or []):
        command.append(f"+incdir+{folder_inc}")
    command += files
    # A build is kept under the hash of its command and of its files' content,
    # so configurations with the same sources share one, and a later call
    # reuses it while nothing that goes into it has changed.
    key = hashlib.sha256("\0".join(command).encode())
    for path in files:
        with open(path, "rb") as handle:
            key.update(hashlib.sha256(handle.read()).digest())
    folder = os.path.join(args.build_cache or os.path.join(args.work, "builds"), key.hexdigest()[:16])
    binary = os.path.join(folder, "obj", "bench")
    if os.path.isfile(os.path.join(folder, "built")) and os.path.isfile(binary):
        print(f"seed-regression: {name} reuses the build in {folder}", flush=True)
        return binary
    command[command.index("--Mdir") + 1] = os.path.join(folder, "obj")
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"{name}: the bench did not build (exit {result.returncode}), see {log_path}")
    with open(os.path.join(folder, "built"), "w") as handle:
        handle.write(name + "\n")
    return binary


def judge(log_text, code, timed_out):
    lines = log_text.splitlines()
    first_error = next((line for line in lines if line.startswith("ERROR ")), "")
    bench_fail = next((line for line in lines if "BENCH FAIL" in line), "")
    tool_error = next((line for line in lines if re.search(r"%(Error|Fatal)", line)), "")
    judged = [line for line in lines if line.strip() and not re.match(r"(FIGURE |SIGNOFF |- )", line)]
    last = judged[-1] if judged else ""
    if timed_out:
        return "FAIL", f"no end within {args.timeout} s"
    if bench_fail:
        return "FAIL", first_error or bench_fail
    if tool_error:
        return "FAIL", tool_error
    if last != "BENCH PASS":
        return "FAIL", f"last line is '{last}'"
    if code != 0:
        return "FAIL", f"exit code {code}"
    return "pass", ""


def run_one(job):
    name, binary, plusargs, seed, period, folder = job
    run_name = plusargs.lstrip("+").replace(" +", ",")
    log_path = os.path.join(folder, f"{run_name},seed={seed},period={period}.log")
    command = [binary] + shlex.split(plusargs) + [f"+seed={seed}", f"+period_ns={period}"]
    timed_out = False
    started = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout, cwd=os.getcwd())
        output = result.stdout.decode(errors="replace")
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace")
        code = -1
        timed_out = True
    seconds = time.monotonic() - started
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.write(output)
    verdict, message = judge(output, code, timed_out)
    note = ""
    if args.note:
        note = " | ".join(line.strip() for line in output.splitlines() if re.search(args.note, line))
    return {"configuration": name, "run": run_name, "seed": seed, "period_ns": period, "verdict": verdict,
            "message": message, "seconds": f"{seconds:.1f}", "note": note, "log": log_path}


seeds = parse_seeds(args.seeds)
started = time.monotonic()
os.makedirs(args.work, exist_ok=True)
jobs = []
configurations = []
for entry in args.design:
    if "=" not in entry:
        fail(f"--design '{entry}' is not NAME=DESCRIPTION")
    name, path = entry.split("=", 1)
    if not os.path.isfile(path):
        fail(f"{name}: design description {path} is missing")
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("plusargs"):
        fail(f"{name}: {path} names no bench runs")
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        fail(f"{name}: {path} gives no period for its first clock")
    periods = [value.strip() for value in args.periods.split(",") if value.strip()] or [f"{clocks[0]['period_ns']:g}"]
    runs = [value.strip() for value in args.runs.split(";") if value.strip()] or list(bench["plusargs"])
    for plusargs in runs:
        if plusargs not in bench["plusargs"]:
            fail(f"{name}: run '{plusargs}' is not a bench run of {path}")
    folder = os.path.join(args.work, name)
    print(f"seed-regression: bench of {name} from {path}", flush=True)
    binary = build(name, design)
    configurations.append((name, path, periods, runs))
    log_folder = os.path.join(folder, "logs")
    os.makedirs(log_folder, exist_ok=True)
    for period in periods:
        for plusargs in runs:
            for seed in seeds:
                jobs.append((name, os.path.abspath(binary), plusargs, seed, period, log_folder))

print(f"seed-regression: {len(jobs)} runs, {args.jobs} at a time", flush=True)
results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for result in pool.map(run_one, jobs):
        results.append(result)
elapsed = time.monotonic() - started

csv_path = os.path.splitext(args.report)[0] + ".csv"
with open(csv_path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(results[0].keys()))
    writer.writeheader()
    writer.writerows(results)

failures = [result for result in results if result["verdict"] != "pass"]
lines = ["Seed regression of the bench on the RTL",
         f"seeds {args.seeds} ({len(seeds)}), {len(results)} runs, {len(failures)} failed, "
         f"{elapsed / 60:.1f} min with {args.jobs} runs side by side", ""]
for name, path, periods, runs in configurations:
    mine = [result for result in results if result["configuration"] == name]
    failed = [result for result in mine if result["verdict"] != "pass"]
    lines.append(f"{name} ({path}, clk {', '.join(periods)} ns): {len(mine)} runs, {len(failed)} failed")
    for plusargs in runs:
        run_name = plusargs.lstrip("+").replace(" +", ",")
        run_failed = [result for result in failed if result["run"] == run_name]
        if run_failed:
            seeds_text = ", ".join(f"{result['seed']}@{result['period_ns']}" for result in run_failed)
            lines.append(f"  {run_name}: {len(run_failed)} failed (seed@period: {seeds_text})")
lines.append("")
lines.append("Failures (configuration, run, seed, period, first message):")
for result in failures:
    lines.append(f"  {result['configuration']} {result['run']} seed {result['seed']} period {result['period_ns']} ns: "
                 f"{result['message']}")
if not failures:
    lines.append("  none")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    print(f"FAIL seed-regression: {len(failures)} of {len(results)} runs failed, see {args.report}")
    sys.exit(1)
print(f"PASS seed-regression: {len(results)} runs, see {args.report}")
