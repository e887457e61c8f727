Revision chitose_sdh-feco: inbound drain and KEPT peak
======================================================

Two faults of the revision's RTL (ID 0x5344_0002) were mended, and the revision was laid out again
by a functional ECO on the routed ECO database (final DEF ``dd232418``) from the mended patch. The
revision's first layout (ECO run K, final DEF ``1f05667f``, record *Functional ECO chitose_sdh-feco*)
is rebuilt by ``make feco`` at commit 38432b6; its scripts are those of the new layout, so none is
left unused.

Faults
------

An inbound migration never reached WAIT_COMMIT while the home node kept snooping. The control moved
from IN_DRAIN to WAIT_COMMIT only on the inbound engine's ``idle``, which is low while a kept entry
is in the table, the queues, the kept stage or a writer, or any back-invalidate waits. Every fenced
retire during the migration makes a kept entry, and the lookups are held only in the closing step,
after COMMIT. With a fenced lookup in every cycle the retires came faster than the writers drained
them, and with a lookup every other cycle into full sets and ``bi_ready`` high in 30% of the cycles
the dropped kept entries came faster than the port took them. The released RTL has the same
condition.

KEPT could read one more line waiting than its peak. The peak register took a new record of the
queues' count one edge after the count, and the status copy took both side by side.

Runs before the mend
--------------------

``make drain-progress`` (directed bench ``tests/drain_progress_tb.sv``) on the revision as laid out,
at commit 6ac68c0, 16 of 20 runs failing:

.. code-block:: text

   depth 32 full_rate seed 1: FAIL, WAIT_COMMIT not read within 20000 cycles of START_IN with the lookups going on,
       phase IN_DRAIN at +20056, STATUS 0x00200244, KEPT 0x0000a020, fn_throttle high 8180 cycles, backlog 8181
   depth 32 rated_rate seed 1: FAIL, WAIT_COMMIT not read within 20000 cycles ..., phase IN_DRAIN at +20056,
       STATUS 0x001f0258, KEPT 0x0000a01f, fn_throttle high 13992 cycles, backlog 4134;
       1 of 173 KEPT reads break peak >= count ...: 0x00001c1d in cycle 805 (count 29 above peak 28)
   depth 48 full_rate seed 1: FAIL, WAIT_COMMIT not read within 20000 cycles ..., STATUS 0x00310244
   depth 48 rated_rate seed 3: FAIL, WAIT_COMMIT not read within 20000 cycles ..., STATUS 0x00320246
   depth 32 kept_peak seed 1: FAIL, 2 of 135 KEPT reads break peak >= count ...: 0x00000809 in cycle 1377 (count 9 above peak 8)
   depth 32 kept_peak seed 2: FAIL, 4 of 134 KEPT reads ...: 0x00000102 in cycle 585, 0x00000708 in cycle 1401
   depth 32 kept_peak seed 5: FAIL, 2 of 135 KEPT reads ...: 0x00000d0e in cycle 2409 (count 14 above peak 13)
   depth 32 kept_peak seed 7: FAIL, 2 of 136 KEPT reads ...: 0x00000b0c in cycle 2089 (count 12 above peak 11)
   drain-progress: FAIL, 16 of 20 runs failed

All twelve ``full_rate`` and ``rated_rate`` runs failed at both depths. ``kept_peak`` first ran with
its bursts at fixed cycles, and its three seeds passed: a new record of the count lasts a few cycles
against a STATUS copy renewed every 24 to 28 cycles, and no copy fell in one. The bursts now start at
a random phase, and four of eight seeds catch the lag. The revision's bench with its new KEPT check
stopped its ``workload`` run on ``KEPT 00000506: 6 lines waiting above the peak of 5``. When the
lookups stopped, the home node's backlog (about 8,200 transactions in ``full_rate``) retired in
about 14,000 cycles and WAIT_COMMIT followed within 367 cycles, so the block drained once the load
ended.

Mend
----

The inbound engine reports ``drained``: the beat with ``mi_last`` written and every back-invalidate
of the beats accepted. It leaves out the kept entries and their back-invalidates, and the port
register marks whether its transfer carries a beat's drops. IN_DRAIN moves to WAIT_COMMIT on
``drained``. The closing step is unchanged and still waits for every kept entry and back-invalidate
with the lookups held. KEPT gives the larger of the peak register and the count. The interface, the
integration notes and the specification state the new rule, and what software checks before COMMIT
(the back-invalidates accepted before it read WAIT_COMMIT).

The mended RTL (commit 17b9f3a) passes all 20 drain runs. In ``full_rate`` at depth 32, seed 1:

.. code-block:: text

   drain_progress: full_rate WAIT_COMMIT read 256 cycles after START_IN, with lookups going on
   drain_progress: full_rate closing: RESIDENT read 252 cycles after COMMIT (bound 631), lk_req_ready low 218 cycles
   drain-progress: PASS

``make feco-directed-cases`` fails the drain runs on the released RTL and on a copy of the revision
whose peak is the peak register alone (``tests/cases/lagging_peak.py``).

The message protocol model takes the new rule (commit 9c88ed6). Its six sizes pass and every variant
fails (protocol models, section Revision chitose_sdh-feco); at commit 7fc6e89 ``make feco-model`` took
1.9 minutes and ``make feco-model-variants`` 1.7 minutes. Its budgets are finite, so it shows the
earlier WAIT_COMMIT safe but cannot show either rule's progress under steady snoops.

Bench
-----

The revision's bench still inferred the released rule at WAIT_COMMIT. The first seed regression of
the mended RTL (720 runs, 17.6 minutes with six side by side) failed ``throttle`` and ``backinv`` in
all 120 of their draws, at all three configurations:

.. code-block:: text

   chitose_sdh-feco test=throttle seed 1 period 1 ns: ERROR cycle 17472: STATUS shows WAIT_COMMIT with a back-invalidate of set 1846 not yet sent
   chitose_sdh-feco test=backinv seed 1 period 1 ns: ERROR cycle 4880: STATUS 001f0366 while the back-invalidate of a
       written kept entry waits, expected 31 fence entries and phase IN_STREAM or IN_DRAIN

In both the block read WAIT_COMMIT with kept entries left, 18 lines in the queues in ``throttle``
and a kept entry's back-invalidate waiting in ``backinv``, as the new rule allows. The bench's reference model now requires at
WAIT_COMMIT only the beats merged and their back-invalidates sent and accepted, and settles kept
entries at the end of the closing step or where the ports show them. The checks of kept entries that
followed WAIT_COMMIT moved to after RESIDENT (commit 81ad6fb). Copies of the RTL that reach
WAIT_COMMIT with a beat's transfer unsent, unaccepted or held at the merge head fail ``backinv``.
``make feco-seed-regression`` at that commit then passed:

.. code-block:: text

   seeds 1-20 (20), 720 runs, 0 failed, 15.2 min with 6 runs side by side
   chitose_sdh-feco (designs/chitose_sdh_feco.json, clk 1 ns): 240 runs, 0 failed
   chitose_sdh-feco-d48 (build/feco/designs/d48.json, clk 1 ns): 240 runs, 0 failed
   chitose_sdh-feco-833 (build/feco/designs/1g2.json, clk 0.833 ns): 240 runs, 0 failed

Over its ``workload`` runs the queues held at most 16 lines (15 at 1.0 ns and at depth 48), the
full-queue bit was never set, and at most 20 transactions were in flight.

ECO
---

``make feco`` from the routed ECO database, about 8 minutes. Patch measure:

.. code-block:: text

   unit                same  changed   added  removed
   u_cdc                 53       48      45        0
   u_control              0       53       0        0
   u_fence             1533        0       0        0
   u_migrate_in        3585        1       2        0
   u_regs                17       38       0        1
   u_store                0        0    2473        0
   u_xbar              2167       35       0        0
   all                 9784      175    2521        1
   New cells 6,041 (1,329 um2), 461 routed nets reused, 176 endpoint pins rewired,
   2 loads moved to the cut, 475 routed cells swept

The flow's final report gave +43.0 ps setup at SS and +17.8 ps hold at FF in the functional mode.
The ECO changed these instances (``build/feco/reports/feco_changes.csv``):

.. list-table::
   :header-rows: 1

   * - Change
     - First layout (run K)
     - This layout
   * - Added
     - 11,349 (539 clock buffers)
     - 10,351 (6,041 of the patch, 431 clock buffers, 3,139 hold buffers, 416 rebuffers, the rest
       remapped cells)
   * - Removed
     - 459
     - 476
   * - Resized
     - 872
     - 698
   * - Moved
     - 35
     - 12

This layout also swapped 1,167 cells to another Vt. The bounds follow the patch as before (commit e5c89ac): at most 476 removed and 6,041 + 137 + 4,027 =
10,205 added. The clock buffers again exceed their share (431 against 137), so cells_added stays on
the pending list with this layout's figure. The final DEF is ``6d33e80f``; ``make feco`` at commit
e5c89ac kept every stage, since the content of their inputs had not changed. ``make
feco-equivalence`` gives EQUIVALENT (exit 0). On the final netlist, ``make feco-scan-flush`` passes
(chains 0 to 6 of 1,763 or 1,764 flops, chain 7 of 117, 0 bits wrong), ``make feco-xcheck-final``
passes (410 cycles), the 18 synchronizer stages are LVT, and ``make feco-synchronizer-mtbf`` gives
7.2e15 years at 1.0 GHz as before.

Whole sign-off
--------------

The first whole run with ``--record`` on DEF ``6d33e80f``, at commit e5c89ac before the bench took
the new rule, ended SIGNOFF FAIL: its layout, logic and timing checks passed (setup +34.7 ps, hold
+17.5 ps), and bench, gatesim, coverage and mutants failed on ``throttle`` and ``backinv`` as above.
Its figures were overwritten by the second run.

The second whole run with ``--record``, at commit 81ad6fb on the same database, ended SIGNOFF OPEN
with 28 checks passed and the goals open on the pending row. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42   setup_slack_ns=0.034665 hold_slack_ns=0.017486
   PASS  clocks       16 of 16   slew/func/TT: 37.533 ps (at most 60); port skew clk 0.0439 ns at SS (at most 0.05)
   PASS  bench 16 of 16, gatesim 24 of 24, coverage 99.437% lines, 99.17% branches
   PASS  mutants      all 100% (30 of 30), control 90% (18 of 20, one more proved equivalent)
   PASS  equiv, rtl, frozen, crossings (14 of 14), structure, macros, grid, lvs, drc, power
   PASS  ir           drop/VSS 2.6096% (18.3 mV), drop/VDD 2.0516%
   OPEN  goals        cells_removed 476 (at most 476), cells_moved 53 (at most 587),
                      fail cells_added: 10351 (at most 10205)
   SIGNOFF OPEN chitose_sdh-feco (not signed off): 28 passed; open: goals

The two control mutants that survive are 93 (the settle count's start value 4 made 6, a longer
hold-off after a start) and 110 (the crossing's command payload taken while no request is raised,
from a hold register that is stable before the request). Both read as equivalent; neither was
proved. The first layout's run left 93 and 109.

Before and after, on the revision's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (1f05667f)
     - This layout (6d33e80f)
   * - Drain runs (``make drain-progress``)
     - 4 of 20 pass
     - 20 of 20
   * - Seed regression, twelve runs, 720 draws
     - not judged
     - 720 pass
   * - Setup at SS, hold at FF (sign-off)
     - +13.6 ps, +17.5 ps
     - +34.7 ps, +17.5 ps
   * - Worst clock slew, TT
     - 35.9 ps
     - 37.5 ps
   * - Cells added, removed
     - 11,349, 459
     - 10,351, 476
   * - Static drop, VSS
     - 2.61%
     - 2.61%

Landing checks
--------------

A dry run of the landing checks from a clean clone of 27a6ff6, with an empty ``HOME``, passed all 20
steps in 1,349 s. Its revision step ran ``make feco-directed`` (the reset report, the throttle and the
20 drain runs on the revision), ``feco-directed-cases`` (each failing on its bad input, the released
RTL and the lagging peak) and ``feco-reset-latency`` with its bad inputs, and its function step the
revision's bench, coverage and mutants. The dry run of 7fc6e89 passed in 1,465 s.

Not run
-------

- The revision's hand-off views, ``make signoff`` with the revision as a fifth part and a release
  run: not part of this work, as in the first layout's record.
- The released databases keep the released RTL and its WAIT_COMMIT rule; they were not changed.
