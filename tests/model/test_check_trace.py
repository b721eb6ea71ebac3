import glob
import io
import os
import subprocess
import sys

import pytest

import check_trace

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.trace")))
GOOD = [c for c in CASES if not c.endswith("_bad.trace")]
BAD = [c for c in CASES if c.endswith("_bad.trace")]

HEAD = ["TRACE 0 reset_link 1", "TRACE 64 reset_link 0"]


def run(lines, *options):
    text = "\n".join(HEAD + lines) + "\n"
    stdin = sys.stdin
    stdout = sys.stdout
    sys.stdin = io.StringIO(text)
    sys.stdout = io.StringIO()
    try:
        status = check_trace.main(list(options))
        out = sys.stdout.getvalue()
    finally:
        sys.stdin = stdin
        sys.stdout = stdout
    return status, out.strip().splitlines()[-1]


def test_cases_present():
    assert GOOD and BAD


@pytest.mark.parametrize("case", GOOD, ids=os.path.basename)
def test_good_trace_passes(case):
    status = check_trace.main([case])
    assert status == 0


@pytest.mark.parametrize("case", BAD, ids=os.path.basename)
def test_bad_trace_is_rejected(case):
    status = check_trace.main([case])
    assert status == 1


def test_command_line_summary():
    case = os.path.join(ROOT, "tests", "cases", "flag_before_go_bad.trace")
    script = os.path.join(ROOT, "model", "check_trace.py")
    with open(case) as stream:
        result = subprocess.run([sys.executable, script], stdin=stream,
                                capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.strip().splitlines()[-1] == "1 passed, 1 failed"
    assert "flag write 40c0 requested before the older data write" in result.stderr


def test_double_forward_rejected():
    status, summary = run([
        "TRACE 96 slc port=0 kind=0 addr=1000 poison=0 tag=00000001",
        "TRACE 97 h2d_req opcode=1 uqid=11 addr=1000",
        "TRACE 99 h2d_req opcode=1 uqid=12 addr=1000",
        "TRACE 106 d2h_rsp opcode=0f uqid=11",
        "TRACE 108 d2h_rsp opcode=0f uqid=12",
        "TRACE 160 end",
    ])
    assert status == 1
    assert summary == "1 passed, 1 failed"


def test_youngest_eviction_forwards():
    status, _ = run([
        "TRACE 96 slc port=0 kind=0 addr=1000 poison=0 tag=00000001",
        "TRACE 100 slc port=0 kind=0 addr=1000 poison=0 tag=00000002",
        "TRACE 112 h2d_req opcode=1 uqid=11 addr=1000",
        "TRACE 122 d2h_rsp opcode=0f uqid=11",
        "TRACE 126 d2h_data uqid=11 bogus=0 poison=0 tag=00000001",
        "TRACE 160 end",
    ])
    assert status == 1

    status, summary = run([
        "TRACE 96 slc port=0 kind=0 addr=1000 poison=0 tag=00000001",
        "TRACE 100 slc port=0 kind=0 addr=1000 poison=0 tag=00000002",
        "TRACE 112 h2d_req opcode=1 uqid=11 addr=1000",
        "TRACE 122 d2h_rsp opcode=0f uqid=11",
        "TRACE 126 d2h_data uqid=11 bogus=0 poison=0 tag=00000002",
        "TRACE 160 end",
    ])
    assert status == 0
    assert summary == "2 passed, 0 failed"


def test_snoop_responses_in_order():
    status, _ = run([
        "TRACE 96 h2d_req opcode=1 uqid=21 addr=1000",
        "TRACE 97 h2d_req opcode=1 uqid=22 addr=2000",
        "TRACE 106 d2h_rsp opcode=04 uqid=22",
        "TRACE 108 d2h_rsp opcode=04 uqid=21",
        "TRACE 160 end",
    ])
    assert status == 1


def test_requests_of_two_partitions_in_any_order():
    for first, second in (("00", "20"), ("20", "00")):
        addr = {"00": "1000", "20": "2000"}
        status, _ = run([
            "TRACE 96 slc port=0 kind=2 addr=1000 poison=0 tag=00000001",
            "TRACE 96 slc port=1 kind=2 addr=2000 poison=0 tag=00000002",
            "TRACE 106 d2h_req opcode=06 cqid=%s addr=%s" % (first, addr[first]),
            "TRACE 107 d2h_req opcode=06 cqid=%s addr=%s" % (second, addr[second]),
            "TRACE 112 h2d_rsp opcode=5 cqid=00 rspdata=1",
            "TRACE 113 h2d_rsp opcode=5 cqid=20 rspdata=2",
            "TRACE 125 d2h_data uqid=2 bogus=0 poison=0 tag=00000002",
            "TRACE 127 d2h_data uqid=1 bogus=0 poison=0 tag=00000001",
            "TRACE 160 end",
        ])
        assert status == 0


def test_same_line_request_waits_for_older():
    status, _ = run([
        "TRACE 96 slc port=0 kind=2 addr=1000 poison=0 tag=00000001",
        "TRACE 100 slc port=0 kind=2 addr=1000 poison=0 tag=00000002",
        "TRACE 106 d2h_req opcode=06 cqid=00 addr=1000",
        "TRACE 108 h2d_rsp opcode=4 cqid=00 rspdata=0",
        "TRACE 110 d2h_req opcode=06 cqid=01 addr=1000",
        "TRACE 160 end",
    ], "--allow-open")
    assert status == 1


def test_wrong_opcode_poison_and_tag():
    base = [
        "TRACE 96 slc port=0 kind=1 addr=1000 poison=1 tag=00000001",
    ]
    status, _ = run(base + ["TRACE 106 d2h_req opcode=0a cqid=00 addr=1000", "TRACE 160 end"])
    assert status == 1
    good = base + ["TRACE 106 d2h_req opcode=09 cqid=00 addr=1000",
                   "TRACE 112 h2d_rsp opcode=5 cqid=00 rspdata=5"]
    status, _ = run(good + ["TRACE 124 d2h_data uqid=5 bogus=0 poison=0 tag=00000001", "TRACE 160 end"])
    assert status == 1
    status, _ = run(good + ["TRACE 124 d2h_data uqid=5 bogus=0 poison=1 tag=00000009", "TRACE 160 end"])
    assert status == 1
    status, _ = run(good + ["TRACE 124 d2h_data uqid=5 bogus=0 poison=1 tag=00000001", "TRACE 160 end"])
    assert status == 0


def test_unexpected_response_is_ignored():
    status, _ = run([
        "TRACE 96 h2d_rsp opcode=5 cqid=03 rspdata=7",
        "TRACE 97 h2d_rsp opcode=7 cqid=03 rspdata=7",
        "TRACE 160 end",
    ])
    assert status == 0


def test_output_in_reset_rejected():
    status, _ = run([
        "TRACE 80 reset_link 1",
        "TRACE 88 d2h_rsp opcode=04 uqid=1",
        "TRACE 160 end",
    ])
    assert status == 1


def test_reset_discards_traffic():
    status, _ = run([
        "TRACE 96 slc port=0 kind=0 addr=1000 poison=0 tag=00000001",
        "TRACE 97 h2d_req opcode=1 uqid=31 addr=1000",
        "TRACE 98 reset_link 1",
        "TRACE 144 reset_link 0",
        "TRACE 176 end",
    ])
    assert status == 0


def test_end_with_missing_work():
    lines = [
        "TRACE 96 slc port=0 kind=2 addr=1000 poison=0 tag=00000001",
        "TRACE 106 d2h_req opcode=06 cqid=00 addr=1000",
        "TRACE 112 h2d_rsp opcode=5 cqid=00 rspdata=5",
        "TRACE 160 end",
    ]
    status, summary = run(lines)
    assert status == 1
    assert summary == "1 passed, 1 failed"
    status, _ = run(lines, "--allow-open")
    assert status == 0


def test_missing_end_fails():
    status, _ = run(["TRACE 96 slc port=0 kind=2 addr=1000 poison=0 tag=00000001"])
    assert status == 1


def test_other_output_lines_ignored():
    status, _ = run(["# note from the bench", "FIGURE link_gbps 34.0", "TRACE 160 end"])
    assert status == 0


def test_cycles_are_decimal():
    status, _ = run(["TRACE 9a end"])
    assert status == 2
    status, _ = run([
        "TRACE 100 h2d_req opcode=1 uqid=11 addr=1000",
        "TRACE 109 d2h_rsp opcode=04 uqid=11",
        "TRACE 160 end",
    ])
    assert status == 0


def test_reset_takes_effect_in_fourth_cycle():
    lines = [
        "TRACE 96 slc port=2 kind=2 addr=4000 poison=0 tag=00000401",
        "TRACE 108 d2h_req opcode=06 cqid=40 addr=4000",
        "TRACE 112 h2d_rsp opcode=5 cqid=40 rspdata=41",
        "TRACE 120 reset_link 1",
    ]
    tail = ["TRACE 160 reset_link 0", "TRACE 200 end"]
    for cycle, tag, expected in ((123, "00000401", 0), (123, "00000402", 1), (124, "00000401", 1)):
        data = "TRACE %d d2h_data uqid=41 bogus=0 poison=0 tag=%s" % (cycle, tag)
        status, _ = run(lines + [data] + tail)
        assert status == expected, (cycle, tag)


def test_traffic_in_reset_is_lost():
    status, _ = run([
        "TRACE 120 reset_link 1",
        "TRACE 122 slc port=0 kind=2 addr=1000 poison=0 tag=00000001",
        "TRACE 130 slc port=1 kind=0 addr=1040 poison=0 tag=00000002",
        "TRACE 131 h2d_req opcode=1 uqid=31 addr=1040",
        "TRACE 160 reset_link 0",
        "TRACE 200 end",
    ])
    assert status == 0


def test_short_link_reset_rejected():
    status, _ = run(["TRACE 120 reset_link 1", "TRACE 122 reset_link 0", "TRACE 200 end"])
    assert status == 1


def test_snoop_answer_timing():
    # issued three cycles after the pins at the earliest, answered six after issue
    for answer, expected in ((108, 1), (109, 0)):
        status, _ = run([
            "TRACE 100 h2d_req opcode=1 uqid=11 addr=1000",
            "TRACE %d d2h_rsp opcode=04 uqid=11" % answer,
            "TRACE 200 end",
        ])
        assert status == expected, answer
    # at most one snoop per clk_trk cycle
    for second, expected in ((110, 1), (111, 0)):
        status, _ = run([
            "TRACE 100 h2d_req opcode=1 uqid=11 addr=1000",
            "TRACE 101 h2d_req opcode=1 uqid=12 addr=2000",
            "TRACE 109 d2h_rsp opcode=04 uqid=11",
            "TRACE %d d2h_rsp opcode=04 uqid=12" % second,
            "TRACE 200 end",
        ])
        assert status == expected, second


def test_line_near_snoop():
    # a line taken in cycle c is matched when c <= t + 1, with t the issue cycle (answer - 6)
    cases = (
        (104, 109, "04", 1),
        (104, 109, "0f", 0),
        (105, 109, "04", 0),
        (105, 109, "0f", 1),
        (105, 111, "0f", 0),
        (105, 111, "04", 1),
    )
    for taken, answer, opcode, expected in cases:
        lines = [
            "TRACE 100 h2d_req opcode=1 uqid=11 addr=1000",
            "TRACE %d slc port=0 kind=0 addr=1000 poison=0 tag=00000001" % taken,
            "TRACE %d d2h_rsp opcode=%s uqid=11" % (answer, opcode),
        ]
        if opcode == "0f":
            lines.append("TRACE %d d2h_data uqid=11 bogus=0 poison=0 tag=00000001" % (answer + 4))
        status, _ = run(lines + ["TRACE 200 end"], "--allow-open")
        assert status == expected, (taken, answer, opcode)


def test_pull_near_snoop():
    # a pull at the pins in cycle c is applied before the snoop when c <= t - 1
    head = [
        "TRACE 80 slc port=0 kind=0 addr=1000 poison=0 tag=00000001",
        "TRACE 92 d2h_req opcode=0a cqid=00 addr=1000",
        "TRACE 100 h2d_req opcode=1 uqid=11 addr=1000",
    ]
    pull_first = [
        "TRACE {answer} d2h_rsp opcode=04 uqid=11",
        "TRACE 116 d2h_data uqid=21 bogus=0 poison=0 tag=00000001",
    ]
    snoop_first = [
        "TRACE {answer} d2h_rsp opcode=0f uqid=11",
        "TRACE 114 d2h_data uqid=11 bogus=0 poison=0 tag=00000001",
        "TRACE 118 d2h_data uqid=21 bogus=1 poison=0 tag=00000001",
    ]
    cases = (
        (102, 109, pull_first, 0),
        (102, 109, snoop_first, 1),
        (103, 109, snoop_first, 0),
        (103, 109, pull_first, 1),
        (103, 110, pull_first, 0),
        (103, 110, snoop_first, 1),
    )
    for pull, answer, outcome, expected in cases:
        lines = head + ["TRACE %d h2d_rsp opcode=5 cqid=00 rspdata=21" % pull]
        lines += [line.format(answer=answer) for line in outcome]
        status, _ = run(lines + ["TRACE 200 end"])
        assert status == expected, (pull, answer, outcome is pull_first)


def test_depth_from_params_record():
    taken = ["TRACE %d slc port=1 kind=2 addr=%x poison=0 tag=%08x" % (96 + 4 * i, 0x1000 + 0x40 * i, i + 1)
             for i in range(3)]
    status, summary = run(["TRACE 0 params entries=2"] + taken + ["TRACE 160 end"], "--allow-open")
    assert status == 1
    assert summary == "0 passed, 1 failed"
    status, _ = run(["TRACE 0 params entries=3"] + taken + ["TRACE 160 end"], "--allow-open")
    assert status == 0
    status, _ = run(taken + ["TRACE 160 end"], "--allow-open", "--entries", "2")
    assert status == 1
    status, _ = run(["TRACE 0 params entries=3"] + taken + ["TRACE 160 end"], "--allow-open", "--entries", "2")
    assert status == 1


def test_request_entry_past_the_table():
    lines = [
        "TRACE 96 slc port=0 kind=2 addr=1000 poison=0 tag=00000001",
        "TRACE 106 d2h_req opcode=06 cqid=19 addr=1000",
        "TRACE 112 h2d_rsp opcode=5 cqid=19 rspdata=5",
        "TRACE 124 d2h_data uqid=5 bogus=0 poison=0 tag=00000001",
        "TRACE 160 end",
    ]
    status, summary = run(["TRACE 0 params entries=25"] + lines)
    assert status == 1
    assert summary == "0 passed, 1 failed"
    status, summary = run(["TRACE 0 params entries=32"] + lines)
    assert status == 0
    assert summary == "2 passed, 0 failed"


def test_params_after_traffic_rejected():
    status, _ = run([
        "TRACE 96 slc port=0 kind=2 addr=1000 poison=0 tag=00000001",
        "TRACE 100 params entries=25",
        "TRACE 160 end",
    ], "--allow-open")
    assert status == 1
