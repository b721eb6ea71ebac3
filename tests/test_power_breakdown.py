import io
import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PART_CLOCKS = ["--clock", "clk_link=clk_link", "--clock", "clk_trk=u_clocks.u_trk_gate.u_icg/GCLK"]
TOP_CLOCKS = ["--clock", "clk_link=clk_link", "--clock", "pclk=pclk"]
LAYOUT = {"report": "report.json", "instances": "power/instances.tsv", "clocks": "power/clocks.log",
          "final": "layout/final.v", "macro0": "power/macro0.lib"}


def run_folder(tmp_path, level, **swapped):
    """A sign-off run folder of the level's cases, with some of them swapped for others or, given None, left out."""
    folder = tmp_path / level
    for key, target in LAYOUT.items():
        case = swapped.get(key, f"power_{level}_{key}")
        source = CASES / f"{case}{pathlib.Path(target).suffix}" if case else None
        if source is not None and source.exists():
            (folder / target).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, folder / target)
    return folder


def breakdown(folder, *options):
    return subprocess.run([sys.executable, "scripts/power_breakdown.py", str(folder), *options], cwd=ROOT,
                          capture_output=True, text=True)


def passing(tmp_path, folder, *options):
    out = tmp_path / "breakdown.json"
    run = breakdown(folder, *options, "--out", str(out))
    assert run.returncode == 0, run.stderr
    return json.loads(out.read_text()), run.stdout


def same(found, expected):
    assert found.keys() == expected.keys()
    for key, values in expected.items():
        assert found[key] == pytest.approx(values), key


def rows(result, table, key):
    return {row[key]: row for row in result[table]}


def test_partition_breakdown(tmp_path):
    result, text = passing(tmp_path, run_folder(tmp_path, "part"), *PART_CLOCKS)
    groups = {row["group"]: row["mw"] for row in result["by_group"]}
    assert groups == pytest.approx({"clock": 0.145, "sequential": 0.3, "combinational": 0.0571, "macro": 0.0,
                                    "internal": 0.37, "switching": 0.1181, "leakage": 0.014, "total": 0.5021})
    assert result["macros"] == []

    modules = {name: (row["cells"], row["mw"]) for name, row in rows(result, "by_module", "module").items()}
    same(modules, {
        "u_table": (6, 0.261), "u_clocks": (2, 0.07), "clock tree buffers (clkbuf)": (5, 0.13),
        "port buffers (input, output)": (4, 0.018), "other cells": (4, 0.0151),
        "repair buffers (rebuffer, split, load_slew, max_length)": (1, 0.007), "hold buffers (hold)": (1, 0.001),
        "fillers and taps": (2, 0.0)})
    assert [row["module"] for row in result["by_module"]][:3] == ["u_table", "clock tree buffers (clkbuf)", "u_clocks"]

    # the escaped row of instances.tsv joins its group, and the generate index goes
    registers = {name: (row["flops"], row["mw"], row["uw_per_flop"])
                 for name, row in rows(result, "by_register", "register").items()}
    same(registers, {"u_table.entry_addr": (2, 0.15, 75.0), "u_table.g_header.addr_q": (2, 0.09, 45.0),
                     "u_clocks.phase": (1, 0.06, 60.0)})

    domains = rows(result, "by_domain", "domain")
    assert list(domains) == ["clk_link", "clk_trk", "mixed", "unclocked"]
    assert [domains["clk_link"][key] for key in ("clock_mw", "sequential_mw", "combinational_mw", "registers")] == \
        pytest.approx([0.1, 0.21, 0.016, 3])
    assert [domains["clk_trk"][key] for key in ("clock_mw", "sequential_mw", "combinational_mw", "registers")] == \
        pytest.approx([0.045, 0.09, 0.021, 2])
    assert domains["mixed"]["mw"] == pytest.approx(0.009)
    assert domains["unclocked"]["mw"] == pytest.approx(0.0111)

    link, trk = result["clock_trees"]
    assert [(row["level"], row["cells"]) for row in link["rows"]] == \
        [("trunk", 1), ("branches", 0), ("leaves", 2), ("clock gates", 1)]
    assert link["rows"][0]["names"] == ["clkbuf_0_clk_link"]
    assert link["rows"][3]["names"] == ["u_clocks.u_trk_gate.u_icg"]
    assert link["sinks"] == {"registers": 3, "clock gates": 1}
    assert [row["mw"] for row in trk["rows"]] == pytest.approx([0.015, 0.0, 0.03, 0.0])
    assert trk["sinks"] == {"registers": 2, "output ports": 1}

    assert all(abs(check["deviation"]) < 1e-9 for check in result["checks"])
    assert "u_table.g_header.addr_q" in text and "clk_trk" in text


def test_top_breakdown(tmp_path):
    result, _ = passing(tmp_path, run_folder(tmp_path, "top"), *TOP_CLOCKS, "--macro-mw", "fakeram7_64x256=3.0")
    macros = {row["cell"]: (row["count"], row["liberty_mw"], row["added_each_mw"], row["mw"])
              for row in result["macros"]}
    same(macros, {"fakeram7_64x256": (1, 0.9, 3.0, 3.9), "mini_part": (2, 0.0, 0.5021, 1.0042)})
    assert rows(result, "by_group", "group")["added to macros"]["mw"] == pytest.approx(4.0042)

    modules = {name: row["mw"] for name, row in rows(result, "by_module", "module").items()}
    assert modules["u_ram0"] == pytest.approx(3.9)
    assert modules["u_part1"] == pytest.approx(0.5021)
    assert modules["other clock cells"] == pytest.approx(0.01)
    assert list(rows(result, "by_register", "register")) == ["u_snoop.queue_q", "u_apb.prdata_q"]

    domains = rows(result, "by_domain", "domain")
    assert {name: row["mw"] for name, row in domains.items()} == pytest.approx(
        {"clk_link": 0.25, "pclk": 0.008, "mixed": 0.009, "unclocked": 0.013, "fakeram7_64x256 x1": 3.9,
         "mini_part x2": 1.0042})
    assert domains["mini_part x2"]["clocked_by"] == ["clk_link"]

    link, pclk = result["clock_trees"]
    assert [(row["level"], row["cells"]) for row in link["rows"]] == \
        [("trunk", 1), ("branches", 3), ("leaves", 2), ("clock gates", 0)]
    assert link["depth"] == 4
    assert link["sinks"] == {"registers": 2, "macro clock pins": 3}
    assert [(row["level"], row["cells"]) for row in pclk["rows"]] == \
        [("trunk", 0), ("branches", 0), ("leaves", 1), ("clock gates", 0)]


def test_tables_in_restructured_text(tmp_path):
    rst = tmp_path / "breakdown.rst"
    run = breakdown(run_folder(tmp_path, "top"), *TOP_CLOCKS, "--macro-mw", "fakeram7_64x256=3.0", "--rst", str(rst))
    assert run.returncode == 0, run.stderr
    text = rst.read_text()
    assert "``u_snoop.queue_q``" in text
    core = pytest.importorskip("docutils.core")
    warnings = io.StringIO()
    core.publish_doctree(text, settings_overrides={"report_level": 2, "warning_stream": warnings})
    assert warnings.getvalue() == ""


def test_duty_lines(tmp_path):
    duty = CASES / "power_duty.log"
    result, text = passing(tmp_path, run_folder(tmp_path, "part"), *PART_CLOCKS, "--duty", str(duty))
    assert [(row["group"], row["duty"]) for row in result["duty"]] == [
        ("header[0]", 0.03), ("header[1]", 0.02), ("pair_row[0]", 0.05), ("fwd_uqid_any", 0.0025), ("slot[0]", None)]
    assert re.search(r"\n\S+u_send\.u_duty +fwd_uqid_any +10 +4000 +0\.0025\n", text)


def failing(folder, *options):
    run = breakdown(folder, *options)
    print(run.stderr)
    assert run.returncode != 0
    assert run.stdout == ""
    assert run.stderr.startswith("power_breakdown: ")
    return run.stderr


# one register at ten times its power: the sequential figure is off by far more than 0.5 %
def test_fails_when_instances_miss_the_figures(tmp_path):
    message = failing(run_folder(tmp_path, "part", instances="power_part_bad_instances"), *PART_CLOCKS)
    assert "sequential power" in message and "% off" in message


def test_fails_on_a_malformed_line(tmp_path):
    message = failing(run_folder(tmp_path, "part", clocks="power_part_bad_clocks"), *PART_CLOCKS)
    assert "clocks.log:5: cannot read 'GROUP sequential'" in message


def test_fails_on_a_missing_netlist(tmp_path):
    message = failing(run_folder(tmp_path, "part", final=None), *PART_CLOCKS)
    assert "final.v" in message


def test_fails_on_an_unknown_root(tmp_path):
    message = failing(run_folder(tmp_path, "part"), "--clock", "clk_trk=u_clocks.u_slc_gate.u_icg/GCLK")
    assert "no instance u_clocks.u_slc_gate.u_icg" in message


def test_fails_without_the_macro_power_of_the_limits(tmp_path):
    message = failing(run_folder(tmp_path, "top"), *TOP_CLOCKS)
    assert "macro power" in message


def test_fails_on_a_bad_duty_line(tmp_path):
    message = failing(run_folder(tmp_path, "part"), *PART_CLOCKS, "--duty", str(CASES / "power_duty_bad.log"))
    assert "power_duty_bad.log:2" in message
