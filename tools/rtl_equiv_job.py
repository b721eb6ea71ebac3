"""Write the job file of an equivalence check between two designs read from RTL, both below the job's folder."""
import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--name", required=True, help="prefix of the report and log")
parser.add_argument("--golden", nargs=2, required=True, metavar=("DESIGN", "BOXES"))
parser.add_argument("--candidate", nargs=2, required=True, metavar=("DESIGN", "BOXES"))
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
parser.add_argument("--gates-as-enables", action="store_true")
parser.add_argument("--free-registers", action="store_true", help="mode replace in place of registers paired")
parser.add_argument("--threads", default="4")
args = parser.parse_args()

# every x of the golden has to stay unseen at the compared points, as paired registers take no dont_care
lines = [
    "input_paths:",
    "  - [" + ", ".join(f"'{path}'" for path in args.golden) + "]",
    "  - [" + ", ".join(f"'{path}'" for path in args.candidate) + "]",
    f"verilog_design1_top: {args.top}",
    f"verilog_design2_top: {args.top}",
    "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
    "mode: replace" if args.free_registers else "registers: paired",
    "golden_x: free",
    "coarse_cells: true",
    "fine_cells: both",
    "clock_gates: " + ("as_enables" if args.gates_as_enables else "as_cells"),
    "clock: [" + ", ".join(args.clock) + "]",
    "threads: " + args.threads,
    "budget_wall_s: 3600",
    f"report_json: {args.name}.json",
    f"log_file: {args.name}.detail.log",
]
if len(args.clock) > 1:
    lines.append("control_rule: off")
if args.constant:
    lines.append("constants: {" + ", ".join(item.replace("=", ": ") for item in args.constant) + "}")
print("\n".join(lines))
