import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "spare_power.py")
CASES = os.path.join(ROOT, "tests", "cases", "spare_power")


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, folder), "--def",
                           os.path.join(CASES, "layout.def")], capture_output=True, text=True)


def test_spares_and_their_own_buffer():
    result = run("good")
    assert result.returncode == 0, result.stdout
    assert "clock buffers that drive only spares: 1 (clkbuf_spare)" in result.stdout
    assert "spares' power: 6.0 uW" in result.stdout


def test_report_without_spares_fails():
    result = run("none")
    assert result.returncode == 1
    assert "no spare cell" in result.stdout
