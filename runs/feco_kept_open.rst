Revision chitose_sdh-feco: KEPT at the opening of an inbound migration
======================================================================

One more fault of the revision's RTL (ID 0x5344_0002) was mended, and the mend was laid out as a
second ECO round on the routed database of the revision's earlier layout (DEF ``6d33e80f``, record
*Revision chitose_sdh-feco: inbound drain and KEPT peak*), which the first round rebuilds
byte-identical.

Fault
-----

KEPT could show the last inbound migration's peak and full bit in the first status copy of the
next one. ``sdh_kept_store`` cleared both on ``inbound_open & ~open_before``, one edge after the
control raised ``inbound_open`` together with the phase, and the status copy takes KEPT beside
STATUS. A copy taken in the first cycle of IN_STREAM therefore showed the new migration open with
the old values. A START_IN taken as soon as it arrives meets that cycle rarely at these clock
ratios, since the crossing's command and status delays are then fixed relative to ``hclk``. One that
waits in the crossing, for example behind an INVALIDATE_SET held by lookups, is taken in a cycle
that the ``clk`` side decides.

The other fields of the copy were read against the registers beside them, at the opening, in between
and at the end of a migration: the cluster states, the phase and the sticky errors change at the
edge of their cause, ``init_done`` and the phase's INIT exit come from one register, and KEPT's count
is the queues' own register sum. No other field lags.

Run before the mend
-------------------

``make drain-progress`` gained the run ``kept_open`` (commit 957548f): clusters 0 and 1 are made
resident, then 40 times one is woken and its next inbound migration opened behind three
INVALIDATE_SET commands held by lookups to their bank. STATUS is read until cmd_pending falls and
KEPT in the next transfer, which must read 0 until the migration's first retire; after RESIDENT
KEPT must read 0x0000_0100, or 0x0000_A000 after a migration that fills a queue. It runs at depths
32 and 48, at 1.0 ns and 833 ps, with seeds 1 to 8. On the revision as laid out, 16 of the 52 drain
runs failed, all of them ``kept_open``:

.. code-block:: text

   drain-progress: depth 32 kept_open 1.0 ns seed 1: FAIL, 1 of 42 KEPT reads at an inbound opening not cleared:
       STATUS 0x00000146 then KEPT 0x00000100 in cycle 44085
   drain-progress: depth 32 kept_open 1.0 ns seed 2: FAIL, 1 of 42 KEPT reads at an inbound opening not cleared:
       STATUS 0x00000149 then KEPT 0x0000a000 in cycle 72549
   drain-progress: depth 32 kept_open 1.0 ns seed 4: FAIL, 2 of 42 KEPT reads ...: STATUS 0x00000149 then KEPT
       0x0000a000 in cycle 72525, STATUS 0x00000146 then KEPT 0x00000100 in cycle 100749
   drain-progress: FAIL, 16 of 52 runs failed

Six of eight seeds failed at 1.0 ns and two of eight at 833 ps, the same at both depths (the two
depths run cycle for cycle alike in this run). Over seeds 1 to 40 at depth 32, 20 seeds failed at
1.0 ns and 14 at 833 ps. Every read after RESIDENT gave the expected value.

Mend
----

The peak register and the full bit clear on the control's ``do_start_in`` (port
``inbound_opening``), the edge at which the phase moves to IN_STREAM, and ``open_before`` is gone. In
that cycle ``inbound_open`` is low, so no line waits and no retire is kept. The change is the
revision's second RTL patch, ``eco/rtl_kept_open.patch`` (commit 41703c3). ``make drain-progress``
on the patched sources passes 52 of 52 runs, and ``make feco-directed-cases`` fails the same 16 runs
on ``tests/cases/late_open_clear.py``, a copy of the revision whose clear comes one edge after the
opening.

Layout
------

A single round of the whole revision from the routed ECO database, as every earlier layout of the
revision was made, gave a worse layout than the one it replaced, although the patch differs by
about 20 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout (6d33e80f)
     - One round with the mend
   * - Setup at SS, hold at FF (flow)
     - +43.0 ps, +17.8 ps
     - +7.0 ps, +17.6 ps
   * - Setup, hold (sign-off, slack and electrical only)
     - +34.7 ps, +17.5 ps
     - +9.9 ps, +9.1 ps
   * - Clock buffers, hold buffers added
     - 465 at the clock stage, 3,139 hold
     - 535, 4,484
   * - Cells added, removed (bounds 10,173 and 481 for that patch)
     - 10,351, 476
     - 11,755, 482

The new cells were placed differently, and with them the clock split by span and the hold repair
(845 shift hold misses before repair, against 436). The layout is therefore made in two rounds
(commits 25a7b3c, 725f109). The first round takes the patches other than
``eco/rtl_kept_open.patch`` onto the routed ECO database and rebuilds ``6d33e80f``; the second
measures the whole revision against the first round's final netlist and lays out the difference with
the same stages:

.. code-block:: text

   registers: 12,471 same, 8 changed, 0 added, 1 removed (u_store.open_before)
   new cells 9 (0.8 um2), 11 routed nets reused, 8 endpoint pins rewired, 15 routed cells swept

Removing ``open_before`` needed one fix: its scan output drove the next link through a hold buffer,
which the netlist stage now moves to the removed flop's scan input. New names take a prefix of their
round (``feco2_cell_*``).

The first two-round layout let the second round's repairs on the routes act on the whole die, as
the first round's do. They changed 217 instances against the first round although the patch's
paths met timing: the shift hold repair padded 206 narrowly met endpoints (84 hold buffers, 22
resized) and the functional repairs changed 49 more, while the flow's final slack stayed +43.0 ps
and +17.8 ps. Its whole sign-off with ``--record`` (commit bda45b0) gave SIGNOFF OPEN with 28
checks passed, setup +34.6 ps and hold +17.5 ps, and cells_added 10,462; its figures were not kept.
The second round now holds every net and cell but its own and the old cells of paths that miss on
the extracted routes (commits db1eb9c, 0ebb23b). With that, the last stage's setup repair changed
nothing but took the wires of three nets that it had tried (GRT-1347), and the extraction stopped on
them as open (RCX-0577); the stages now route such nets again:

.. code-block:: text

   -- repairs on the routes act on 9 cells of the round or of failing paths (0 old), 69748 nets and 73813 cells held
   -- 3 nets without wires after the repair: _11112_ net5442 feco2_net_4
   -- 3 nets to route, 0 of them had wires
   -- 25 instances changed (added 9 removed 16), listed in build/feco/reports/eco_changes.csv
   -- slow   setup  clk               43.0          0.0        0
   -- fast   hold   clk               17.8          0.0        0

The final DEF is ``fc968172``; the first round, which still repairs the whole design, rebuilds
``6d33e80f`` byte-identical. ``make feco`` took 6.5 minutes with every stage of both rounds run.
``make feco-equivalence`` gives EQUIVALENT (exit 0). On the final
netlist ``make feco-scan-flush`` passes (chains 0 to 6 of 1,762 to 1,764 flops, chain 7 of 117, 0
bits wrong), ``make feco-xcheck-final`` passes (410 cycles), and ``make feco-synchronizer-mtbf``
gives 7.2e15 years at 1.0 GHz, all 18 stages LVT. ``make feco-seed-regression`` on the RTL of
41703c3 passed 720 of 720 draws in 17.1 minutes with five side by side; the workload's peaks were 16
lines waiting, the full-queue bit never set, and 20 transactions in flight, as before.

Whole sign-off
--------------

The whole run with ``--record`` at commit 395fc70 on DEF ``fc968172`` ended SIGNOFF OPEN with 28
checks passed and the goals open on the pending row. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42   setup_slack_ns=0.034664 hold_slack_ns=0.017486
   PASS  clocks       16 of 16   clock_slew_ps=37.529 (at most 60)
   PASS  bench 16 of 16, gatesim 24 of 24, coverage 99.436% lines, 99.170% branches
   PASS  mutants      all 100% (30 of 30), control 90% (18 of 20)
   PASS  equiv, rtl, frozen, crossings (14 of 14), structure, macros, grid, lvs, drc, power
   PASS  ir           2.6096% (18.267 mV)
   OPEN  goals        cells_removed 476 (at most 476), cells_moved 53 (at most 587),
                      fail cells_added: 10344 (at most 10220)
   SIGNOFF OPEN chitose_sdh-feco (not signed off): 28 passed; open: goals

The control mutants that survive are 93 (the settle count's start value 4 made 6, a longer hold-off
after a start) and 108 (``bi_count != 0`` taken out of the inbound engine's ``bi_busy``). 108 reads as
equivalent: the queue of back-invalidates only fills or keeps an entry while the port register holds
a transfer, so ``bi_count != 0`` implies ``bi_held``, which ``bi_busy`` already ORs in. Neither was
proved. This run's draw, made on the changed RTL, holds no mutant 110, the earlier run's other
survivor.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout (6d33e80f)
     - This layout (fc968172)
   * - Drain runs (``make drain-progress``)
     - 36 of 52 pass
     - 52 of 52
   * - Setup at SS, hold at FF (sign-off)
     - +34.7 ps, +17.5 ps
     - +34.7 ps, +17.5 ps
   * - Worst clock slew, TT
     - 37.5 ps
     - 37.5 ps
   * - Cells added, removed, moved (against the ECO database)
     - 10,351, 476, 53
     - 10,344, 476, 53
   * - Static drop, VSS
     - 2.61%
     - 2.61%

The interface's INVALIDATE_SET sentence
---------------------------------------

The ``kept_open`` runs also showed that the interface's section Other commands misstated
INVALIDATE_SET: it said that STATUS.phase leaves INVALIDATE and STATUS.cmd_pending falls together,
once the write is queued at the set's bank. In the runs, cmd_pending falls as for every command, once
a status copy taken after the ``clk`` domain took the command reaches ``hclk``, and that copy can
still show INVALIDATE: the control holds the phase there until the write is queued, which lookups
to the bank in every cycle delay. A command written meanwhile is not dropped. It waits in the
crossing, since the control takes no command during INVALIDATE, and is taken once the lookups stop.
The RTL was left as it is (no command or write is lost); the interface now says this in Other
commands and in the row of Where requests meet on commands that wait, and the Registers paragraph
and the cmd_pending field say that cmd_pending falls after the command is taken, not executed.

``make drain-progress`` on the revision's sources at 4ad7795 (the RTL that the correction
describes; 52 of 52 runs passed in 98 s) gave in each of its 32 ``kept_open`` runs 40 of 40 openings
behind invalidations with the phase at INVALIDATE when the third INVALIDATE_SET's cmd_pending had
fallen, and START_IN, written then, was taken in every one of them. From depth 32, 1.0 ns, seed 1:

.. code-block:: text

   drain_progress: kept_open migration 3 sets 57b 4db 07b of bank 3 invalidated by cycle 3485, phase INVALIDATE
   drain_progress: kept_open migration 3 START_IN 0 written in cycle 3497, lookups stopped in cycle 3617,
       STATUS 0x00000149 then KEPT 0x00000000 in cycle 3665

The bench records the phase after the third invalidation of each opening only; single invalidations
without lookups, and the STATUS values read while START_IN waited, are not recorded by it.

Landing checks
--------------

A dry run of the landing checks from a clean clone of 13f21b0, with an empty ``HOME``, passed all 20
steps in 1,768 s. Its revision steps ran the revision's bench, coverage and mutants, ``make
feco-directed`` (the reset report, the throttle and the 52 drain runs), ``feco-directed-cases``
(each failing on its bad input, ``late_open_clear`` among them) and ``feco-reset-latency`` with its
bad inputs.

After the interface's INVALIDATE_SET sentence was corrected (c0035c6, documents only), a dry run
from a clean clone of that commit, with an empty ``HOME``, passed all 20 steps in 1,831 s.

Not run
-------

- ``kept_open`` reads KEPT in the transfer after the STATUS read. A read whose address phase falls
  in the STATUS read's data phase would meet the same copy more often; the bench does not do that.
- The revision's sign-off bench checks every KEPT read for a peak at least its count, but not that
  KEPT reads 0 at an opening; that check stands in the directed run alone.
- The protocol models were not run again: they hold no KEPT word and their patch did not change.
- The revision's hand-off views, ``make signoff`` with the revision as a fifth part and a release
  run: not part of this work.
