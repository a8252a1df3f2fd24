#!/usr/bin/env python3
# ============================================================================
# write_job.py : equivalence job file of one step
# ============================================================================
import argparse


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--step", choices=["rtl", "layout"], required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--constant", action="append", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines = [
        "input_paths:",
        f"  - {quoted_list([arguments.golden, arguments.boxes])}",
        f"  - {quoted_list([arguments.candidate, arguments.boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted_list(arguments.lib)}",
    ]

    # The RTL step reads the reference's word cells, and the netlist must
    # agree whatever an x of the RTL holds. The layout step pairs every
    # register of the synthesized netlist with its own in the routed one.
    if arguments.step == "rtl":
        lines += ["mode: replace", "golden_x: free", "coarse_cells: true"]
    else:
        lines += ["mode: strict"]

    # Both levels have several clocks, so the pulse rule is off: glitches and
    # crossings are left to timing and the bench.
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    lines += [
        f"clock: {quoted_list(arguments.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
