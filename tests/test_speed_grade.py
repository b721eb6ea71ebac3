import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/speed_grade"


def run(folder):
    return subprocess.run([sys.executable, "scripts/speed_grade.py", "--runs", f"{CASES}/{folder}",
                           "--inputs", f"{CASES}/inputs.json", "--window-ps", "40",
                           "--sessions", "wbo_part_func_slow"], cwd=ROOT, capture_output=True, text=True)


def test_classes_depth_span_and_window():
    result = run("good")
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    line = [l for l in result.stdout.splitlines() if l.startswith("wbo_part_func_slow  clk_link>clk_link")][0]
    assert "part/a" in line and "part/b" in line and "-5.0" in line and "1 (1)" in line and " 20 " in line
    assert "OUTSIDE" in result.stdout


def test_unparsed_line_fails():
    result = run("bad")
    assert result.returncode != 0
    assert "unparsed line" in result.stdout + result.stderr
