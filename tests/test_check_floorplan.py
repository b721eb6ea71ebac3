import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def test_bad_floorplan_fails():
    run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "tests/cases/check_floorplan_bad.def"],
                         cwd=ROOT, capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 1
    for item in ("utilization", "pin sides", "clk_link place", "layers", "scan chains"):
        assert f"FAIL {item}:" in run.stdout


def test_period_other_than_the_limits_fails(tmp_path):
    """Constraints that still hold the period of release 1.2 (941 ps) fail the period item against the limits."""
    sdc = tmp_path / "old_period.sdc"
    text = (ROOT / "constraints/wbo_part.func.sdc").read_text()
    assert "\nset link_period " in text
    sdc.write_text(re.sub(r"\nset link_period \S+\n", "\nset link_period 941\n", text, count=1))
    run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "tests/cases/check_floorplan_bad.def",
                          "--sdc", str(sdc)], cwd=ROOT, capture_output=True, text=True)
    print(run.stdout)
    assert "FAIL clk_link period: 941.0 ps" in run.stdout
    run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "tests/cases/check_floorplan_bad.def"],
                         cwd=ROOT, capture_output=True, text=True)
    assert "PASS clk_link period:" in run.stdout
