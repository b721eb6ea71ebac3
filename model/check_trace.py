#!/usr/bin/env python3
"""Check a testbench transaction trace against the reference model.

Reads the trace from a file or standard input, checks every D2H message
and stops at the first one the model cannot produce.  The last line is
'N passed, N failed', counting checked D2H messages (and the end-of-run
check when it fails).  The format is described in model/README.rst.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wbo_model as wm  # noqa: E402

# outputs of a cycle come from inputs of earlier cycles, so they are
# checked before the inputs printed in the same cycle
RANK = {"params": -2, "reset_taken": -1, "d2h_data": 0, "d2h_rsp": 1, "d2h_req": 2, "reset_apb": 3,
        "h2d_rsp": 4, "h2d_req": 5, "slc": 6, "reset_link": 7, "end": 8}
OUTPUTS = ("d2h_data", "d2h_rsp", "d2h_req")
DECIMAL_FIELDS = ("port", "kind", "poison", "bogus", "entries")
MAX_STATES = 20000

# the unit runs on until its link domain is reset in the fourth cycle
# after the cycle in which link_rst_n falls
RESET_TAKES = 4


class TraceError(Exception):
    pass


class Event:
    def __init__(self, number, text, cycle, name, fields):
        self.number = number
        self.text = text
        self.cycle = cycle
        self.name = name
        self.fields = fields


def parse_line(number, text):
    words = text.split()
    if len(words) < 3:
        raise TraceError("line %d: too short: %s" % (number, text))
    try:
        cycle = int(words[1], 10)
    except ValueError:
        raise TraceError("line %d: bad cycle number %r" % (number, words[1]))
    name = words[2]
    if name not in RANK:
        raise TraceError("line %d: unknown transaction %r" % (number, name))
    fields = {}
    values = words[3:]
    if name in ("reset_link", "reset_apb"):
        if len(values) != 1 or values[0] not in ("0", "1"):
            raise TraceError("line %d: %s takes 0 or 1" % (number, name))
        fields["value"] = int(values[0])
    else:
        for word in values:
            key, sep, value = word.partition("=")
            if not sep:
                raise TraceError("line %d: expected key=value, got %r" % (number, word))
            base = 10 if key in DECIMAL_FIELDS else 16
            try:
                fields[key] = int(value, base)
            except ValueError:
                raise TraceError("line %d: bad number in %r" % (number, word))
    needed = {
        "params": ("entries",),
        "slc": ("port", "kind", "addr", "poison", "tag"),
        "d2h_req": ("opcode", "cqid", "addr"),
        "h2d_rsp": ("opcode", "cqid", "rspdata"),
        "h2d_req": ("opcode", "uqid", "addr"),
        "d2h_rsp": ("opcode", "uqid"),
        "d2h_data": ("uqid", "bogus", "poison", "tag"),
    }.get(name, ())
    for key in needed:
        if key not in fields:
            raise TraceError("line %d: %s without %s" % (number, name, key))
    return Event(number, text, cycle, name, fields)


def read_trace(stream):
    events = []
    for number, raw in enumerate(stream, 1):
        text = raw.strip()
        if not text.startswith("TRACE "):
            continue
        event = parse_line(number, text)
        events.append(event)
        if event.name == "reset_link" and event.fields["value"]:
            events.append(Event(number, text, event.cycle + RESET_TAKES, "reset_taken", {}))
    events.sort(key=lambda e: (e.cycle, RANK[e.name], e.number))
    return events


class Checker:
    def __init__(self, allow_open=False, entries=None):
        self.entries = entries
        self.states = [wm.Unit(entries or wm.ENTRY_LIMIT)]
        self.allow_open = allow_open
        self.passed = 0
        self.failed = 0
        self.ended = False
        self.reset_pending = None

    def _set(self, states, event, what=None):
        if not states:
            raise wm.Mismatch("no order of the pending snoops fits the %s in cycle %d"
                              % (what, event.cycle))
        unique = {}
        for state in states:
            unique.setdefault(state.key(), state)
        if len(unique) > MAX_STATES:
            raise TraceError("line %d: more than %d possible unit states" % (event.number, MAX_STATES))
        self.states = list(unique.values())

    def _apply_prefix(self, state, count):
        variants = [state.copy()]
        for _ in range(count):
            following = []
            for variant in variants:
                following.extend(variant.apply_snoop(variant.pending_snoops()[0]))
            variants = following
        return variants

    def _snoop_choices(self, state, addr, cycle, before=None):
        """The state as it is, and with pending snoops to addr matched first.

        An input in cycle c comes before a snoop issued in cycle t when
        c <= t + before.  Without before (a request at the port) the order
        only has to follow the pins."""
        choices = []
        pending = state.pending_snoops()
        for index, snoop in enumerate(pending):
            if before is None and snoop.cycle >= cycle:
                break
            if snoop.addr != addr:
                continue
            for variant in self._apply_prefix(state, index + 1):
                if before is None or self._limit(variant, addr, cycle, before):
                    choices.append(variant)
        if before is None or self._limit(state, addr, cycle, before):
            choices.insert(0, state)
        return choices

    @staticmethod
    def _limit(state, addr, cycle, before):
        """Bound the issue cycles of the snoops to addr that have not been
        answered by the order the state gives them against the input."""
        for snoop in state.snoops:
            if snoop.addr != addr:
                continue
            if snoop.applied:
                fits = snoop.limit(latest=cycle - before - 1)
            else:
                fits = snoop.limit(earliest=cycle - before)
            if not fits:
                return False
        return True

    def _each(self, event, action):
        survivors = []
        reasons = []
        for state in self.states:
            try:
                result = action(state)
            except wm.Mismatch as problem:
                reasons.append(str(problem))
                continue
            survivors.extend(result if result is not None else [state])
        if not survivors:
            unique = []
            for reason in reasons:
                if reason not in unique:
                    unique.append(reason)
            raise wm.Mismatch("; or ".join(unique))
        self._set(survivors, event)

    def event(self, event):
        if self.ended:
            raise TraceError("line %d: transaction after end" % event.number)
        f = event.fields
        name = event.name
        if name in OUTPUTS:
            try:
                self._output(event)
            except wm.Mismatch:
                self.failed += 1
                raise
            self.passed += 1
            return
        try:
            self._input(event)
        except wm.Mismatch:
            self.failed += 1
            raise

    def _input(self, event):
        f = event.fields
        name = event.name
        if name == "params":
            self._params(event)
        elif name == "reset_link":
            if f["value"]:
                self.reset_pending = event.cycle + RESET_TAKES
            elif self.reset_pending is not None:
                raise TraceError("line %d: link reset released before it took effect" % event.number)
            else:
                for state in self.states:
                    state.reset(False)
        elif name == "reset_taken":
            self.reset_pending = None
            for state in self.states:
                state.reset(True)
            self._set(self.states[:1], event)
        elif name == "reset_apb":
            pass
        elif name == "slc":
            if not 0 <= f["port"] < wm.PARTS or not 0 <= f["kind"] <= 3:
                raise TraceError("line %d: bad port or kind" % event.number)
            states = []
            for state in self.states:
                if state.in_reset:
                    states.append(state)
                else:
                    states.extend(self._snoop_choices(state, f["addr"], event.cycle, wm.LINE_BEFORE))
            states = self._first_that_fits(
                states, lambda s: s.accept_line(f["port"], f["kind"], f["addr"], f["poison"], f["tag"]))
            self._set(states, event, "line")
        elif name == "h2d_rsp":
            states = []
            for state in self.states:
                line = state.line_for_cqid(f["cqid"])
                if line is not None and f["opcode"] != wm.RSP_GO:
                    states.extend(self._snoop_choices(state, line.addr, event.cycle, wm.RESPONSE_BEFORE))
                else:
                    states.append(state)
            for state in states:
                state.response(f["opcode"], f["cqid"], f["rspdata"], event.cycle)
            self._set(states, event, "response")
        elif name == "h2d_req":
            for state in self.states:
                state.host_request(f["opcode"], f["uqid"], f["addr"], event.cycle)
        elif name == "end":
            self.ended = True
            self._end(event)

    def _params(self, event):
        entries = event.fields["entries"]
        if not 1 <= entries <= wm.ENTRY_LIMIT:
            raise TraceError("line %d: a table of %d entries does not fit the command ID" % (event.number, entries))
        if self.entries is not None and entries != self.entries:
            raise TraceError("line %d: the trace has %d entries, the option %d" % (event.number, entries, self.entries))
        if any(state.next_seq or state.lines or state.snoops for state in self.states):
            raise TraceError("line %d: params after the first line or snoop" % event.number)
        self.entries = entries
        for state in self.states:
            state.entries = entries

    @staticmethod
    def _first_that_fits(choices, check):
        """Keep the choices that pass check; raise the last mismatch if none."""
        results = []
        last = None
        for choice in choices:
            try:
                check(choice)
                results.append(choice)
            except wm.Mismatch as problem:
                last = problem
        if not results:
            raise last
        return results

    def _output(self, event):
        f = event.fields
        for state in self.states:
            if state.in_reset:
                raise wm.Mismatch("D2H output while the link is in reset")

        if event.name == "d2h_req":
            def action(state):
                choices = self._snoop_choices(state, f["addr"], event.cycle)
                return self._first_that_fits(
                    choices, lambda s: s.check_request(f["opcode"], f["cqid"], f["addr"], event.cycle))
        elif event.name == "d2h_rsp":
            # the oldest snoop has been matched by the time it is answered
            def action(state):
                choices = [state]
                if state.snoops and not state.snoops[0].applied:
                    choices = state.apply_snoop(state.snoops[0])
                return self._first_that_fits(
                    choices, lambda s: s.check_snoop_response(f["opcode"], f["uqid"], event.cycle))
        else:
            # forwarded data can leave before the snoop response
            def action(state):
                choices = [state]
                for index, snoop in enumerate(state.pending_snoops()):
                    if snoop.uqid == f["uqid"]:
                        choices.extend(self._apply_prefix(state, index + 1))
                        break
                return self._first_that_fits(
                    choices, lambda s: s.check_data(f["uqid"], f["bogus"], f["poison"], f["tag"]))
        self._each(event, action)

    def _end(self, event):
        if self.allow_open:
            return
        owed = None
        for state in self.states:
            work = state.open_work()
            if not work:
                return
            if owed is None or len(work) < len(owed):
                owed = work
        raise wm.Mismatch("run ended with the unit still owing: " + ", ".join(owed))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("trace", nargs="?", help="trace file (default: standard input)")
    parser.add_argument("--allow-open", action="store_true",
                        help="accept a run that ends with work outstanding")
    parser.add_argument("--entries", type=int,
                        help="table depth of each partition, where the trace has no params record "
                             "(default %d, all that the command ID names)" % wm.ENTRY_LIMIT)
    args = parser.parse_args(argv)
    if args.entries is not None and not 1 <= args.entries <= wm.ENTRY_LIMIT:
        parser.error("--entries must be 1 to %d" % wm.ENTRY_LIMIT)

    try:
        if args.trace and args.trace != "-":
            with open(args.trace) as stream:
                events = read_trace(stream)
        else:
            events = read_trace(sys.stdin)
    except (OSError, TraceError) as problem:
        print("check_trace: %s" % problem, file=sys.stderr)
        print("0 passed, 1 failed")
        return 2

    checker = Checker(allow_open=args.allow_open, entries=args.entries)
    status = 0
    try:
        for event in events:
            checker.event(event)
        if not checker.ended:
            checker.failed += 1
            raise TraceError("trace has no end line")
    except wm.Mismatch as problem:
        print("check_trace: line %d, cycle %d: %s" % (event.number, event.cycle, event.text), file=sys.stderr)
        print("check_trace: %s" % problem, file=sys.stderr)
        status = 1
    except TraceError as problem:
        print("check_trace: %s" % problem, file=sys.stderr)
        checker.failed = max(checker.failed, 1)
        status = 1
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return status


if __name__ == "__main__":
    sys.exit(main())
