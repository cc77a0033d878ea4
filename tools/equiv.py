#!/usr/bin/env python3
"""Job file and verdict of an eqcheck run of the placed netlist against the RTL."""

import argparse
import json
import os
import sys


def quote(name):
    return "'" + name + "'"


def write_job(args):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/placed.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: [" + ", ".join(quote(os.path.realpath(lib)) for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        # several clocks, so pulses and crossings are left to timing
        "control_rule: off",
        "constants: {" + constants + "}",
        "hints: [" + quote(os.path.realpath(args.hints)) + "]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


# Assumptions that the job itself asks for. Any other one in the claim, such
# as dropped instances or a golden x taken as don't-care, fails the check.
def expected_assumptions(args):
    constants = ", ".join(args.constant)
    return {
        f"inputs held at constants: {constants}",
        "the golden powers up in whatever state serves",
        "control_rule: off (glitches on clocks and resets are not looked for)",
        f"boxes, compared at their pins alone: {args.boxes}",
    }


def check_verdict(args):
    if not os.path.isfile(args.report):
        fail(args.name, f"no report (exit {args.status})")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        comparison = report["comparison"]
        counted = report["counted"]
        assumes = report["assumes"]
        wall = report["resources"]["wall_s"]
    except (ValueError, KeyError, TypeError) as error:
        fail(args.name, f"report {args.report} unreadable ({error!r})")

    if exit_code != args.status:
        fail(args.name, f"exit {args.status}, but the report says {exit_code}")

    if args.expect == "different":
        differences = comparison.get("differences") or []
        if args.status != 1 or verdict != "NOT-EQUIVALENT" or not differences:
            fail(args.name, f"the fault was not found: {verdict} (exit {args.status}) {report.get('why', '')}")
        first = differences[0]
        print(f"PASS {args.name}: {verdict} (exit 1) in {wall:.0f} s, first at {first['golden']}"
              f" after {first.get('frames', 0)} frames")
        return

    if args.status != 0 or verdict != "EQUIVALENT":
        fail(args.name, f"{verdict} (exit {args.status}) {report.get('why', '')}")
    unexpected = set(assumes) - expected_assumptions(args)
    if unexpected:
        fail(args.name, "the claim assumes more than the job: " + "; ".join(sorted(unexpected)))
    if counted["instances_dropped"] != [0, 0]:
        fail(args.name, f"instances dropped: {counted['instances_dropped']}")
    compared = comparison["compare_points_compared"]
    if compared == 0 or compared != comparison["compare_points_comparable"]:
        fail(args.name, f"{compared} of {comparison['compare_points_comparable']} points compared")

    print(f"PASS {args.name}: EQUIVALENT (exit 0) in {wall:.0f} s")
    print(f"  outputs {counted['outputs_compared']}, macro pins {counted['box_pins_compared']},"
          f" registers {counted['stores'][0]} / {counted['stores'][1]}")
    print("  claim: " + report["claim"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", required=True)
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("-o", "--output", required=True)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    verdict.add_argument("--constant", action="append", default=[])
    verdict.add_argument("--boxes", type=int, required=True)

    args = parser.parse_args()
    if args.command == "job":
        for path in args.lib + [os.path.join(args.hints, "hints.lec")]:
            if not os.path.isfile(path):
                fail("eqcheck", f"missing {path}")
        write_job(args)
    else:
        check_verdict(args)


if __name__ == "__main__":
    main()
