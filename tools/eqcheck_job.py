import argparse
import sys


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("job")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    for line in open(args.findings):
        if line.split()[:1] == ["stop"]:
            sys.exit("eqcheck_job: the reference was not written (%s)" % args.findings)

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        "  - %s" % quoted([args.reference, boxes]),
        "  - %s" % quoted([args.netlist, boxes]),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "mode: replace",
        # an x of the rtl has to match every value, which is the stricter reading
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        # several clocks: glitches and crossings are left to the crossing check
        "control_rule: off",
    ]
    if args.constant:
        pairs = [item.split("=") for item in args.constant]
        lines.append("constants: {%s}" % ", ".join("%s: %s" % (name, value) for name, value in pairs))
    if args.ignore:
        lines.append("ignored_cells: %s" % quoted(args.ignore))
    if args.hints:
        lines.append("hints: %s" % quoted(args.hints))
    lines += [
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(args.job, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
