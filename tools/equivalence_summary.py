#!/usr/bin/env python3
"""Compare points of an eqcheck run, from its report; exits 1 unless every point was proved."""

import argparse
import json
import sys

UNDECIDED = ("open", "agreed_open", "broken", "one_sided")
SHOWN = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="eqcheck_report.json")
    parser.add_argument("--status", type=int, required=True, help="exit status of the eqcheck run")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            report = json.load(source)
        golden = next(design for design in report["designs"] if design["role"] == "golden")
        points = golden["compare_points"]["collected"]
        comparison = report["comparison"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"no usable report: {error}")
        return 1
    if report["exit_code"] != args.status:
        print(f"the report gives exit {report['exit_code']}, the run {args.status}")
        return 1

    # eqcheck certifies all points of a job at once, so a run that does not pass proves none of them.
    left_open = sum(design["compare_points"][kind] for design in report["designs"] for kind in UNDECIDED)
    passed = (points > 0 and args.status == 0 and report["verdict"] == "EQUIVALENT"
              and comparison["sat_result"] == "UNSAT" and comparison["compare_points_compared"] == points
              and left_open == 0)
    proved = points if passed else 0
    different = comparison["differences_found"]
    if points:
        kinds = golden["compare_points"]
        print(f"compare points {points}: {proved} proved, {points - proved - different} undecided, {different}"
              f" different ({kinds['top_outputs']} outputs, {kinds['other']} macro pins,"
              f" {kinds['sequential_inputs']} sequential inputs)")
    else:
        print("no compare points were collected")
    for reason in report["reasons"]:
        print(f"  {reason['code']}: {reason['detail']}")
    for difference in comparison["differences"][:SHOWN]:
        print(f"  differs at {difference['golden']}, in a run of {difference['frames']} cycles")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
