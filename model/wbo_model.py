"""Reference model of the write-back ordering unit at its ports.

The unit is modelled per line, not per clock cycle.  Where the
specification leaves the internal timing free (when a snoop is matched
between its arrival and its response, whether an eviction that a snoop
forwards had already been offered), the model keeps every state that is
still possible and drops those that a later message contradicts.
"""

import copy

PARTS = 8
ENTRY_BITS = 5
# the command ID's entry field names at most this many entries; a configuration's
# table depth (25 in the base, 32 in the derivative) is given to Unit
ENTRY_LIMIT = 1 << ENTRY_BITS

DIRTY, CLEAN, DATA_WRITE, FLAG_WRITE = range(4)
KIND_NAMES = {DIRTY: "dirty eviction", CLEAN: "clean eviction",
              DATA_WRITE: "data write", FLAG_WRITE: "flag write"}

REQ_ITOMWR = 0x06
REQ_CLEAN_EVICT = 0x09
REQ_DIRTY_EVICT = 0x0A
REQ_NAMES = {REQ_ITOMWR: "ItoMWr", REQ_CLEAN_EVICT: "CleanEvict",
             REQ_DIRTY_EVICT: "DirtyEvict"}
REQ_OPCODE = {DIRTY: REQ_DIRTY_EVICT, CLEAN: REQ_CLEAN_EVICT,
              DATA_WRITE: REQ_ITOMWR, FLAG_WRITE: REQ_ITOMWR}

RSP_WRITE_PULL = 0x1
RSP_GO = 0x4
RSP_GO_WRITE_PULL = 0x5
RSP_GO_WRITE_PULL_DROP = 0x8
RSP_GO_ERR_WRITE_PULL = 0xF

# a GO_ERR_WritePull at the pins in cycle c holds its partition's requests from
# cycle c + HOLD_AFTER on, until the link reset
HOLD_AFTER = 4

SNP_OPCODES = (0x1, 0x2, 0x3)

# requests of one partition that can wait offered for a credit or for
# req_ready: the request register and the request channel register
OFFER_DEPTH = 2

# snoop timing at the pins, in clk_link cycles: a snoop at the pins in
# cycle s is issued in a cycle t >= s + SNOOP_ISSUE, at most one per
# SNOOP_SPACING cycles, and answered in cycle t + SNOOP_ANSWER
SNOOP_ISSUE = 3
SNOOP_SPACING = 2
SNOOP_ANSWER = 6

# a line taken in cycle c is matched by a snoop issued in t when c <= t + LINE_BEFORE,
# a response at the pins in cycle c is applied before it when c <= t + RESPONSE_BEFORE
LINE_BEFORE = 1
RESPONSE_BEFORE = -1

D2H_RSP_IHITI = 0x04
D2H_RSP_IFWDM = 0x0F
D2H_RSP_NAMES = {D2H_RSP_IHITI: "RspIHitI", D2H_RSP_IFWDM: "RspIFwdM"}


class Mismatch(Exception):
    """The unit's output cannot come from this state."""


def split_cqid(cqid):
    return cqid >> ENTRY_BITS, cqid & ((1 << ENTRY_BITS) - 1)


class Line:
    __slots__ = ("seq", "part", "kind", "addr", "poison", "tag", "entry",
                 "requested", "held", "held_before", "held_passed", "cancelled",
                 "hit", "go", "pull", "data_seen", "forwards", "gone")

    def __init__(self, seq, part, kind, addr, poison, tag):
        self.seq = seq
        self.part = part
        self.kind = kind
        self.addr = addr
        self.poison = poison
        self.tag = tag
        self.entry = None
        # offered before a snoop but not yet seen at the port; every line
        # numbered held_before or higher was offered after it, and
        # held_passed requests of the partition have gone out since
        self.held = False
        self.held_before = None
        self.held_passed = 0
        self.requested = False
        self.cancelled = False
        self.hit = False
        self.go = False
        self.pull = None
        self.data_seen = False
        self.forwards = 0
        self.gone = False

    def key(self):
        return (self.seq, self.entry, self.requested, self.held,
                self.held_before, self.held_passed, self.cancelled, self.hit, self.go, self.pull,
                self.data_seen, self.forwards)

    def describe(self):
        return "%s %x tag %08x (partition %d)" % (
            KIND_NAMES[self.kind], self.addr, self.tag, self.part)


class Snoop:
    __slots__ = ("uqid", "addr", "cycle", "applied", "forward", "earliest", "latest")

    def __init__(self, uqid, addr, cycle):
        self.uqid = uqid
        self.addr = addr
        self.cycle = cycle
        self.applied = False
        self.forward = False
        # bounds on the cycle in which the top issues the snoop
        self.earliest = cycle + SNOOP_ISSUE
        self.latest = None

    def key(self):
        return (self.uqid, self.addr, self.applied, self.forward,
                self.earliest, self.latest)

    def limit(self, earliest=None, latest=None):
        """Narrow the issue cycle.  Returns False when no cycle is left."""
        if earliest is not None and earliest > self.earliest:
            self.earliest = earliest
        if latest is not None and (self.latest is None or latest < self.latest):
            self.latest = latest
        return self.latest is None or self.earliest <= self.latest


class Data:
    __slots__ = ("uqid", "seq", "tag", "poison", "bogus", "forward")

    def __init__(self, uqid, line, bogus, forward):
        self.uqid = uqid
        self.seq = line.seq
        self.tag = line.tag
        self.poison = line.poison
        self.bogus = bogus
        self.forward = forward

    def key(self):
        return (self.uqid, self.seq, self.bogus, self.forward)


class Unit:
    """One possible internal state of the unit."""

    def __init__(self, entries=ENTRY_LIMIT):
        if not 1 <= entries <= ENTRY_LIMIT:
            raise ValueError("a table of %d entries does not fit the command ID" % entries)
        self.entries = entries
        self.in_reset = False
        self.next_seq = 0
        self.lines = []
        self.snoops = []
        self.data = []
        # partition -> first cycle in which it may no longer send a request
        self.hold = {}

    def key(self):
        return (self.in_reset, tuple(l.key() for l in self.lines),
                tuple(s.key() for s in self.snoops),
                tuple(sorted(d.key() for d in self.data)),
                tuple(sorted(self.hold.items())))

    def copy(self):
        return copy.deepcopy(self)

    # stimulus

    def reset(self, asserted):
        self.in_reset = asserted
        if asserted:
            self.lines = []
            self.snoops = []
            self.data = []
            self.hold = {}

    def accept_line(self, part, kind, addr, poison, tag):
        """A line taken while the unit is in reset is lost."""
        if self.in_reset:
            return None
        held = self.lines_held(part)
        if held >= self.entries:
            raise Mismatch("partition %d took %s %x while %d lines held its %d entries"
                           % (part, KIND_NAMES[kind], addr, held, self.entries))
        line = Line(self.next_seq, part, kind, addr, poison, tag)
        self.next_seq += 1
        self.lines.append(line)
        return line

    def lines_held(self, part):
        """Lines of the partition that hold an entry or an ingress line under
        any internal timing: waiting lines, unless a pending snoop may have
        cancelled them, and requested lines without GO.  The unit can free
        the others before their last message is at the pins."""
        snooped = set(s.addr for s in self.pending_snoops())
        held = 0
        for line in self.live(part):
            if line.requested:
                held += not line.go
            elif not line.cancelled and not (line.kind == DIRTY and line.addr in snooped):
                held += 1
        return held

    def line_for_cqid(self, cqid):
        part, entry = split_cqid(cqid)
        if entry >= self.entries:
            return None
        for line in self.lines:
            if line.part == part and line.entry == entry and line.requested:
                return line
        return None

    def response(self, opcode, cqid, rspdata, cycle=None):
        """Apply an H2D response.  Returns False when the unit ignores it.

        A GO_ERR_WritePull holds its partition even when the partition
        ignores it, and is applied as GO_WritePull."""
        if self.in_reset:
            return False
        if opcode == RSP_GO_ERR_WRITE_PULL:
            part = split_cqid(cqid)[0]
            if part not in self.hold:
                self.hold[part] = 0 if cycle is None else cycle + HOLD_AFTER
            opcode = RSP_GO_WRITE_PULL
        if opcode not in (RSP_GO, RSP_WRITE_PULL, RSP_GO_WRITE_PULL,
                          RSP_GO_WRITE_PULL_DROP):
            return False
        line = self.line_for_cqid(cqid)
        if line is None:
            return False
        gives_go = opcode != RSP_WRITE_PULL
        gives_pull = opcode != RSP_GO
        if gives_go and line.go or gives_pull and line.pull is not None:
            return False
        if gives_go:
            line.go = True
        if gives_pull:
            if opcode == RSP_GO_WRITE_PULL_DROP:
                line.pull = "drop"
            else:
                line.pull = "pull"
                self.data.append(Data(rspdata, line, line.hit, False))
        self.retire(line)
        return True

    def host_request(self, opcode, uqid, addr, cycle):
        """Queue an H2D request.  Returns False when the unit drops it."""
        if self.in_reset or opcode not in SNP_OPCODES:
            return False
        self.add_snoop(uqid, addr, cycle)
        return True

    def add_snoop(self, uqid, addr, cycle):
        self.snoops.append(Snoop(uqid, addr, cycle))

    # internal steps

    def live(self, part=None):
        return [l for l in self.lines
                if not l.gone and (part is None or l.part == part)]

    def retire(self, line):
        if line.gone or line.held or line.forwards:
            return
        if line.cancelled and not line.requested:
            line.gone = True
        elif line.go and (line.data_seen or line.pull == "drop"):
            line.gone = True
        if line.gone:
            self.lines = [l for l in self.lines if l is not line]

    def can_hold(self, line):
        """Whether the line could have been offered without being seen at
        the port yet."""
        held = 0
        for other in self.live(line.part):
            if other.seq < line.seq and other.addr == line.addr:
                return False
            if other.held:
                held += 1
        return held < OFFER_DEPTH

    def apply_snoop(self, snoop):
        """Match one snoop.  Returns every resulting state."""
        states = [self]
        for part in range(PARTS):
            next_states = []
            for state in states:
                next_states.extend(state._snoop_partition(snoop, part))
            states = next_states
        for state in states:
            for s in state.snoops:
                if s.uqid == snoop.uqid and s.addr == snoop.addr and not s.applied:
                    s.applied = True
                    break
        return states

    def _snoop_partition(self, snoop, part):
        lines = [l for l in self.live(part) if l.addr == snoop.addr]
        dirty = [l for l in lines if l.kind == DIRTY and l.pull is None]
        for line in lines:
            if line.kind == CLEAN and line.pull is None:
                line.hit = True
        if not dirty:
            return [self]

        youngest = dirty[-1]
        sn = self._find_snoop(snoop)
        if not youngest.hit:
            sn.forward = True
            youngest.forwards += 1
            self.data.append(Data(snoop.uqid, youngest, False, True))

        # each eviction not yet seen at the port was either still waiting
        # (cancelled) or already in the request register (hit recorded)
        states = [self]
        for index, line in enumerate(dirty):
            next_states = []
            for state in states:
                this = [l for l in state.lines if l.seq == line.seq][0]
                if this.requested or this.held or this.cancelled:
                    this.hit = True
                    next_states.append(state)
                    continue
                if state.can_hold(this):
                    held = state.copy()
                    held_line = [l for l in held.lines if l.seq == line.seq][0]
                    held_line.held = True
                    held_line.held_before = held.next_seq
                    held_line.hit = True
                    next_states.append(held)
                this.cancelled = True
                this.hit = True
                state.retire(this)
                next_states.append(state)
            states = next_states
        return states

    def _find_snoop(self, snoop):
        for s in self.snoops:
            if s.uqid == snoop.uqid and s.addr == snoop.addr and not s.applied:
                return s
        raise AssertionError("snoop not pending")

    def pending_snoops(self):
        return [s for s in self.snoops if not s.applied]

    # outputs

    def check_request(self, opcode, cqid, addr, cycle=None):
        part, entry = split_cqid(cqid)
        if opcode not in REQ_NAMES:
            raise Mismatch("request opcode %02x is not one the unit sends" % opcode)
        if entry >= self.entries:
            raise Mismatch("command ID %02x names entry %d of a table of %d entries"
                           % (cqid, entry, self.entries))
        if part in self.hold and (cycle is None or cycle >= self.hold[part]):
            raise Mismatch("request of partition %d in cycle %s, which a GO_ERR_WritePull holds from cycle %d"
                           % (part, cycle, self.hold[part]))
        for line in self.live(part):
            if line.requested and line.entry == entry:
                raise Mismatch("command ID %02x reused while it still holds %s"
                               % (cqid, line.describe()))
        waiting = [l for l in self.live(part)
                   if not l.requested and not l.cancelled and l.addr == addr]
        held = [l for l in self.live(part) if l.held]
        if not waiting:
            raise Mismatch("no accepted line of partition %d to %x is waiting for a request"
                           % (part, addr))
        line = waiting[0]
        for other in held:
            if other is line:
                continue
            if line.seq >= other.held_before:
                raise Mismatch("%s requested ahead of %s, which was offered before it arrived"
                               % (line.describe(), other.describe()))
            other.held_passed += 1
            if other.held_passed >= OFFER_DEPTH:
                raise Mismatch("%d requests of partition %d went ahead of the offered %s"
                               % (other.held_passed, part, other.describe()))
        if REQ_OPCODE[line.kind] != opcode:
            raise Mismatch("the oldest waiting line to %x is a %s, so %s was expected, not %s"
                           % (addr, KIND_NAMES[line.kind],
                              REQ_NAMES[REQ_OPCODE[line.kind]], REQ_NAMES[opcode]))
        for older in self.live(part):
            if older.seq >= line.seq:
                continue
            if older.addr == addr:
                raise Mismatch("%s requested before the older %s left the table"
                               % (line.describe(), older.describe()))
            if line.kind == FLAG_WRITE and older.kind != CLEAN and not older.go:
                raise Mismatch("flag write %x requested before the older %s had GO"
                               % (addr, older.describe()))
        line.requested = True
        line.held = False
        line.entry = entry

    def check_snoop_response(self, opcode, uqid, cycle=None):
        open_snoops = self.snoops
        if not open_snoops:
            raise Mismatch("snoop response with no snoop outstanding")
        snoop = open_snoops[0]
        if snoop.uqid != uqid:
            raise Mismatch("snoop response for UQID %03x, but the oldest snoop is %03x"
                           % (uqid, snoop.uqid))
        if not snoop.applied:
            raise AssertionError("snoop must be matched before its response")
        expected = D2H_RSP_IFWDM if snoop.forward else D2H_RSP_IHITI
        if opcode != expected:
            raise Mismatch("snoop %03x to %x: expected %s, got %s"
                           % (uqid, snoop.addr, D2H_RSP_NAMES[expected],
                              D2H_RSP_NAMES.get(opcode, "%02x" % opcode)))
        if cycle is not None:
            issued = cycle - SNOOP_ANSWER
            if not snoop.limit(issued, issued):
                raise Mismatch("snoop %03x answered in cycle %d, so issued in cycle %d, which does not fit "
                               "the snoop at the pins in cycle %d or the order of the lines and pulls to %x"
                               % (uqid, cycle, issued, snoop.cycle, snoop.addr))
            if len(open_snoops) > 1 and not open_snoops[1].limit(earliest=issued + SNOOP_SPACING):
                raise Mismatch("snoop %03x answered in cycle %d leaves no issue cycle for the next snoop %03x"
                               % (uqid, cycle, open_snoops[1].uqid))
        self.snoops.pop(0)

    def check_data(self, uqid, bogus, poison, tag):
        candidates = [d for d in self.data if d.uqid == uqid]
        if len(candidates) > 1:
            candidates = [d for d in candidates if d.tag == tag] or candidates
        if not candidates:
            raise Mismatch("data with UQID %03x that no pull or forward asked for" % uqid)
        expected = candidates[0]
        if expected.tag != tag:
            raise Mismatch("data for UQID %03x carries line tag %08x, expected %08x"
                           % (uqid, tag, expected.tag))
        if expected.bogus != bogus:
            raise Mismatch("data for UQID %03x (tag %08x) has Bogus %d, expected %d"
                           % (uqid, tag, bogus, expected.bogus))
        if expected.poison != poison:
            raise Mismatch("data for UQID %03x (tag %08x) has Poison %d, expected %d"
                           % (uqid, tag, poison, expected.poison))
        self.data.remove(expected)
        for line in self.lines:
            if line.seq == expected.seq:
                if expected.forward:
                    line.forwards -= 1
                else:
                    line.data_seen = True
                self.retire(line)
                break

    def open_work(self):
        """What the unit still owes at the end of a run."""
        owed = []
        for s in self.snoops:
            owed.append("response to snoop %03x" % s.uqid)
        for d in self.data:
            owed.append("data for UQID %03x (tag %08x)" % (d.uqid, d.tag))
        for line in self.live():
            if line.requested or line.cancelled:
                continue
            blocked = line.part in self.hold
            for older in self.live(line.part):
                if older.seq >= line.seq:
                    continue
                if older.addr == line.addr:
                    blocked = True
                if line.kind == FLAG_WRITE and older.kind != CLEAN and not older.go:
                    blocked = True
            if not blocked:
                owed.append("request for %s" % line.describe())
        return owed
