#!/usr/bin/env python3
"""Mutants of the line period setting"""

import argparse
import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

RUN_SECONDS = 300
PERIOD_NS = 0.909
CASES = "tests/cases"
KEYS = ("mutant", "file", "find", "replace", "runs", "about", "equivalent")


def read_list(path):
    mutants = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key not in KEYS:
            sys.exit(f"FAIL: {path}:{number}: unknown key {key}")
        if key == "mutant":
            current = {"mutant": value.strip(), "line": number}
            mutants.append(current)
        elif current is None or key in current:
            sys.exit(f"FAIL: {path}:{number}: {key} outside a mutant or given twice")
        else:
            current[key] = value.replace("\\n", "\n")

    names = set()
    for mutant in mutants:
        missing = [key for key in KEYS[:6] if key not in mutant]
        if missing:
            sys.exit(f"FAIL: {path}:{mutant['line']}: mutant {mutant['mutant']} has no {', '.join(missing)}")
        if mutant["mutant"] in names:
            sys.exit(f"FAIL: {path}:{mutant['line']}: mutant {mutant['mutant']} given twice")
        names.add(mutant["mutant"])
        mutant["runs"] = mutant["runs"].split()
    if not mutants:
        sys.exit(f"FAIL: {path} has no mutants")
    return mutants


def plant(mutant, folder):
    source = Path(mutant["file"])
    text = source.read_text()
    found = text.count(mutant["find"])
    if found != 1:
        sys.exit(f"FAIL: mutant {mutant['mutant']}: its text occurs {found} times in {source}, not once")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    copy.write_text(text.replace(mutant["find"], mutant["replace"]))
    return copy


def run_bench(rtl, run, prefix):
    """Run one bench run in two states, and return its outcome and first error line"""
    plusargs = f"+test={run} +cases={CASES} +period_ns={PERIOD_NS}"
    log = Path(f"{prefix}_0.log")
    log.unlink(missing_ok=True)
    command = ["make", "--no-print-directory", "mutant-setting-run", f"MUTANT_RTL={' '.join(rtl)}",
               f"MUTANT_PLUSARGS={plusargs}", f"MUTANT_LOG={prefix}"]
    with open(f"{prefix}.make.log", "w") as make_log:
        process = subprocess.Popen(command, stdout=make_log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "time-out", f"no end after {RUN_SECONDS} s"

    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    if not any(line.startswith("test ") for line in lines):
        return "no bench", f"the bench did not start, see {prefix}.make.log"
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    if status == 0 and lines[-1] == "BENCH PASS":
        return "pass", ""
    if "BENCH FAIL" in lines:
        return "BENCH FAIL", first_error
    return "error", first_error or (lines[-1] if lines else "")


def main():
    parser = argparse.ArgumentParser(description="Plant each mutant of a list and run the bench on it")
    parser.add_argument("list")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    mutants = read_list(arguments.list)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rtl = json.load(open("design.json"))["files"]
    for mutant in mutants:
        if mutant["file"] not in rtl:
            sys.exit(f"FAIL: mutant {mutant['mutant']}: {mutant['file']} is not a file of design.json")
    started = time.time()
    failures = []

    # Run every run of the list without a mutant
    runs = list(dict.fromkeys(run for mutant in mutants for run in mutant["runs"]))
    print(f"Running {len(runs)} bench runs without a mutant", flush=True)
    (out / "clean").mkdir(parents=True, exist_ok=True)
    for run in runs:
        begin = time.time()
        outcome, error = run_bench(rtl, run, out / "clean" / run.replace(",", "+"))
        print(f"clean run {run}: {outcome} ({time.time() - begin:.1f} s) {error}".rstrip(), flush=True)
        if outcome != "pass":
            failures.append(f"the run {run} fails without a mutant")
    if failures:
        print(f"FAIL: {'; '.join(failures)}")
        return 1

    # Plant each mutant and run until a run fails
    results = []
    survivors = []
    for index, mutant in enumerate(mutants, 1):
        name = mutant["mutant"]
        folder = out / name
        copy = plant(mutant, folder)
        mutated = [str(copy) if path == mutant["file"] else path for path in rtl]
        print(f"[{index}/{len(mutants)}] {name}: {mutant['about']}", flush=True)
        begin = time.time()
        caught = None
        for count, run in enumerate(mutant["runs"], 1):
            outcome, error = run_bench(mutated, run, folder / run.replace(",", "+"))
            if outcome == "no bench":
                print(f"FAIL: mutant {name}: {error}")
                return 1
            if outcome != "pass":
                caught = (run, outcome, error, count)
                break
        seconds = time.time() - begin
        if caught:
            run, outcome, error, count = caught
            print(f"mutant {name}: caught by {run} ({outcome}) in run {count} of {len(mutant['runs'])}, {seconds:.1f} s",
                  flush=True)
            if error:
                print(f"  {error}", flush=True)
            if "equivalent" in mutant:
                failures.append(f"mutant {name} is given as equivalent but {run} catches it")
            results.append((name, mutant["file"], f"caught by {run}", outcome, error))
        else:
            runs_text = f"{len(mutant['runs'])} run{'s' if len(mutant['runs']) > 1 else ''}"
            print(f"mutant {name}: survived {runs_text}", flush=True)
            if "equivalent" in mutant:
                print(f"  accepted: {mutant['equivalent']}", flush=True)
                results.append((name, mutant["file"], "survived, accepted", "", mutant["equivalent"]))
            else:
                survivors.append(name)
                results.append((name, mutant["file"], "survived", "", ""))

    with open(out / "results.txt", "w") as table:
        for row in results:
            table.write("\t".join(row) + "\n")

    caught_count = sum(1 for row in results if row[2].startswith("caught"))
    accepted = sum(1 for row in results if row[2] == "survived, accepted")
    print(f"{caught_count} of {len(results)} mutants caught, {accepted} accepted survivors, "
          f"{len(survivors)} other survivors, {time.time() - started:.0f} s; results in {out / 'results.txt'}")
    if survivors:
        failures.append(f"{len(survivors)} mutant{'s' if len(survivors) > 1 else ''} survived without a reason: "
                        f"{' '.join(survivors)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
