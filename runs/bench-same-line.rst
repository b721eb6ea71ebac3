Two lines of one address after a snoop
======================================

``test=random +seed=2`` failed from one random register start of the simulator (Verilator start 6, that is
``+verilator+seed+6 +verilator+rand+reset+2``) and passed from every other start tried. The bench stopped on
the pull data of a request that it had matched to the wrong line::

    cycle 1104 [random/random] pull data uqid 5a9 carries line 383 (port 0 DirtyEvict addr 210091ba57db
    tag 02000180 accepted 710 req -1 ...), the pull was for line 332 (port 0 DirtyEvict addr 210091ba57db
    tag 0200014b accepted 598 req 1085 cqid 00000006 fate hit ...)

The trace of that run shows the sequence. Line 332 is taken in cycle 598, a snoop to its address is at the
pins in cycle 627 and answered RspIFwdM in cycle 637 (so issued in cycle 631), and the line is forwarded in
cycle 648. Line 383, to the same address, is taken in cycle 710, after the snoop. Partition 0 had a long
backlog, and its requests at the pins in cycles 645 and 661 came after the snoop took effect at the end of
cycle 634. The request of that address in cycle 1085 therefore cannot be line 332's. By the Jacana-WBO
interface, sections Requests and Snoops, an entry is offered from the edge that loads it into the request
register, at most two requests of a partition are offered and not yet sent, and a request loaded up to the
end of cycle t+3 counts as offered. Had line 332 been offered it would have been requested with at most one
other request of its partition ahead of it. It was not offered, so the snoop cancelled it, it left after its
forward, and the request in cycle 1085 is line 383's. The RTL follows the specification and the reference
model accepts the whole trace. The bench was wrong.

The bench had left line 332 between hit and cancel, because nothing older to its address was waiting, and
took the oldest waiting line of the address for the request. It now settles such a line as cancelled as
soon as the specification rules out that it was offered: a second request of its partition at the pins from
cycle t+4 on, or a request of a line taken after cycle t+1. Requests at the pins between cycle t+4 and the
snoop's response are counted when the response is seen. The start that failed is kept as a run of its own in
``make bench`` and ``make model-check``.

A directed case, ``same_line_open`` in ``+test=conflicts``, reaches the state on purpose. With no request
credit, partition 2 holds two dirty evictions offered and a third one to address X waiting behind them, and a
snoop to X forwards the third and leaves it open. A fourth line to X is then taken, and the credits are
released. The bench expects the two offered evictions and then the fourth line to be requested, with the
pull data of the fourth line. With one offered eviction ahead the case expects the opposite: the snooped line
was offered, keeps its hit, is requested second with Bogus pull data, and only then is the fourth line
requested. A copy of the bench with the old decision, built in a scratch folder, fails the case::

    cycle 2295 [conflicts/same_line_open] bench expected fate cancelled after the snoop: line 33 (port 2
    DirtyEvict addr 3ff294faaec8 tag 01000022 accepted 2178 req 2294 cqid 00000042 fate hit ...)
    cycle 2295 [conflicts/same_line_open] no request for the line taken after the snoop: line 34 ...
    cycle 2316 [conflicts/same_line_open] pull data uqid 0b6 carries line 34 (...), the pull was for line 33 (...)

.. list-table::
   :header-rows: 1

   * - run
     - old decision
     - new decision
   * - ``test=random +seed=2``, Verilator start 6
     - fails in cycle 1104
     - passes, model check of 5,111 messages passes
   * - ``test=random``, seeds 1 to 5, starts 1 to 12
     - 59 of 60 pass
     - 60 of 60 pass
   * - ``test=conflicts``, case ``same_line_open``
     - fails in cycle 2295
     - passes
   * - ``make bench`` / ``make model-check``
     - 11 of 11
     - 12 of 12 / 12 of 12

One case stays open. When at most one other request of the partition has gone out since the snoop and no
line taken after it has been requested, the specification still allows both outcomes (the snooped line may
not have been eligible yet), and the bench takes the older line. None of the 60 random runs reached it. The
reference model keeps both states there.
