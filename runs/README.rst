Runs
====

Each row is a run that decided something. The records beside this page give the report lines, the
diagnosis and the fix. Slacks are sign-off's where a sign-off ran, else the layout flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, cells
     - Record
   * - Depth 32, first placement
     - detailed placement
     - +52.6
     - 0
     - not timed
     - not routed
     - not routed
     - 56.2% utilization, 32,476 synthesized
     - *Placement and the choice of fence depth*
   * - Depth 48, placement
     - detailed placement
     - +76.3
     - 0
     - not timed
     - not routed
     - not routed
     - 37,839 synthesized
     - *Placement and the choice of fence depth*
   * - Depth 32, first routed, whole sign-off (failed)
     - GDS, sign-off
     - -833 (scan ports in func)
     - 5,674
     - +5.7
     - 0
     - 0
     - 18,333 um2, 40,663 cells
     - *First routed layout*
   * - Depth 48, scan gates, register file grid
     - GDS, sign-off of slack, power, ir, crossings
     - +66.4
     - 0
     - +12.6
     - 0
     - 0
     - 45,704 cells
     - *Scan port gates and the register file grid*
   * - Depth 48, whole sign-off with record (failed electrical)
     - GDS, whole sign-off
     - +66.4
     - 0
     - +12.8
     - 0
     - 0
     - 57.6% utilization, 45,704 cells
     - *Scan port gates and the register file grid*; slew margins 10% and 20% and a repair round on
       extracted wires each left 7 pins at 0.3223 ns against 0.32 ns (signoff/pending)
   * - Depth 48, scan enable tree repaired, whole sign-off with record (SIGNOFF PASS)
     - GDS, whole sign-off
     - +42.1
     - 0
     - +13.4
     - 0
     - 0
     - 57.2% utilization, 45,771 cells
     - *Slew on the scan enable tree*; *First sign-off*
   * - Kit update ECO on the signed-off database, updated kit, whole sign-off with record (SIGNOFF PASS)
     - GDS, whole sign-off
     - +10.2
     - 0
     - +16.4
     - 0
     - 0
     - 57.7% utilization, 47,798 cells
     - *Kit update ECO*; setup repair aimed at 10 ps did nothing
   * - Second kit update ECO, setup repair aimed at 30 ps, whole sign-off with record (SIGNOFF PASS)
     - GDS, whole sign-off
     - +37.8
     - 0
     - +16.4
     - 0
     - 0
     - 57.7% utilization, 47,798 cells
     - *Kit update ECO*
   * - ``make signoff`` from a clean clone of commit 11bc97d (both configurations, SIGNOFF PASS each)
     - GDS of both layouts, both whole sign-offs, own checks, both hand-off sets
     - +42.1 and +37.8
     - 0
     - +13.4 and +16.4
     - 0
     - 0
     - both final DEFs byte-identical to the recorded layouts
     - *Kit update ECO*; record check compared and passed in both runs
   * - Workload with every snoop fenced, RTL of 1cc5e8a (failed)
     - bench
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - ``fn_throttle`` high in 2,844 cycles, 14 snoops waited
     - *Kept-entry writers for the fenced workload*
   * - Kept-entry writers, depth 48, floorplan (failed)
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 45,985 cells, die 37,107 um2 over the locked 34,758 um2
     - *Kept-entry writers for the fenced workload*
   * - Kept-entry writers, depth 32, writes from the SRAM output
     - GDS, sign-off of slack and electrical
     - +26.1
     - 0
     - +10.4
     - 0
     - 0
     - 53.1% starting utilization, 38,384 cells synthesized
     - *Kept-entry writers for the fenced workload*; the flow read +1.3 ps on the path from
       ``bi_ready`` before 6e431c7
   * - Kept-entry writers with held rows (cf7f7e1), whole sign-off with record (SIGNOFF PASS)
     - GDS, whole sign-off
     - +50.4
     - 0
     - +12.5
     - 0
     - 0
     - 54.4% starting utilization, 60.6% placed, 55,739 cells
     - *Kept-entry writers for the fenced workload*
   * - Kit update ECO on the layout of cf7f7e1, updated kit, whole sign-off with record (SIGNOFF PASS)
     - GDS, whole sign-off
     - +41.8
     - 0
     - +12.7
     - 0
     - 0
     - 61.2% utilization, 58,729 cells
     - *Kit update ECO*; 1,198 cells moved before the legalization locked unchanged cells, 1 after
   * - Release 1.0: ``make signoff`` from a clean clone of cecc00a (both configurations under
       ``--release``, SIGNOFF PASS each)
     - GDS of both layouts, both whole sign-offs, own checks, both hand-off sets
     - +50.4 and +41.8
     - 0
     - +12.5 and +12.7
     - 0
     - 0
     - both final DEFs byte-identical to the recorded layouts, 31 minutes
     - *Release 1.0*
   * - Port buffer on ``scan_en``, RTL of the signed-off layout, separate build folder
     - GDS, the flow's final report
     - +32.0 (flow)
     - 0
     - +13.1 (flow)
     - 0
     - 0
     - port load 0.683 fF against 5.464 fF, one port load against two
     - *Port buffer on scan_en*
   * - First release attempt, ``make signoff`` from a clean clone of 400faff (stopped)
     - both layouts, own checks and hand-off sets; no sign-off verdict
     - not judged
     - not judged
     - not judged
     - 0
     - 0
     - ``SIGNOFF ERROR: CI and releases compare figures with the record``, because ``--record``
       went with ``--release``
     - *Release 1.0*
   * - ``scan_en`` free in the flow's chain hold repair too, both layouts rebuilt in a separate
       build folder (not kept)
     - GDS of both layouts, the flow's final reports
     - not judged
     - not judged
     - same hold buffers
     - 0
     - 0
     - the same five hold buffers at the same places under other names, so neither DEF matched
       release 1.0; the repair now holds ``scan_en`` high
     - *scan_en timed in shift mode*
   * - ``scan_en`` timed in shift mode, both released layouts rebuilt at 98d8050 (byte-identical),
       sign-off of slack and electrical on both
     - GDS of both layouts, sign-off of timing groups
     - +50.4 and +41.8
     - 0
     - +12.5 and +12.7; from ``scan_en`` +22.6 and +25.6
     - 0
     - 0
     - setup from ``scan_en`` +6,227 and +6,211 ps
     - *scan_en timed in shift mode*
   * - Both released layouts with the constraints, bench and model of release 1.1, whole sign-offs
       with record (SIGNOFF PASS each)
     - GDS of both layouts, whole sign-off
     - +50.4 and +41.8
     - 0
     - +12.5 and +12.7
     - 0
     - 0
     - 53,563 timed endpoints (43,414 before ``scan_en`` was timed), 9 exceptions (10)
     - *Release 1.1*
   * - Release 1.1: ``make signoff`` from a clean clone of 1ee028e (both configurations under
       ``--release``, SIGNOFF PASS each), then ``make model``
     - GDS of both layouts, both whole sign-offs, own checks, both hand-off sets, protocol models
     - +50.4 and +41.8
     - 0
     - +12.5 and +12.7
     - 0
     - 0
     - both final DEFs byte-identical to release 1.0, 36 minutes; models 3 min 32 s
     - *Release 1.1*
   * - Derivative ``chitose_sdh-d48`` (``FENCE_DEPTH`` 48, updated kit), floorplan of an outline
       derived from the synthesis report's area, 229.392 x 153.360 um (stopped)
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 53.7% starting utilization, because the report counts the macros at their Liberty area;
       the outline was derived again from the floorplan stage's areas
     - *Derivative FENCE_DEPTH 48, first pass*
   * - Derivative ``chitose_sdh-d48`` (``FENCE_DEPTH`` 48, updated kit), first placement of the
       derived outline
     - detailed placement
     - +15.7 (flow)
     - 0
     - not timed
     - not routed
     - not routed
     - 53.0% starting utilization, 48,298 synthesized; placed drop 3.73% on VDD at the register
       files, over the limit
     - *Derivative FENCE_DEPTH 48, first pass*
   * - Derivative with the M7 straps moved over the register files, to GDS at d6cfe3d, own checks and
       whole sign-off (failed record only)
     - GDS, whole sign-off
     - +44.4 (placed -3.0)
     - 0
     - +12.0
     - 0
     - 0
     - 9,453 um2, 64,676 cells, 59.4% routed utilization; drop 2.79%
     - *Derivative FENCE_DEPTH 48, first pass*
   * - Derivative, the same layout, whole sign-off with record (SIGNOFF PASS)
     - GDS, whole sign-off
     - +44.4
     - 0
     - +12.0
     - 0
     - 0
     - 17 figures written to ``runs/signoff.csv``; mutants 27 of 30 and 17 of 20
     - *Derivative FENCE_DEPTH 48, first pass*
   * - Derivative, the same layout, whole sign-off at a71f96e with the throttle run's kept probes
       (SIGNOFF PASS)
     - GDS, whole sign-off
     - +44.4
     - 0
     - +12.0
     - 0
     - 0
     - record 19 of 19; mutants 30 of 30 and 17 of 20
     - *Derivative FENCE_DEPTH 48, first pass*
   * - Shift-mode hand-off views of the three databases against the router's shift timing at SS and
       FF (probe, before the release)
     - hand-off views
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - setup and hold arcs within 0.11 ps; output arcs 5% short, the derate left to the chip (F4)
     - *Release 1.2*
   * - Release 1.2: ``make signoff`` from a clean clone of 304effc (three configurations under
       ``--release``, SIGNOFF PASS each)
     - GDS of the three layouts, three whole sign-offs, own checks, three hand-off sets with shift
       views
     - +50.4, +41.8 and +44.4
     - 0
     - +12.5, +12.7 and +12.0
     - 0
     - 0
     - the three final DEFs byte-identical to their records, 68 minutes
     - *Release 1.2*
   * - Speed grade ``chitose_sdh-1g2``: the ECO database timed at 833 ps on the updated kit
       (``make eco-retime``)
     - timing of a routed database
     - -132.8
     - -191,094
     - +17.4
     - 0
     - 0
     - 3,277 failing endpoints in 119 classes
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Speed grade, first placement of the derived outline, without and with setup repair before
       the tree
     - detailed placement
     - -82.2, then +26.2 (flow)
     - -477.8, then 0
     - not timed
     - not routed
     - not routed
     - 42,978 synthesized, 53.0% at the start
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Speed grade, first routed layout, whole sign-off (failed ir and reset_clk)
     - GDS, whole sign-off
     - +30.6
     - 0
     - +12.8
     - 0
     - 0
     - VSS 22.8 mV (3.26%) at the upper register file
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Speed grade, register file M7 straps, sign-off of power and ir
     - GDS, power and ir
     - +32.8 (flow)
     - 0
     - +12.7 (flow)
     - 0
     - 0
     - VSS 20.2 mV (2.89%)
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Speed grade, and M8 at 6.4 um, whole sign-off (failed reset_clk)
     - GDS, whole sign-off
     - +35.7
     - 0
     - +11.4
     - 0
     - 0
     - VSS 13.5 mV (1.93%), VDD 9.2 mV
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Speed grade, and LVT synchronizer stages, own checks and whole sign-off with record
       (SIGNOFF OPEN, 25 passed)
     - GDS, whole sign-off
     - +29.9
     - 0
     - +12.6
     - 0
     - 0
     - 59,148 cells, 6.9% SLVT, VSS 13.5 mV; reset_clk, coverage and mutants pending
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Release 1.2 databases after the speed grade's changes: ``make signoff`` from a clean clone of
       608b6de (three configurations under ``--release``, SIGNOFF PASS each)
     - GDS of the three layouts, three whole sign-offs, own checks, three hand-off sets with the arc
       and pin-span checks
     - +50.4, +41.8 and +44.4
     - 0
     - +12.5, +12.7 and +12.0
     - 0
     - 0
     - the three final DEFs byte-identical to their records, 78 minutes
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Views check of the four databases: every functional arc against the router's timing, pin
       spans against the notes
     - hand-off views
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - worst arc difference 0.85 ps (ECO and d48, TT) against the 1 ps tolerance
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Views check of the four databases with the shift views held to the router's shift timing
       (495ce00, 91dc239)
     - hand-off views
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - worst shift arc difference 0.85 ps (ECO and d48, TT), -0.81 ps at SS (d48, ``scan_out[3]``)
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Release 1.2 databases after the shift arc check and the synchronizer procedure: ``make
       signoff`` from a clean clone of e123f73 (three configurations under ``--release``, SIGNOFF
       PASS each)
     - GDS of the three layouts, three whole sign-offs, own checks, three hand-off sets
     - +50.4, +41.8 and +44.4
     - 0
     - +12.5, +12.7 and +12.0
     - 0
     - 0
     - the three final DEFs byte-identical to their records, 87 minutes
     - *Speed grade chitose_sdh-1g2, first pass*
   * - Synchronizer check: tau from the latch's divergence in ngspice runs of the kit's DFFHQNx1 at
       SS (``make synchronizer-mtbf``)
     - transistor-level runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - tau 22.97 ps RVT, 13.34 ps LVT; the seven at 833 ps 0.68 years RVT, 2.8e10 years LVT
     - *Speed grade chitose_sdh-1g2, first pass*
   * - ``reset_clk`` with seeds 1 to 40 at 0.82 to 1.1 ns, before and after the bench's ERROR reads
       at the interface's latency (``make reset-clk-sweep``)
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 63 of 240 runs failed before, 0 after; 35 reads after a 2-cycle pulse with no ``hclk`` edge
     - *Release 1.3*
   * - ``reset_clk``, seeds 1 to 40 at six periods, with both ERROR bits read at the third ``hclk``
       edge (first version of the fix, failed)
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 240 of 240 failed on the cancelled command's cmd_dropped, which comes at the fourth edge
       (design review, row H5)
     - *Release 1.3*
   * - Seed regression: twelve runs, seeds 1 to 20, three RTL configurations (``make
       seed-regression``) at 091241d and at 6a8be2b
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 3 of 720 failed at the first run (``closing`` twice, a bench fault, fixed; ``workload`` seed 7 at
       833 ps, an RTL fault, open), 1 of 720 at 6a8be2b
     - *Release 1.3*
   * - Speed grade, whole sign-off with the fixed bench (091241d), then with ``--record`` (6a8be2b)
     - whole sign-off
     - +29.9
     - 0
     - +12.6
     - 0
     - 0
     - SIGNOFF PASS, 30 and 29 checks; die 35,851 um2 against the goal of 35,852
     - *Release 1.3*
   * - Release 1.3: ``make signoff`` from a clean clone of 6a8be2b (four configurations under
       ``--release``)
     - GDS of the four layouts, four whole sign-offs, own checks, four hand-off sets
     - +50.4, +41.8, +44.4 and +29.9
     - 0
     - +12.5, +12.7, +12.0 and +12.6
     - 0
     - 0
     - the four final DEFs byte-identical to their records, 127 minutes
     - *Release 1.3*
   * - Revision ``chitose_sdh-feco``: reproducers on the released RTL (``make reset-report``,
       ``make fence-throttle``, ``fence-throttle-seed``)
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 543 and 664 of 2,058 reset cases differ (1.0 ns, 833 ps); ``fn_throttle`` high with 16 in
       flight; all pass on the patched RTL
     - *Functional ECO chitose_sdh-feco*
   * - Revision, ECO runs A to K (``make feco``)
     - routed ECO database, GDS
     - +42.6 (flow, J), +14.4 (flow, K)
     - 0
     - +17.7 (J), +16.9 (K)
     - 0
     - 0
     - 6,065 patch cells; 459 removed; 11,349 added at K (539 clock buffers)
     - *Functional ECO chitose_sdh-feco*
   * - Revision, first whole sign-off with ``--record`` (run J's database)
     - whole sign-off
     - +24.8
     - 0
     - +17.5
     - 0
     - 0
     - SIGNOFF FAIL: clock slew at TT (6 pins, 67 ps), cells_removed against the first bound; figures
       not kept
     - *Functional ECO chitose_sdh-feco*
   * - Revision, second whole sign-off with ``--record`` (run K's database, 1f05667f)
     - whole sign-off
     - +13.6
     - 0
     - +17.5
     - 0
     - 0
     - SIGNOFF OPEN, 28 checks; cells_added 11,349 against 10,245 on the pending list
     - *Functional ECO chitose_sdh-feco*
   * - Revision, inbound drain and KEPT peak: ``make drain-progress`` before and after the mend
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 16 of 20 runs fail on the revision as laid out, 20 of 20 pass after the mend; the released
       RTL fails all 20
     - *Revision chitose_sdh-feco: inbound drain and KEPT peak*
   * - Revision, ECO of the mended RTL (``make feco``, DEF 6d33e80f)
     - routed ECO database, GDS
     - +43.0 (flow)
     - 0
     - +17.8 (flow)
     - 0
     - 0
     - 6,041 patch cells; 476 removed; 10,351 added (431 clock buffers)
     - *Revision chitose_sdh-feco: inbound drain and KEPT peak*
   * - Revision, ``make feco-seed-regression`` of the mended RTL, before and after the bench took the
       new rule (e5c89ac, 81ad6fb)
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 120 of 720 failed (``throttle`` and ``backinv``, every draw, the bench's released rule at
       WAIT_COMMIT); then 720 of 720 passed
     - *Revision chitose_sdh-feco: inbound drain and KEPT peak*
   * - Revision, whole sign-off with ``--record`` before the bench took the new rule (6d33e80f)
     - whole sign-off
     - +34.7
     - 0
     - +17.5
     - 0
     - 0
     - SIGNOFF FAIL: bench, gatesim, coverage and mutants on ``throttle`` and ``backinv``, which
       encoded the released WAIT_COMMIT rule; figures not kept
     - *Revision chitose_sdh-feco: inbound drain and KEPT peak*
   * - Revision, whole sign-off with ``--record`` (6d33e80f)
     - whole sign-off
     - +34.7
     - 0
     - +17.5
     - 0
     - 0
     - SIGNOFF OPEN, 28 checks; cells_added 10,351 against 10,205 on the pending list
     - *Revision chitose_sdh-feco: inbound drain and KEPT peak*
   * - Revision, KEPT at the opening: ``make drain-progress`` before and after the mend (957548f,
       41703c3)
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 16 of 52 runs fail on the revision as laid out (``kept_open``, 6 of 8 seeds at 1.0 ns and 2 of
       8 at 833 ps, both depths), 52 of 52 pass after the mend
     - *Revision chitose_sdh-feco: KEPT at the opening of an inbound migration*
   * - Revision with the mend, one round from the routed ECO database (``make feco`` as before;
       discarded)
     - routed ECO database, GDS; sign-off slack and electrical
     - +7.0 (flow), +9.9 (sign-off)
     - 0
     - +17.6 (flow), +9.1 (sign-off)
     - 0
     - 0
     - 6,022 patch cells; 482 removed, 11,755 added (535 clock buffers, 4,484 hold buffers) against
       481 and 10,173
     - *Revision chitose_sdh-feco: KEPT at the opening of an inbound migration*
   * - Revision, two rounds, the second repairing the whole design (725f109)
     - second round on DEF 6d33e80f, GDS, whole sign-off with ``--record``
     - +43.0 (flow), +34.6 (sign-off)
     - 0
     - +17.8 (flow), +17.5 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 28 checks; 217 instances changed by the second round (9 patch cells, 118 hold
       buffers); cells_added 10,462; figures not kept
     - *Revision chitose_sdh-feco: KEPT at the opening of an inbound migration*
   * - Revision, two rounds, the second held to its own cells (0ebb23b, DEF fc968172)
     - second round on DEF 6d33e80f, GDS
     - +43.0 (flow)
     - 0
     - +17.8 (flow)
     - 0
     - 0
     - 25 instances changed by the second round (9 added, 16 of the first round removed)
     - *Revision chitose_sdh-feco: KEPT at the opening of an inbound migration*
   * - Revision, ``make feco-seed-regression`` on the RTL of 41703c3
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 720 of 720 pass, 17.1 minutes with five side by side
     - *Revision chitose_sdh-feco: KEPT at the opening of an inbound migration*
   * - Revision, whole sign-off with ``--record`` (395fc70, DEF fc968172)
     - whole sign-off
     - +34.7
     - 0
     - +17.5
     - 0
     - 0
     - SIGNOFF OPEN, 28 checks; cells_added 10,344 against 10,220 on the pending list
     - *Revision chitose_sdh-feco: KEPT at the opening of an inbound migration*
   * - Revision, ``make drain-progress`` on the sources of 4ad7795, read for STATUS after
       INVALIDATE_SET (interface corrected in c0035c6)
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 52 of 52 pass; in each of the 32 ``kept_open`` runs, 40 of 40 openings found the phase at
       INVALIDATE once the third INVALIDATE_SET's cmd_pending had fallen, and each START_IN written
       then was taken
     - *Revision chitose_sdh-feco: KEPT at the opening of an inbound migration*
   * - Bench with the HRDATA reset check (dab2569), on the RTL and on a copy whose HRDATA resets to 1
     - RTL bench runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12 of 12 pass on the RTL; 12 of 12 fail on the copy (all passed with the bench of 392307a);
       landing checks 21 of 21 in 2,075 s
     - *Bench: HRDATA in reset*
