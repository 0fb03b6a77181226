#!/usr/bin/env python3
"""Report the R1.1-A schedule check (tests/bench/cnr_schedule_check.sv) over the runs of one build.

Each run leaves logs/NAME.log and logs/NAME.rc. A run passes when the checker printed its closing
"CHECK schedule:" line with 0 violations, no line of the log reports an error, and the bench itself
passed. One line is printed per run with the reads checked and the smallest lead, in cycles, between a
row job's read of a word and the accumulator's first write to it in the new raw row; the exit code is
non-zero when any run fails."""

import argparse
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^CHECK schedule: (\d+) reads checked, (\d+) of the slot being accumulated, (\d+) rows, "
                   r"(\d+) violations; lead (.*); lead from a read before the row start (.*)$")
LEAD = re.compile(r"^(\d+) cycles smallest of (\d+) \(cycle (\d+), (.*)\)$")
JOBS = re.compile(r"^CHECK jobs: (\d+) jobs and (\d+) cells checked, (\d+) jobs cut, (\d+) excused after a small frame, "
                  r"(\d+) failures, (\d+) writes of no job; spare (.*)$")


def run_names(path):
    names = [re.sub(r" \+", ",", line.strip()).lstrip("+") for line in Path(path).read_text().splitlines()
             if line.strip()]
    if not names:
        raise SystemExit(f"FAIL: {path} names no run")
    return names


def lead(text):
    if text == "none":
        return None
    match = LEAD.match(text)
    if not match:
        raise ValueError(text)
    return int(match.group(1)), int(match.group(2)), match.group(4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="plusargs entries, one a line, as the bench runs them")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the build's runs")
    parser.add_argument("--summary", type=Path, help="file for the table of the figures")
    parser.add_argument("--jobs", action="store_true", help="also require the R1.1-B job check's closing line")
    arguments = parser.parse_args()

    failed = 0
    smallest = {}
    total_reads = 0
    table = ["run\treads checked\tof the slot being accumulated\trows\tsmallest lead\tlead samples\t"
             "smallest lead from the copy\tbench\tresult"]
    for name in run_names(arguments.runs):
        log = arguments.dir / "logs" / f"{name}.log"
        if not log.is_file():
            print(f"FAIL: {name}: no log {log}")
            failed += 1
            continue
        lines = log.read_text(errors="replace").splitlines()
        rc_file = arguments.dir / "logs" / f"{name}.rc"
        code = rc_file.read_text().strip() if rc_file.is_file() else "?"
        errors = [line for line in lines if "%Error" in line or "R1.1-A" in line or "R1.1-B" in line]
        bench_lines = [line for line in lines if not line.startswith(("- ", "CHECK "))]
        bench_pass = (bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and code == "0"
                      and not any("BENCH FAIL" in line for line in lines))
        checks = [CHECK.match(line) for line in lines if line.startswith("CHECK schedule:")]
        problems = []
        figures = None
        if errors:
            problems.append(errors[0].strip())
        if not checks or not checks[-1]:
            problems.append("no readable 'CHECK schedule' line: the run stopped before its end")
        else:
            match = checks[-1]
            reads, reads_slot, rows, violations = (int(match.group(i)) for i in range(1, 5))
            try:
                job, copy = lead(match.group(5)), lead(match.group(6))
            except ValueError as error:
                problems.append(f"unreadable lead {error}")
                job = copy = None
            if violations:
                problems.append(f"{violations} violations")
            if reads == 0:
                problems.append("no filter read was checked")
            figures = (reads, reads_slot, rows, job, copy)
        check_text = ""
        if arguments.jobs:
            job_checks = [JOBS.match(line) for line in lines if line.startswith("CHECK jobs:")]
            if not job_checks or not job_checks[-1]:
                problems.append("no readable 'CHECK jobs' line: the run stopped before its end")
            else:
                jobs, cells, cuts, excused, job_failures, unmatched = (int(job_checks[-1].group(i)) for i in range(1, 7))
                if job_failures:
                    problems.append(f"{job_failures} R1.1-B failures")
                if unmatched:
                    problems.append(f"{unmatched} grid writes belong to no job")
                if jobs == 0:
                    problems.append("no written job was checked")
                check_text = (f"; R1.1-B: {jobs} jobs and {cells} cells checked, {cuts} cut, {excused} excused, "
                              f"spare before the next event {job_checks[-1].group(7)}")
        if not bench_pass:
            problems.append(f"the bench failed (exit {code}, see {log})")
        if figures:
            reads, reads_slot, rows, job, copy = figures
            total_reads += reads
            job_text = f"smallest lead {job[0]} cycles over {job[1]} words ({job[2]})" if job else "no lead measured"
            copy_text = f"{copy[0]} cycles from the column 0 copy" if copy else "none from the copy"
            text = (f"{reads} reads checked ({reads_slot} of the slot being accumulated), {rows} rows, "
                    f"{job_text}, {copy_text}")
            for kind, value in (("job", job), ("copy", copy)):
                if value and (kind not in smallest or value[0] < smallest[kind][0]):
                    smallest[kind] = (value[0], name, value[2])
            table.append(f"{name}\t{reads}\t{reads_slot}\t{rows}\t{job[0] if job else ''}\t{job[1] if job else 0}\t"
                         f"{copy[0] if copy else ''}\t{'pass' if bench_pass else 'FAIL'}\t"
                         f"{'FAIL' if problems else 'pass'}")
        else:
            text = "no figures"
            table.append(f"{name}\t\t\t\t\t\t\t{'pass' if bench_pass else 'FAIL'}\tFAIL")
        if problems:
            print(f"FAIL: {name}: {'; '.join(problems)}; {text}{check_text}")
            failed += 1
        else:
            print(f"{name}: pass, {text}{check_text}")
    if arguments.summary:
        arguments.summary.write_text("\n".join(table) + "\n")
    runs = len(run_names(arguments.runs))
    overall = [f"schedule: {runs - failed} of {runs} runs passed, {total_reads} reads checked"]
    if "job" in smallest:
        overall.append(f"smallest lead {smallest['job'][0]} cycles ({smallest['job'][1]}, {smallest['job'][2]})")
    if "copy" in smallest:
        overall.append(f"{smallest['copy'][0]} from the column 0 copy ({smallest['copy'][1]})")
    print(", ".join(overall))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
