import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/def_splice_"


def run(*words):
    result = subprocess.run([sys.executable, "scripts/def_splice.py", *words], cwd=ROOT, capture_output=True,
                            text=True)
    print(result.stdout, result.stderr)
    return result


def splice(routed, out):
    return run("splice", "--patched", f"{CASES}patched.def", "--held", f"{CASES}held.def", "--routed", routed,
               "--changed", f"{CASES}changed.txt", "--out", str(out))


def test_splice_takes_the_changed_wiring_alone(tmp_path):
    out = tmp_path / "spliced.def"
    assert splice(f"{CASES}routed.def", out).returncode == 0
    patched = (ROOT / f"{CASES}patched.def").read_text().splitlines()
    spliced = out.read_text().splitlines()
    added = [line for line in spliced if line not in patched]
    removed = [line for line in patched if line not in spliced]
    assert removed == ["VIAS 1 ;", "    - a ( u1 Y ) ( u3 A ) + USE SIGNAL ;",
                       "    - c ( u3 Y ) ( u4 A ) ( u5 A ) + USE SIGNAL ;"]
    assert "VIAS 2 ;" in added
    assert any(line.startswith("    - VIA34_1_2_58_52 ") for line in added)
    assert sum(line.lstrip().startswith(("+ ROUTED", "NEW ")) for line in added) == 13
    # the session's own rule and its tapers stay behind
    assert "      NEW M2 ( 1269 297 ) ( 1485 * )" in spliced
    assert not any("eco_changed_spacing" in line or "TAPER" in line for line in spliced)

    # the result keeps every untouched net and cell of the start
    result = run("compare", "--start", f"{CASES}start.def", "--final", str(out), "--changed", f"{CASES}changed.txt")
    assert result.returncode == 0
    assert "changed c: +u5/A" in result.stdout
    assert "2 untouched nets unchanged (1 clock nets)" in result.stdout


def test_splice_fails_when_the_router_moved_an_untouched_net(tmp_path):
    result = splice(f"{CASES}routed_moved_bad.def", tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "SPECIALNETS b differs" in result.stderr
    assert not (tmp_path / "spliced.def").exists()


def test_splice_fails_when_a_changed_net_is_missing(tmp_path):
    result = splice(f"{CASES}routed_missing_bad.def", tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "changed net c is missing" in result.stderr


def test_splice_fails_on_an_unparsed_wiring_line(tmp_path):
    routed = tmp_path / "routed.def"
    text = (ROOT / f"{CASES}routed.def").read_text()
    routed.write_text(text.replace("      NEW M4 ( 1269 336 ) ( 1845 * )", "      + SOURCE TIMING"))
    result = splice(str(routed), tmp_path / "spliced.def")
    assert result.returncode == 1
    assert "c: unparsed wiring line: + SOURCE TIMING" in result.stderr


def test_compare_fails_on_a_moved_cell():
    result = run("compare", "--start", f"{CASES}start.def", "--final", f"{CASES}final_moved_bad.def",
                 "--changed", f"{CASES}changed.txt")
    assert result.returncode == 1
    assert "section COMPONENTS differs" in result.stderr
