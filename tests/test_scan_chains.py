import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SMALL = "tests/cases/scan_part_small.v"
SMALL_BAD = "tests/cases/scan_part_small_bad.v"
UNCHAINED = "tests/cases/scan_part_unchained.v"


def trace(netlist):
    run = subprocess.run([sys.executable, "scripts/scan_chains.py", netlist], cwd=ROOT, capture_output=True,
                         text=True)
    assert run.returncode == 0, run.stderr
    return run.stdout.split("\n")[:-1]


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
