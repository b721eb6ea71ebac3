import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/targets_"
CHECKS = ["partition utilization", "partition abstract", "top channels", "top outline", "partition slvt share",
          "top slvt share", "partition ir drop", "top ir drop", "ir drop sum", "partition signal layers",
          "top signal layers", "top over partitions", "streaming rates"]


def run_check(part="good", top="good", netlist="good", part_report="part_good", top_report="top_good", stream="good"):
    command = [sys.executable, "scripts/check_targets.py", "--part-lef", f"{CASES}blocks.lef",
               "--part-def", f"{CASES}part_{part}.def", "--top-def", f"{CASES}top_{top}.def",
               "--part-netlist", f"{CASES}part_{netlist}.v", "--part-report", f"{CASES}{part_report}.json",
               "--top-report", f"{CASES}{top_report}.json", "--stream-log", f"{CASES}stream_{stream}.log",
               "--limits", "signoff/wbo_top.limits.toml"]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def test_good_layout_passes():
    run = run_check()
    assert run.returncode == 0
    for check in CHECKS:
        assert f"PASS {check}:" in run.stdout
    assert "floorplan 62.50%" in run.stdout
    assert "and 0 spare cells" in run.stdout
    assert "between partitions 10.000, 10.000, 10.000 um, partition row to SRAM band 10.000 um" in run.stdout
    assert "2 of 10 standard cells" in run.stdout
    assert "2 landings on partition pins aside" in run.stdout


# two spare inverters placed after the floorplan add 1.5 points to the good layout's 62.50%
def test_spares_count_at_the_floorplan():
    run = run_check(part="spares", part_report="part_level")
    assert "FAIL partition utilization: floorplan 64.00%" in run.stdout
    assert "and 2 spare cells, 0.1 um2" in run.stdout


def test_bad_layout_fails_every_check():
    run = run_check("bad", "bad", "bad", "part_bad", "top_bad", "low")
    assert run.returncode == 1
    for check in CHECKS:
        assert f"FAIL {check}:" in run.stdout
    assert "floorplan 75.00%" in run.stdout
    assert "widest 11.000 um" in run.stdout
    assert "width over height 3.409" in run.stdout
    assert "M4 1 (net across" in run.stdout


def test_report_of_another_layout_fails():
    run = run_check(part_report="part_stale")
    assert run.returncode == 1
    assert "FAIL partition ir drop: 0.500%" in run.stdout
    assert "was made from another targets_part_good.def" in run.stdout
    assert "FAIL partition signal layers:" in run.stdout


# a report of a configured level is matched by the DEF of the level's sign-off configuration, wherever the layout is
def test_report_of_the_level_passes():
    run = run_check(part_report="part_level")
    assert run.returncode == 0
    assert "PASS partition ir drop: 0.500%, limit 1.5%\n" in run.stdout
    assert "PASS partition signal layers:" in run.stdout


# the report lists the good top as another input, a frozen start, but its own DEF is another layout
def test_report_with_the_layout_on_another_input_fails():
    run = run_check(top_report="top_other")
    assert run.returncode == 1
    assert ("FAIL top ir drop: 0.600%, limit 1.5%, but tests/cases/targets_top_other.json was made from another "
            "targets_top_good.def: its input build/wbo_top/final/wbo_top.def has another hash") in run.stdout
    assert "FAIL top signal layers:" in run.stdout
    assert "PASS partition ir drop:" in run.stdout


def test_report_without_the_layout_entry_fails():
    run = run_check(part_report="part_no_def")
    assert run.returncode == 1
    assert ("FAIL partition ir drop: 0.500%, limit 1.5%, but tests/cases/targets_part_no_def.json was made from "
            "another targets_part_good.def: it has no input build/wbo_part/final/wbo_part.def") in run.stdout
    assert "FAIL partition signal layers:" in run.stdout


def test_missing_figure_fails():
    run = run_check(top_report="top_no_drop")
    assert run.returncode == 1
    assert "FAIL ir drop: cannot run" in run.stdout
    assert "no figure ir_drop_pct" in run.stdout


def test_missing_file_fails():
    run = run_check(netlist="missing", part_report="part_missing")
    assert run.returncode == 1
    assert "FAIL partition utilization: cannot run" in run.stdout
    assert "FAIL ir drop: cannot run" in run.stdout


def test_unreadable_route_fails():
    run = run_check(top="unreadable")
    assert run.returncode == 1
    assert "FAIL inputs: cannot read" in run.stdout


def test_streaming_rates_below_the_limits_fail():
    """A slice that loses one line in six streams at 16.9 GB/s, which the bench's own marks pass."""
    run = run_check(stream="low")
    assert run.returncode == 1
    assert "FAIL streaming rates: slice 2 16.93, slice 5 20.00, link 36.93 GB/s" in run.stdout


def test_streaming_rates_at_another_period_fail():
    run = run_check(stream="old_period")
    assert run.returncode == 1
    assert "FAIL streaming rates:" in run.stdout and "at clk_link 0.941 ns" in run.stdout


def test_failed_streaming_run_fails():
    run = run_check(stream="failed")
    assert run.returncode == 1
    assert "FAIL streaming rates:" in run.stdout and "did not pass" in run.stdout


def test_missing_streaming_line_fails():
    run = run_check(stream="missing")
    assert run.returncode == 1
    assert "FAIL streaming rates: cannot run" in run.stdout
