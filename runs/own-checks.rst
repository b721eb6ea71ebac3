The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input that must fail it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - divider phase bench
     - partition divider loads 1 instead of 0 on the phase mark (scratch copy of the RTL)
     - 5 of 5 runs fail ("partition 0 phase 11, reference 10")
   * - four-state check
     - H2D credit register keeps its unknown value in reset (scratch copy of the RTL)
     - fails, 6 errors ("h2d crd xx")
   * - scan shift simulation
     - one scan flop's SE tied low in a copy of the routed partition, and tests/cases/scan_part_small_bad.v
     - chain 3 fails on all 1,330 bits
   * - floorplan and scan check
     - tests/cases/check_floorplan_bad.def
     - pytest shows the failure
   * - target check
     - ``tests/cases/targets_*`` (one bad case for each target)
     - pytest shows each failure
   * - reference-model trace checker
     - ``tests/cases/*_bad.trace``
     - pytest shows each rejection
   * - flat timing check
     - copies of the flat functional constraints with clk_link at 800 ps, and with partition 3's clock buffers made slower
     - fails setup, and fails skew

Divider phase report
--------------------

The divider phase runs (``make phase``, ``make phase-gates`` and ``make phase-report``) were run on two bad inputs.
For the first, ``PHASE_EXTRA=+expect_offset=1`` makes the bench expect every divider one phase ahead of
``phase_ref``. For the second, a scratch copy of the routed partition netlist (SHA-256 ``20b5e5a6...``) has an
inverter inserted before the D pin of the flop ``u_clocks.phase[1]``, and ``make phase-report`` took it as
``PHASE_PART_NETLIST`` with ``PHASE_REPORT`` pointing to a scratch file and five gate-level runs (the four deposits
and seed 5). The report generator was also given copies of passing logs with the summary line removed, with the
exit code line removed, with a summary word it cannot read, and with no log at all.

=================================== ============================== ==============================================
Bad input                           Runs                           Result
=================================== ============================== ==============================================
expected phase offset of 1          12 RTL runs                    12 fail from cycle 8, 55,856 to 62,657
                                                                   mismatches each ("partition 0 phase 01,
                                                                   expected 10")
divider bit 1 inverted in the       5 gate-level runs              5 fail from cycle 9, 5,064 to 5,400 mismatches
partition netlist                                                  each ("partition 0 phase 00, expected 10"),
                                                                   the target fails after writing the report
logs without a summary line or      4 logs and one missing log     each listed as failed ("no summary line",
exit code, unreadable, or missing                                  "did not finish", "unreadable summary line",
                                                                   "no log"), generator exit code 1
=================================== ============================== ==============================================

A first try of the netlist case in an empty build folder ran before the kit's cell models had been copied, because
the gate-level target named them in its prerequisites before they were defined. Every run ended with exit code 1
and no summary line, and the report listed each as failed. The gate-level target now stands after those definitions.

Testbench checks
----------------

Each check added to the benches was seen to fail once. The partition bench's checks were run from a scratch copy
of ``tb/wbo_part_tb.sv`` that forces one of the partition's ports for a cycle, chosen by a plusarg, at a moment
that breaks the rule (18 runs of ``seed=1``), and the watchdog from a copy whose limit was cut to 2 us. The
mutant of the snoop result bit was run on a scratch copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - partition bench, 18 checks
     - one forced port per run: clk_slc_out raised in phase 1, request or data send changed before or repeated after its transfer, bad opcode, unknown its transfer", "mem ce 1 we 0 request line or UQID, read address after a grant, mem_we alone, snoop result without a snoop, hit or forward alone, err_rsp with no response or one too many, grants withheld, no lines
     - each run fails on its rule, for example "request changed before addr 3f in cycle g+1 of a grant", "snpres_fwd without snpres_hit", "only 0 lines taken"
   * - snoop result bit low without valid
     - ``result_fwd`` loaded without ``snoop_valid`` (scratch copy of the RTL)
     - both partition runs fail ("snpres_fwd 1 while snpres_valid is 0")
   * - request of a snooped line
     - the bench's old matching rule, in a scratch copy of ``tb/wbo_tb.sv``
     - ``test=conflicts`` fails in case ``same_line_open`` (cycle 2295)
   * - status sample time
     - ``req_seen_q`` inverted (scratch copy of the RTL)
     - ``test=limits`` fails in case ``status_sample``, 68 read for 40 to 42

Layout scripts on a name that matches nothing
---------------------------------------------

The layout scripts look up instances, ports, nets and cells through ``db_inst``, ``db_bterm``, ``db_net`` and
``db_master``, and check each flop pattern of the scan stitching and each query by pattern with
``require_found`` (``flow/lib/db.tcl``, ``flow/lib/scan.tcl``). A session on the placed partition, run by hand,
gave each a name that matches nothing:

=================================================== ===============================================================
Bad input                                           Result
=================================================== ===============================================================
the partition's former synchronizer pattern         stopped: the flop pattern ``*sync*.stage[[]0[]]*`` matches
``*sync*.stage[[]0[]]*`` as a chain end to avoid    nothing
``u_clocks.u_slc_gate.u_missing``                   stopped: no instance named u_clocks.u_slc_gate.u_missing
``clk_slc_missing``                                 stopped: no port named clk_slc_missing
=================================================== ===============================================================

The top's second synchronizer pattern, written without the escaped brackets of the database names, matched none
of its 12 first stages and was removed. The first pattern matches all 12.

Flat timing check
-----------------

The flat timing check (``scripts/flat_check.py``) was run by ``make flat-bad`` at the slow corner on the routed top
(layout SHA-256 ``47396e33dc83``) and partition (``a999550df485``), with the parasitics of their sign-off runs. Each
case is a copy of ``constraints/wbo_flat.func.sdc`` made at run time. In the first, clk_link is cut from 941 to
800 ps, which cuts the divided clocks with it. The second appends ``tests/cases/flat_skew_bad.sdc``, which derates
every clock buffer of partition 3 to twice its delay, early and late, so that its registers are clocked about
100 to 150 ps late against the top's.

========================== ==================== ====================== ========================================================
Case                       Worst setup slack    Largest skew           Lines the check printed
========================== ==================== ====================== ========================================================
passing run (make flat)    80.9 ps (clk_link)   -80.3 ps within        FLAT PASS
                                                clk_link, 32.6 ps
                                                clk_link to clk_trk
clk_link at 800 ps         -60.1 ps (clk_link)  unchanged              "MISS func_slow: group clk_link has 18 failing
                                                                       endpoints, worst -60.1 ps", FLAT FAIL
partition 3's clock        -50.3 ps (clk_link)  -232.3 ps within       "MISS func_slow: skew 133.0 ps between clk_link>clk_trk
buffers at twice their                          clk_link, 133.0 ps     u_part3 is over 100 ps,
delay                                           clk_link to clk_trk    u_rsp_in.valid_q[3]$_SDFF_PP0_/CLK to
                                                                       u_part3/u_response.second_valid$_SDFF_PP0_/CLK", "MISS
                                                                       func_slow: skew -232.3 ps between clk_link>clk_link is
                                                                       over 100 ps, u_part3/u_writer.mem_wdata[64]$_DFF_P_/CLK
                                                                       to u_ram3.u_mem/clk", FLAT FAIL
========================== ==================== ====================== ========================================================

A first skew case set ``set_clock_latency 800`` on the clock pins of partition 3's ``u_table.valid`` registers. The
timer takes a latency on a pin as an ideal clock there and adds it only to the paths that it reports, so the skew
search, which reads the arrival at each clock pin, did not see it. The check failed anyway, because the worst pair
of every domain pair is read again off the timer's setup and hold paths and the two figures must agree: ``MISS
func_slow: skew -4.8 ps between clk_trk u_part3>clk_slc u_part3 is not what the timer's paths give (-690.0)``. The
case now uses derates, which change the arrivals themselves.

The skew figure was also worked by hand from the clock lines of those paths. For the worst clk_link pair at the slow
corner (``u_part7/u_writer.mem_addr[4]`` to the clock of ``u_ram7.u_mem``) the launch clock arrives at 321.2 ps
early and 369.7 ps late, the capture clock at 249.5 ps and 280.9 ps, so the skew is (249.5 + 280.9) / 2 - (321.2 +
369.7) / 2 = -80.3 ps, the figure of the check. The same work on ``u_rsp_in.valid_q[5]`` to
``u_part5/u_response.second_valid`` gives (331.0 + 383.4) / 2 - (302.1 + 347.1) / 2 = 32.6 ps. On the partition
alone, the register pairs that the search found for each pair of clk_trk and clk_slc had exactly as many endpoints as
the timer's path groups between those clocks (for example 5,610 for clk_trk to clk_trk). The clk_link groups hold
more, because they also count paths from and to ports.
