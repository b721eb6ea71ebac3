#!/usr/bin/env python3
"""Writes the divider phase report from the logs of the divider phase runs."""

import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

POWERUP_READY_LOW = 12
RESET_READY_LOW = 9
READY_HIGH = 20

INPUTS = ("rtl/", "tb/phase_tb.sv", "tb/macros/", "tools/sim.mk", "scripts/phase_report.py")
LEVEL_NAMES = {"rtl": "RTL", "gates": "routed netlists"}
RESET_FIELDS = ("kind", "low", "phase", "lines", "requests", "ready_low", "ready_high")
SUMMARY_KEYS = ("level", "start", "seed", "initial", "offset", "resets", "cycles", "compared", "checks",
                "mismatches", "errors", "verdict")


def parse_summary(line):
    fields = {}
    for word in line.split()[2:]:
        key, sep, value = word.partition("=")
        if not sep:
            raise ValueError(f"word without '=': {word}")
        fields[key] = value
    missing = [key for key in SUMMARY_KEYS if key not in fields]
    if missing:
        raise ValueError("missing " + ", ".join(missing))
    for key in ("seed", "offset", "cycles", "compared", "checks", "mismatches", "errors"):
        fields[key] = int(fields[key])
    resets = []
    for item in fields["resets"].split(","):
        parts = item.split("/")
        if len(parts) != len(RESET_FIELDS):
            raise ValueError(f"reset entry {item}")
        reset = dict(zip(RESET_FIELDS, parts))
        for key in RESET_FIELDS[1:]:
            reset[key] = int(reset[key])
        resets.append(reset)
    fields["resets"] = resets
    return fields


def schedule_problems(summary):
    resets = summary["resets"]
    kinds = [reset["kind"] for reset in resets]
    problems = []
    if kinds[:1] != ["powerup"]:
        problems.append("no power-up reset first")
    idle = [reset for reset in resets if reset["kind"] == "idle"]
    if sorted(reset["phase"] for reset in idle) != [0, 1, 2, 3]:
        problems.append("idle link resets not released once in each phase")
    traffic = [reset for reset in resets if reset["kind"] == "traffic"]
    if not traffic or min(reset["requests"] for reset in traffic) <= 0:
        problems.append("no reset with requests in flight")
    for reset in resets:
        bound = POWERUP_READY_LOW if reset["kind"] == "powerup" else RESET_READY_LOW
        if reset["ready_low"] < 0 or reset["ready_low"] > bound:
            problems.append(f"{reset['kind']} reset: slice ready low from cycle {reset['ready_low']}")
        if reset["ready_high"] < 0 or reset["ready_high"] > READY_HIGH:
            problems.append(f"{reset['kind']} reset: slice ready high in cycle {reset['ready_high']}")
    if summary["compared"] <= 0:
        problems.append("no cycle compared")
    return problems


def read_run(level, folder, run):
    """One row of the report: the parsed summary (or None) and the reasons the run fails."""
    log = Path(folder) / f"{run}.log"
    if not log.is_file():
        return None, ["no log"]
    lines = log.read_text(errors="replace").splitlines()
    problems = []
    codes = [line.split()[2] for line in lines if re.fullmatch(r"EXIT CODE -?\d+", line)]
    if not codes:
        problems.append("did not finish")
    elif codes[-1] != "0":
        problems.append(f"simulator exit code {codes[-1]}")
    summaries = [line for line in lines if line.startswith("PHASE SUMMARY ")]
    if len(summaries) != 1:
        problems.append("no summary line" if not summaries else f"{len(summaries)} summary lines")
        return None, problems
    try:
        summary = parse_summary(summaries[0])
    except ValueError as error:
        problems.append(f"unreadable summary line ({error})")
        return None, problems
    if summary["level"] != level:
        problems.append(f"log of level {summary['level']}")
    if summary["mismatches"]:
        problems.append(f"{summary['mismatches']} mismatches")
    if summary["errors"]:
        problems.append(f"{summary['errors']} bench errors")
    if summary["verdict"] != "pass":
        problems.append(f"verdict {summary['verdict']}")
    problems += schedule_problems(summary)
    return summary, problems


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True).stdout


def source_state(output):
    commit = git("rev-parse", "--short", "HEAD").strip()
    own = output.resolve().relative_to(ROOT).as_posix() if output.resolve().is_relative_to(ROOT) else None
    changed = []
    for line in git("status", "--porcelain").splitlines():
        path = line[3:].split(" -> ")[-1]
        # the generated reports are outputs of the runs, not inputs
        if path != own and not fnmatch.fnmatch(path, "doc/path_groups*.rst") \
                and not fnmatch.fnmatch(path, "doc/phase_report*.rst"):
            changed.append(path)
    return commit, changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def list_table(header, rows, widths):
    text = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else ".."))
    return text + [""]


def start_text(summary):
    if summary["start"].startswith("deposit:"):
        text = f"four-state, reference {summary['start'].split(':')[1]} deposited"
    else:
        text = "two-state, random"
    if summary["offset"]:
        text += f", expected phase offset {summary['offset']}"
    return text


def reset_text(reset):
    return f"{reset['low']} cycles, phase {reset['phase']}"


def write_report(output, target, title, rtl, feeds, levels, netlists, results, commit, changed):
    text = []

    def heading(title, mark):
        text.extend([title, mark * len(title), ""])

    def para(*sentences):
        text.extend([" ".join(sentences), ""])

    heading(title, "=")
    para("Each partition divides clk_link into clk_trk and clk_slc with its own 2-bit counter and two clock gates.",
         "The counter aligns to the top's ``phase_mark`` only while the partition's ``rst_n`` is low, and then runs",
         "in step with the top's free-running ``phase_ref``. This report lists the simulations of the divider phase",
         "testbench (``tb/phase_tb.sv``) that compare all eight partitions with ``phase_ref`` through power-up and",
         "link resets, at RTL and on the routed netlists.")
    para("The report is generated by ``scripts/phase_report.py`` from the run logs and is not edited by hand.")

    heading("Source", "-")
    inputs = [path for path in changed if path.startswith(feeds)]
    if not changed:
        tree = "clean"
    else:
        tree = f"dirty, {len(changed)} changed or untracked paths"
        if inputs:
            tree += ", of which these feed the runs or this report: " + ", ".join(f"``{path}``" for path in inputs)
        else:
            tree += ", none of them among the RTL, the bench, the simulation targets and this generator"
    rows = [["commit", f"``{commit}``"], ["working tree", tree], ["make target", f"``{target}``"]]
    if rtl:
        rows.append(["RTL", f"``{rtl}``"])
    for name, path in netlists:
        file = Path(path)
        value = f"``{path}``, SHA-256 ``{sha256(file)}``" if file.is_file() else f"``{path}``, missing"
        rows.append([f"{name} netlist", value])
    text += list_table(["item", "value"], rows, [20, 80])

    heading("Simulations", "-")
    para("The RTL runs use the testbench models of the clock gate and the SRAM. The gate-level runs use the routed",
         "partition and top netlists with the kit's cell models (the RVT models, with copies renamed for the LVT and",
         "SLVT cells) and the testbench model of the SRAM. They run without timing, with zero delays and the",
         "cells' timing checks off, so clock-tree and cell delays are not simulated.")
    para("A four-state run starts every register unknown and gives the phase reference one of its four values before",
         "the first edge. At gate level the flops' QN outputs are forced through the first edge, because a cell's",
         "state cannot be deposited, and the flops then load the next value from their own logic as the RTL",
         "register does. A two-state run starts every register and net of ``wbo_top`` at a random value drawn from",
         "the run's seed, the reference and the eight dividers included.")
    para("Every run applies the same sequence of resets. The power-up reset holds ``link_rst_n`` low from the first",
         "edge for at least 40 cycles. Four link resets follow with the slices idle, at least 32, 33, 47 and 64 cycles",
         "long, one released in a cycle of each phase. The last reset is asserted during slice traffic while",
         "requests sent on ``d2h_req`` still wait for their data and further lines wait in the partitions, and",
         "traffic goes on after its release. ``link_rst_n`` changes between 0.05 and 0.9 ns after an edge, and the",
         "bench waits after the minimum length for the edge that begins a cycle of the chosen phase.")

    heading("Comparisons", "-")
    para("Cycles are counted as in the Jacana-WBO interface, section Resets, with edge 1 the first clk_link edge",
         "of the power-up reset. Values are sampled 0.2 ns after every clk_link edge. From cycle 8 every clk_link",
         "cycle is compared for all eight partitions, through every later reset, to the end of the run.")
    rows = [
        ["``phase_ref``", "1", "known, and one more than in the cycle before"],
        ["``phase_mark``", "2", "high exactly in the cycles with phase 3"],
        ["divider ``phase``", "8", "equals ``phase_ref``"],
        ["clock gate enables", "8", "clk_trk gate enable high in phases 1 and 3, clk_slc gate enable in phase 3"],
        ["gated clocks", "9", "after the rising edge clk_trk is high in phases 0 and 2 and clk_slc in phase 0, "
         "after the falling edge both are low, and each rises exactly once in a cycle where it is high and never "
         "in another"],
        ["``clk_slcN``", "9", "equals the partition's gated clk_slc after both edges"],
        ["``slcN_ready``", "9", "changes only at the edge that begins a cycle with phase 0"],
        ["``slcN_ready`` in a reset", f"{POWERUP_READY_LOW} or {RESET_READY_LOW}",
         f"low from cycle {POWERUP_READY_LOW} of the power-up reset and cycle {RESET_READY_LOW} of a later one, "
         "through cycle 4 after release"],
        ["``slcN_ready`` after release", "release", f"high by cycle {READY_HIGH} after release"],
    ]
    text += list_table(["signal", "from cycle", "rule"], rows, [22, 14, 64])
    para("A run fails on any mismatch, on a bench error (a start state that is not as requested, no requests in",
         "flight for the mid-traffic reset, a cycle left out, the watchdog), on a simulator exit code other than 0,",
         "and when its log has no summary line. Checks count the single comparisons, and a mismatch is a failed",
         "comparison.")

    for level, _folder, runs in levels:
        heading(f"Runs on the {LEVEL_NAMES.get(level, level)}", "-")
        rows = []
        for run in runs:
            summary, problems = results[(level, run)]
            verdict = "pass" if not problems else "FAIL: " + ", ".join(problems)
            if summary is None:
                rows.append([f"``{run}``", "", "", "", "", "", "", verdict])
                continue
            rows.append([f"``{run}``", start_text(summary), f"``{summary['initial']}``", summary["cycles"],
                         summary["compared"], summary["checks"], summary["mismatches"], verdict])
        text += list_table(["run", "start", "start state", "cycles", "compared", "checks", "mismatches", "verdict"],
                           rows, [13, 19, 11, 8, 9, 9, 10, 21])
        para("The start state gives ``phase_ref`` before the first edge and then the eight partitions' dividers",
             "(``x`` where unknown).")

        rows = []
        for run in runs:
            summary, _problems = results[(level, run)]
            if summary is None:
                rows.append([f"``{run}``", "no summary", "", "", "", ""])
                continue
            resets = summary["resets"]
            powerup = [reset for reset in resets if reset["kind"] == "powerup"]
            idle = [reset for reset in resets if reset["kind"] == "idle"]
            traffic = [reset for reset in resets if reset["kind"] == "traffic"]
            later = [reset for reset in resets if reset["kind"] != "powerup"]
            rows.append([
                f"``{run}``",
                "; ".join(reset_text(reset) for reset in powerup),
                "; ".join(reset_text(reset) for reset in idle),
                "; ".join(f"{reset_text(reset)}, {reset['requests']} requests and {reset['lines']} lines"
                          for reset in traffic),
                " / ".join([str(max(reset["ready_low"] for reset in powerup)) if powerup else "",
                            str(max(reset["ready_low"] for reset in later)) if later else ""]),
                str(max(reset["ready_high"] for reset in resets)),
            ])
        text += list_table(["run", "power-up", "idle link resets", "mid-traffic reset", "ready low from",
                            "ready high in"], rows, [12, 14, 28, 22, 12, 12])
        para("Each reset is given by its length in cycles of ``link_rst_n`` low and the phase of the cycle in which",
             "it is released. The mid-traffic reset also gives the requests sent and the lines taken from the slices",
             "whose data had not been sent when it was asserted. Ready low from is the latest cycle over the eight",
             f"partitions from which ``slcN_ready`` stayed low, for the power-up reset (bound {POWERUP_READY_LOW}) and",
             f"for the later resets (bound {RESET_READY_LOW}). Ready high in is the latest cycle after a release in",
             f"which it was first high (bound {READY_HIGH}).")

    heading("Outcome", "-")
    failed = [(level, run) for (level, run), (_summary, problems) in results.items() if problems]
    missing = [name for name, path in netlists if not Path(path).is_file()]
    total_checks = sum(summary["checks"] for summary, _problems in results.values() if summary)
    total_cycles = sum(summary["compared"] for summary, _problems in results.values() if summary)
    if not failed:
        para(f"All {len(results)} runs pass, with no mismatch in {total_checks:,} checks",
             f"over {total_cycles:,} compared cycles.")
    else:
        by_level = {}
        for level, run in failed:
            by_level.setdefault(level, []).append(f"``{run}``")
        para(f"{len(failed)} of {len(results)} runs fail.",
             " ".join(f"On the {LEVEL_NAMES.get(level, level)}: {', '.join(runs)}."
                      for level, runs in by_level.items()))
    if missing:
        para("The " + " and ".join(missing) + " netlist is missing." if len(missing) == 1
             else "The " + " and ".join(missing) + " netlists are missing.")
    para("Not simulated: cell and wire delays, a synchronizer that resolves one cycle late, and the link reset",
         "that follows a scan shift.")

    output.write_text("\n".join(text).rstrip() + "\n")
    return not failed and not missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--target", required=True, help="make target that ran the simulations")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "FOLDER", "RUNS"),
                        help="level (rtl or gates), its log folder and its runs, separated by spaces")
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))
    parser.add_argument("--title", default="Divider phase report")
    parser.add_argument("--rtl", help="folder of the RTL runs' sources, when not rtl/")
    parser.add_argument("--input", action="append", default=[], metavar="PREFIX",
                        help="a further path that feeds the runs, for the working tree row")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    levels = [(level, folder, runs.split()) for level, folder, runs in args.level]
    results = {}
    for level, folder, runs in levels:
        if not runs:
            sys.exit(f"phase_report: no runs given for {level}")
        for run in runs:
            results[(level, run)] = read_run(level, folder, run)

    commit, changed = source_state(args.output)
    passed = write_report(args.output, args.target, args.title, args.rtl, INPUTS + tuple(args.input), levels,
                          args.netlist, results, commit, changed)
    for (level, run), (_summary, problems) in results.items():
        print(f"{level:6} {run:16} {'pass' if not problems else 'FAIL: ' + ', '.join(problems)}")
    print(f"wrote {args.output}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
