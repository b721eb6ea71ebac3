import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "spare_inventory.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(case):
    result = subprocess.run([sys.executable, SCRIPT, "--design", "wbo_part", os.path.join(CASES, case)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_cluster_in_reach_passes():
    code, out = run("spares_cluster.def")
    assert code == 0, out
    assert "SPARES PASS" in out
    assert "spares by kind:" in out


def test_cell_out_of_reach_fails():
    code, out = run("spares_out_of_reach.def")
    assert code == 1
    assert "FAIL reach" in out


def test_layout_without_spares_fails():
    code, out = run("spares_none.def")
    assert code == 1
    assert "FAIL spares present" in out
