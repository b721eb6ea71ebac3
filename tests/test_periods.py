"""The clk_link period is written once in each level's and mode's constraints (set link_period). The design
descriptions that the sign-off reads are JSON and cannot derive it, so this test holds them, and every constraint
file that writes the period, to the functional period of the specification's limits."""
import json
import pathlib
import re
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[1]
CONSTRAINTS = ["wbo_part.func", "wbo_top.func", "wbo_top.shift", "wbo_flat.func", "wbo_flat.shift"]


def limits_period_ps(level):
    with open(ROOT / f"signoff/{level}.limits.toml", "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    found = [c["period_ns"] for c in clocks if c["name"] == "clk_link" and "func" in c["modes"]]
    assert len(found) == 1
    return round(found[0] * 1000, 3)


def written_period_ps(text):
    found = re.findall(r"^set link_period (\S+)$", text, re.M)
    assert len(found) == 1, f"link_period written {len(found)} times"
    assert not re.search(r"-period 941|set_max_delay 941|-setup 28\.3", text)
    return float(found[0])


def disagreements(files):
    """Each (name, period in ps) that differs from the limits of both levels."""
    want = {limits_period_ps("wbo_part"), limits_period_ps("wbo_top")}
    assert len(want) == 1
    want = want.pop()
    return [(name, period) for name, period in files if period != want]


def project_files():
    files = [(f"constraints/{name}.sdc", written_period_ps((ROOT / f"constraints/{name}.sdc").read_text()))
             for name in CONSTRAINTS]
    for level in ("wbo_part", "wbo_top"):
        design = json.loads((ROOT / f"designs/{level}.json").read_text())
        clocks = [c for c in design["clocks"] if c["port"] == "clk_link"]
        files += [(f"designs/{level}.json period_ns", round(clocks[0]["period_ns"] * 1000, 3)),
                  (f"designs/{level}.json target_ns", round(clocks[0]["target_ns"] * 1000, 3))]
    return files


def test_periods_agree_with_the_limits():
    assert disagreements(project_files()) == []


def test_an_old_period_is_found():
    files = project_files()
    files[1] = (files[1][0], 941.0)
    assert disagreements(files) == [("constraints/wbo_top.func.sdc", 941.0)]
