#!/usr/bin/env python3
# ============================================================================
# verdict.py : one level's equivalence result against the expected one
# ============================================================================
import argparse
import json
import os
import sys

MEANINGS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
    parser.add_argument("run_dir")
    arguments = parser.parse_args()

    level_dir, step = os.path.split(os.path.normpath(arguments.run_dir))
    label = f"{os.path.basename(level_dir)} {step}"

    # A missing exit code or report, or one that can't be read, is a failure
    # whatever was expected.
    try:
        with open(os.path.join(arguments.run_dir, "exit_code")) as handle:
            exit_code = int(handle.read().strip())
        with open(os.path.join(arguments.run_dir, "report.json")) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        wall_s = report["resources"]["wall_s"]
        counted = report["counted"]
        claim = report["claim"]
        problem = report["why"] or "; ".join(str(reason) for reason in report["reasons"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equiv {label}: FAIL, no readable result ({error})")
        sys.exit(1)

    meaning = MEANINGS.get(exit_code, "unknown exit")
    if arguments.expect == "equivalent":
        passed = exit_code == 0 and verdict == "EQUIVALENT"
        detail = claim if passed else problem
    else:
        passed = exit_code == 1 and verdict == "NOT-EQUIVALENT"
        detail = problem

    status = "PASS" if passed else "FAIL"
    print(f"equiv {label:<20} {status}  expected {arguments.expect}, got exit {exit_code} "
          f"({meaning}, {verdict}) in {wall_s:.0f} s")
    print(f"equiv {label:<20} stores {counted['stores'][0]} and {counted['stores'][1]}, "
          f"outputs {counted['outputs_compared']}, box pins {counted['box_pins_compared']}")
    if detail:
        print(f"equiv {label:<20} {detail}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
