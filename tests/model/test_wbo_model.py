import pytest

import wbo_model as wm


def test_snoop_on_waiting_eviction_keeps_both_outcomes():
    unit = wm.Unit()
    unit.accept_line(0, wm.DIRTY, 0x1000, 0, 0x1)
    unit.add_snoop(0x11, 0x1000, 0)
    states = unit.apply_snoop(unit.snoops[0])
    assert len(states) == 2
    held = [s for s in states if s.lines[0].held]
    cancelled = [s for s in states if s.lines[0].cancelled]
    assert len(held) == 1 and len(cancelled) == 1
    for state in states:
        assert state.snoops[0].forward
        assert [(d.uqid, d.tag, d.bogus) for d in state.data] == [(0x11, 0x1, False)]


def test_cancelled_eviction_answers_second_snoop_with_hit():
    unit = wm.Unit()
    unit.accept_line(0, wm.DIRTY, 0x1000, 0, 0x1)
    unit.add_snoop(0x11, 0x1000, 0)
    unit.add_snoop(0x12, 0x1000, 0)
    for state in unit.apply_snoop(unit.snoops[0]):
        for after in state.apply_snoop(state.pending_snoops()[0]):
            assert not after.snoops[1].forward
            assert len(after.data) == 1


def test_clean_eviction_hit_gives_bogus_pull():
    unit = wm.Unit()
    unit.accept_line(2, wm.CLEAN, 0x2000, 0, 0x5)
    unit.check_request(wm.REQ_CLEAN_EVICT, 0x40, 0x2000)
    unit.add_snoop(0x21, 0x2000, 0)
    (state,) = unit.apply_snoop(unit.snoops[0])
    assert not state.snoops[0].forward
    state.check_snoop_response(wm.D2H_RSP_IHITI, 0x21)
    assert state.response(wm.RSP_GO_WRITE_PULL, 0x40, 0x22)
    assert [(d.uqid, d.bogus) for d in state.data] == [(0x22, True)]


def test_pull_processed_before_snoop_is_not_bogus():
    unit = wm.Unit()
    unit.accept_line(0, wm.DIRTY, 0x1000, 0, 0x1)
    unit.check_request(wm.REQ_DIRTY_EVICT, 0x00, 0x1000)
    unit.response(wm.RSP_GO_WRITE_PULL, 0x00, 0x31)
    unit.add_snoop(0x32, 0x1000, 0)
    (state,) = unit.apply_snoop(unit.snoops[0])
    state.check_snoop_response(wm.D2H_RSP_IHITI, 0x32)
    state.check_data(0x31, False, False, 0x1)
    assert not state.lines


def test_retire_waits_for_forward():
    unit = wm.Unit()
    unit.accept_line(0, wm.DIRTY, 0x1000, 0, 0x1)
    unit.check_request(wm.REQ_DIRTY_EVICT, 0x00, 0x1000)
    unit.add_snoop(0x41, 0x1000, 0)
    (state,) = unit.apply_snoop(unit.snoops[0])
    assert state.response(wm.RSP_GO_WRITE_PULL_DROP, 0x00, 0)
    assert state.lines and not state.lines[0].gone
    state.check_data(0x41, False, False, 0x1)
    assert not state.lines


def test_second_response_ignored():
    unit = wm.Unit()
    unit.accept_line(0, wm.DATA_WRITE, 0x1000, 0, 0x1)
    unit.check_request(wm.REQ_ITOMWR, 0x00, 0x1000)
    assert unit.response(wm.RSP_GO, 0x00, 0)
    assert not unit.response(wm.RSP_GO, 0x00, 0)
    assert not unit.response(wm.RSP_GO_WRITE_PULL, 0x00, 0x5)
    assert unit.response(wm.RSP_WRITE_PULL, 0x00, 0x5)


def test_two_offered_evictions_in_one_partition():
    unit = wm.Unit()
    unit.accept_line(1, wm.DIRTY, 0x2000, 0, 0x1)
    unit.accept_line(1, wm.DIRTY, 0x2040, 0, 0x2)
    unit.add_snoop(0x21, 0x2040, 0)
    unit.add_snoop(0x22, 0x2000, 0)
    states = []
    for state in unit.apply_snoop(unit.snoops[0]):
        states.extend(state.apply_snoop(state.pending_snoops()[0]))
    assert any(all(line.held for line in s.lines) for s in states)


def test_offered_line_goes_before_later_lines():
    unit = wm.Unit()
    unit.accept_line(1, wm.DIRTY, 0x2000, 0, 0x1)
    unit.add_snoop(0x21, 0x2000, 0)
    (held,) = [s for s in unit.apply_snoop(unit.snoops[0]) if s.lines[0].held]
    held.accept_line(1, wm.DATA_WRITE, 0x2080, 0, 0x2)
    with pytest.raises(wm.Mismatch):
        held.check_request(wm.REQ_ITOMWR, 0x21, 0x2080)
    held.check_request(wm.REQ_DIRTY_EVICT, 0x20, 0x2000)
    held.check_request(wm.REQ_ITOMWR, 0x21, 0x2080)


def test_dropped_snoop_opcodes():
    unit = wm.Unit()
    assert not unit.host_request(0x0, 0x31, 0x1000, 0)
    assert not unit.host_request(0x7, 0x32, 0x1000, 0)
    assert unit.host_request(0x2, 0x33, 0x1000, 0)
    assert [s.uqid for s in unit.snoops] == [0x33]


def test_nothing_taken_in_reset():
    unit = wm.Unit()
    unit.reset(True)
    assert unit.accept_line(0, wm.DIRTY, 0x1000, 0, 0x1) is None
    assert not unit.host_request(0x1, 0x31, 0x1000, 0)
    unit.reset(False)
    assert not unit.lines and not unit.snoops and not unit.open_work()


def test_request_past_the_table():
    for entries, expected in ((25, False), (32, True)):
        unit = wm.Unit(entries)
        unit.accept_line(0, wm.DATA_WRITE, 0x1000, 0, 0x1)
        if expected:
            unit.check_request(wm.REQ_ITOMWR, 0x19, 0x1000)
            assert unit.lines[0].entry == 25
        else:
            with pytest.raises(wm.Mismatch):
                unit.check_request(wm.REQ_ITOMWR, 0x19, 0x1000)


def test_response_past_the_table_ignored():
    unit = wm.Unit(25)
    unit.accept_line(0, wm.DATA_WRITE, 0x1000, 0, 0x1)
    unit.check_request(wm.REQ_ITOMWR, 0x18, 0x1000)
    assert not unit.response(wm.RSP_GO_WRITE_PULL, 0x19, 0x5)
    assert not unit.data
    assert unit.response(wm.RSP_GO_WRITE_PULL, 0x18, 0x5)


def test_full_table_takes_no_line():
    unit = wm.Unit(25)
    for i in range(25):
        unit.accept_line(3, wm.DATA_WRITE, 0x1000 + 0x40 * i, 0, i)
    with pytest.raises(wm.Mismatch):
        unit.accept_line(3, wm.DATA_WRITE, 0x3000, 0, 0x100)
    unit.accept_line(4, wm.DATA_WRITE, 0x3000, 0, 0x100)
    unit.check_request(wm.REQ_ITOMWR, 0x60, 0x1000)
    with pytest.raises(wm.Mismatch):
        unit.accept_line(3, wm.DATA_WRITE, 0x3040, 0, 0x101)
    unit.response(wm.RSP_GO, 0x60, 0)
    unit.accept_line(3, wm.DATA_WRITE, 0x3040, 0, 0x101)
    assert wm.Unit(32).entries == 32
    with pytest.raises(ValueError):
        wm.Unit(33)


def test_snooped_eviction_may_have_left():
    unit = wm.Unit(2)
    unit.accept_line(0, wm.DIRTY, 0x1000, 0, 0x1)
    unit.accept_line(0, wm.DIRTY, 0x2000, 0, 0x2)
    with pytest.raises(wm.Mismatch):
        unit.copy().accept_line(0, wm.DIRTY, 0x3000, 0, 0x3)
    unit.add_snoop(0x11, 0x1000, 0)
    unit.accept_line(0, wm.DIRTY, 0x3000, 0, 0x3)
