import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SMALL = "tests/cases/scan_part_small.v"
SMALL_BAD = "tests/cases/scan_part_small_bad.v"
UNCHAINED = "tests/cases/scan_part_unchained.v"
BRANCHES = "tests/cases/scan_part_branches.v"
BRANCHES_SPLIT = "tests/cases/scan_part_branches_split.v"
BRANCHES_CLOCK_BAD = "tests/cases/scan_part_branches_clock_bad.v"


def trace(netlist):
    run = subprocess.run([sys.executable, "scripts/scan_chains.py", netlist], cwd=ROOT, capture_output=True,
                         text=True)
    assert run.returncode == 0, run.stderr
    return run.stdout.split("\n")[:-1]


def hops(netlist, folder, *options):
    table = folder / "hops.txt"
    run = subprocess.run([sys.executable, "scripts/scan_chains.py", netlist, "--hops", str(table), *options],
                         cwd=ROOT, capture_output=True, text=True)
    rows = [line.split() for line in table.read_text().splitlines()] if table.exists() else None
    return run, rows


def shift(netlist, name):
    run = subprocess.run(["make", "--no-print-directory", "scan-part", f"SCAN_PART_NETLIST={netlist}",
                          f"SCAN_DIR=build/sim/scan-cases/{name}"], cwd=ROOT, capture_output=True, text=True)
    print(run.stdout, run.stderr)
    errors = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and all(re.fullmatch(r"\d+", fields[i]) for i in (0, 1, 3, 4)):
            errors[int(fields[0])] = int(fields[4])
    return run.returncode, errors


def test_trace_counts_flops_and_inverters():
    assert trace(SMALL) == ["0 3 3", "1 4 5", "2 2 2", "3 5 5"]


def test_trace_cannot_see_scan_enable():
    assert trace(SMALL_BAD) == trace(SMALL)


# the small netlist with two more scan flops, the first with its scan input tied low and the second after it:
# both have their scan enable, but no chain passes through them
def test_trace_fails_on_unchained_flops():
    run = subprocess.run([sys.executable, "scripts/scan_chains.py", UNCHAINED], cwd=ROOT, capture_output=True,
                         text=True)
    assert run.returncode != 0
    assert run.stdout == ""
    assert "2 scan flops on no chain: stray.flop[0]$_DFF_P_, stray.flop[1]$_DFF_P_" in run.stderr


# chain 1 runs from gate_a to gate_b, which hangs from gate_a, and on to a free flop; chain 3 ends on pclk
def test_hops_by_branch_kind(tmp_path):
    run, rows = hops(BRANCHES, tmp_path, "--grouped")
    assert run.returncode == 0, run.stderr
    assert rows == [
        ["chain", "flops", "branches", "runs", "same", "free_to_gated", "gated_to_free", "gate_to_gate",
         "across_roots"],
        ["0", "4", "2", "2", "2", "1", "0", "0", "0"],
        ["1", "4", "3", "3", "1", "0", "1", "1", "0"],
        ["2", "2", "1", "1", "1", "0", "0", "0", "0"],
        ["3", "3", "2", "2", "1", "0", "0", "0", "1"],
        ["total", "13", "8", "8", "5", "1", "1", "1", "1"],
    ]
    assert run.stdout.split("\n")[:-1] == ["0 4 4", "1 4 4", "2 2 2", "3 3 3"]


# chain 0 alternates between the free branch and gate_a
def test_grouped_fails_on_split_branch(tmp_path):
    run, rows = hops(BRANCHES_SPLIT, tmp_path)
    assert run.returncode == 0, run.stderr
    assert rows[1] == ["0", "4", "2", "4", "0", "2", "1", "0", "0"]
    run, rows = hops(BRANCHES_SPLIT, tmp_path, "--grouped")
    assert run.returncode != 0
    assert run.stdout == ""
    assert "scan_in[0]: 2 clock branches split: free clk_link in 2 runs, gate_a in 2 runs" in run.stderr
    assert "scan_in[1]" not in run.stderr


# one flop of chain 2 is clocked from an AND gate, which is neither an input nor a clock gate
def test_hops_fail_on_untraced_clock(tmp_path):
    assert trace(BRANCHES_CLOCK_BAD) == ["0 4 4", "1 4 4", "2 2 2", "3 3 3"]
    run, rows = hops(BRANCHES_CLOCK_BAD, tmp_path)
    assert run.returncode != 0
    assert rows is None
    assert "the clock of chain2.logic[1]$_DFF_P_ comes from no input or clock gate (clock_c)" in run.stderr


def test_shift_passes():
    returncode, errors = shift(SMALL, "small")
    assert returncode == 0
    assert errors == {0: 0, 1: 0, 2: 0, 3: 0}


# a clock gate and a flop whose test enable is tied low: tracing passes, so only the shift shows them
def test_shift_fails_on_tied_enables():
    returncode, errors = shift(SMALL_BAD, "small_bad")
    assert returncode != 0
    assert errors[0] == 0 and errors[1] == 0
    assert errors[2] > 0 and errors[3] > 0
