Functional ECO chitose_sdh-feco
===============================

The revision ``chitose_sdh-feco`` fixes the released RTL's faults H3 (the reset report) and H8 (the
throttle counting kept entries) and makes every synchronizer stage LVT, by a functional ECO on the
routed ECO database (final DEF ``dd232418``). This record gives the reproducers, the design and its
review, the faults that the revision's own checks found on the way, the ECO's runs and the sign-off.

Reproducers on the released RTL
-------------------------------

``make reset-report`` sweeps the fall of ``rst_n`` over clk offsets 0 to 48 after a COMMAND write, with
seven write delays, for six scenarios, and reads both ERROR bits at the fourth hclk edge against the
rule (2,058 cases a period). ``make fence-throttle`` holds the merge head on a fenced set and reaches
16 transactions in flight with 16 kept lines. On the released RTL:

.. code-block:: text

   reset_report:   start_in  1.000 ns:   99 expected 10 read 01 (taken command reported dropped, open migration not reported)
   reset_report:   commit_d0 1.000 ns:   79 expected 00 read 11 (taken command reported dropped, closed migration reported aborted)
   reset_report:   rejected  1.000 ns:   99 expected 00 read 01 (taken command reported dropped)
   reset_report:   clearing  1.000 ns: 0 of 343 cases differ
   reset_report: FAIL, 543 of 2058 cases differ from the rule at 1.000 ns
   reset_report: FAIL, 664 of 2058 cases differ from the rule at 0.833 ns
   fence_throttle: FAIL fn_throttle high in cycle 624 with 16 transactions in flight (FENCE_DEPTH 32), STATUS.fence_count 32
   fence-throttle-seed: FAIL, chitose_sdh_1g2 test=workload seed 7 period 0.833 ns: ERROR cycle 6792: workload:
                        fn_throttle rose after initialization, with 16 active fence entries ...

Every differing reset case has its command already taken on clk, up to about 31 ns before the
reset, while the hclk copy of STATUS still shows it waiting; the ``commit_d0`` cases also show a
migration that had already closed reported as aborted. ``make feco-directed-cases`` runs both on the
released RTL in CI and requires these failures.

Design and review
-----------------

The design (specification, section Revision chitose_sdh-feco) was reviewed before the RTL patch was
written (design review, section Revision design, rows R1 to R8). The review changed the reset report
(one registered reset for the control and the crossing's clk end, a pending pair, host-reset
priority, cmd_pending held until the report) and the queue's depth (R5).

Faults found by the revision's own checks
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Found by
     - Fault
     - Fix
   * - ``make reset-report`` on the patched RTL (15:20)
     - After power-up, a clk reset that began under ``hresetn`` was sighted again when ``hresetn``
       rose, with no report to follow, so the next report was used against the stale sighting:
       the first cmd_dropped was lost and cmd_pending stayed high
     - 5edf3bd: the hclk copy of the reset is not cleared by ``hresetn``, and a report is never
       used in the cycle of a sighting
   * - The released bench's ``reset_clk`` on the patched RTL
     - ERROR read 0 for a command cancelled by a second ``rst_n`` pulse. The commit that made the
       evidence handshake two-phase (344f8e6) named the four-phase handshake as the cause; that was
       not confirmed: the rerun with the two-phase handshake still failed, and the cause was the
       stale sighting above
     - 5edf3bd; the two-phase handshake stays, for its shorter round trip
   * - ``make fence-throttle-seed`` on the single queue of 64
     - The queue filled in cycle 6,648 and ``fn_throttle`` rose in cycle 6,792 with 16 transactions in
       flight: a ready line waited behind a head that waited for its beat
     - cf84c36: two queues, waiting and ready (row R5); the run then passes
   * - The reset-report bench's own rule
     - It took the reset edge from ``dut.rst``; the revision's control is reset one edge later, so 42
       cases at 1.0 ns were judged at the wrong edge
     - The bench takes the edge at the control's own reset input (a6b10e9); all 2,058 cases pass
       at both periods
   * - ``make feco-equivalence``
     - The reference of the patched RTL held an open value (``x Const``): the hclk report note's
       if and else-if became a priority select with an open default
     - 1b086fb and the commit after it: the note written as plain logic

The pipeline protocol model of the two queues passes six sizes and its 20 variants fail as they
must (protocol models, section Revision chitose_sdh-feco). ``make feco-bench`` passes the twelve runs
at seed 1, and ``make feco-reset-latency`` passes with its three bad inputs failing. The X check of
the patched RTL passes (410 cycles). ``make feco-synchronizer-mtbf`` gives the nine synchronizers
7.2e15 years at 1.0 GHz with LVT stages (939 years with RVT first stages).

Patch size
----------

``make feco-measure`` (build/feco/reports/patch_size.txt):

.. code-block:: text

   unit                same  changed   added  removed
   u_cdc                 53       48      45        0
   u_control              0       53       0        0
   u_fence             1533        0       0        0
   u_regs                17       38       0        1
   u_store                0        0    2473        0
   u_xbar              2167       35       0        0
   all                 9784      175    2519        1
   New cells 6,059 (1,327 um2), 496 routed nets reused, 176 endpoint pins rewired,
   2 loads moved to the cut, 444 routed cells swept

Every control register changes only in its reset, which now comes from ``rst_control``; the table's
registers are the same with the cut at ``fence_inbound_open``.

ECO runs
--------

Threads are pinned at 4 (8 for the detailed router), and two clean runs gave the same final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - A
     - A provisional patch (four-entry queue) to build the machinery
     - Unrepaired placement -402 ps on the gate's path into the table; new clock gates 230 ps late on
       a deep leaf. New gates hang two levels above the nearest leaf, sized ICGx3 LVT
   * - B
     - eco/rtl.patch with one queue of 64
     - -1,228 ps unrepaired (new high-fanout nets)
   * - C
     - Two queues; repair of the whole design on placement estimates
     - +41.5 ps, but 5,574 cells added and 9,659 resized, since the estimates read the old routes
       about 30 ps worse than extraction. Rejected
   * - D
     - Repair held to the new cells and nets, then the old cells on failing paths (987)
     - +6.8 ps placed
   * - E
     - Routes and repair; new flops stitched beside their nearest old flop
     - 8,274 hold buffers, mostly on scan links. Chains take their new flops as one run by clock net
   * - F, G
     - Hold in shift first, functional repair last; setup repair keeps every buffer
     - -9.8 ps, then the removals held to the patch's 445
   * - H
     - The revision's constraints in the flow, except the netlist stage
     - With the constraints also in synthesis: -20.2 ps (158 endpoints, ``bi_ready`` into a clock gate
       behind a chain of hold buffers). Synthesis takes the released constraints, as released
   * - I
     - The report note as plain logic (equivalence)
     - Final figures below
   * - J
     - The last setup repair on the extracted routes (margin 50 ps, sizing only)
     - Sign-off had found ``bi_ready`` into the inbound engine's second back-invalidate gate 11.7 ps
       short (2 endpoints) where the flow read -2.1 ps. Flow after the stage: +42.6 ps setup at SS,
       +17.7 ps hold at FF
   * - K
     - New clock buffers' sinks also split by the box they span (30 um half perimeter)
     - See the second whole sign-off below

Whole sign-off
--------------

The first whole run with ``--record``, on run J's database (final DEF ``eac58915``), ended SIGNOFF
FAIL with 27 checks passed. Its figures were not kept in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  clocks   fail slew/func/TT: 67.121 ps (at most 60), u_store.ready_entry[24].held_line[27]$_DFF_P_/CLK; 6 of 12478 pins over
   FAIL  goals    fail cells_removed: 459 (at most 445)
   PASS  slack    setup_slack_ns=0.02482 hold_slack_ns=0.017505
   PASS  equiv, rtl, frozen, crossings, bench (16 of 16), coverage, mutants, gatesim (24 of 24), drc, lvs, ir

The clock slew came from one BUFx8 for 17 queue flops spread over a wide box; run K splits such a
group. The bound of 445 removals was the first patch's measure; the configuration had been read
before it took the current patch's 459 (458 swept cells and one register), which is what the ECO
removed.

The second whole run with ``--record``, on run K's database (final DEF ``1f05667f``), ended SIGNOFF
OPEN: 28 checks passed and the goals are open on one pending row. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42   setup_slack_ns=0.013561 hold_slack_ns=0.017529
   PASS  clocks       16 of 16   clock_slew_ps=35.9
   PASS  equiv, rtl, frozen (4 of 4), crossings (14 of 14), structure, macros (11 of 11)
   PASS  bench 16 of 16, gatesim 24 of 24, coverage (99.43% lines, 99.17% branches)
   PASS  mutants      whole 100%, control 90% (survivors 93 and 109 of the control draw)
   PASS  ir           2.61% (18.3 mV); drc (74 of 368 windows); lvs; grid; power
   OPEN  goals        fail cells_added: 11349 (at most 10245)
   figures: cells_removed 459, cells_moved 35, cells_resized 872, placed_cells 69619, utilisation 67.0%

Splitting the new clock buffers' sinks by span took 539 clock buffers where the bound allowed 137,
and the repairs about 4,745 buffers. The bound stays as the patch's size set it, and the miss is on
the pending list. ``make feco-equivalence`` gives EQUIVALENT (exit 0) on this netlist.

On the same final netlist, ``make feco-scan-flush`` shifts a pattern through all eight chains (chains
0 to 6 of 1,763 flops each, chain 7 of 117, 0 bits wrong) and ``make feco-xcheck-final`` finds every
output known after reset (410 cycles). Run side by side, the two targets raced on the shared cell
model list and the X check failed to start; run alone it passed.

.. code-block:: text

   scan_flush: chain 6, 1763 flops, inverting, 1800 bits compared, 0 wrong
   scan_flush: chain 7, 117 flops, inverting, 3446 bits compared, 0 wrong
   scan_flush: PASS, all 8 chains return the pattern after their length
   xcheck: PASS, 410 cycles checked with every output known

Not run
-------

- ``make feco-seed-regression``: started, and stopped during its bench builds so that the sign-off
  and the landing checks could finish; no draw was judged.
- The revision's hand-off views and their views check, and ``make signoff`` with the revision as a
  fifth part: not written. No clean-clone release run was made, so release 1.4 is not made.
- ``make feco-model`` at its own ``-j 6``: the model's figures come from runs three at a time.
