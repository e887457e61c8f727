Release 1.1
===========

Release 1.1 is commit 1ee028e. From a clean clone of it, beside the locked limits, with an empty
``build/``, ``make signoff`` rebuilt both layouts from the committed files, the ECO included, ran
the own checks, built both hand-off sets and ran ``signoff run --release`` on both configurations.
Both gave SIGNOFF PASS, with nothing on the pending list and the record check passing. The run
took 36 minutes of wall time. In the same clone ``make model`` then passed in 3 minutes 32 seconds,
and ``make -C model variants`` gave a counterexample for each of its nine variants in 6 minutes 23
seconds.

Both final DEFs came out byte-identical to release 1.0 (MD5 ``82bd7541…`` signed-off,
``dd232418…`` ECO). The figures in ``runs/signoff.csv`` were written by whole runs with ``--record``
on the same layouts with the constraints and bench of this release (runs table), and the release
runs compared against them.

What changed since 1.0
----------------------

No bench run and no protocol model found a fault of the released RTL (design review, rows D1 to
D8). The RTL, the layout flow's results and both databases are therefore those of release 1.0, and
there is no functional ECO and no third configuration.

- ``scan_en`` is timed in shift mode, on its 1.6 ns south-edge budget. Both layouts meet it (hold
  from the port +22.6 ps and +25.6 ps at FF), so no ECO stage was needed. The chains' hold repair
  still holds the port high, which keeps both layouts as they were. The shift-mode final report
  gives the paths from ``scan_en`` and fails when none is timed. Run record *scan_en timed in shift
  mode*.
- The testbench drives review cases C7 and C8: ``+test=one_bank`` (lookups of one bank in every
  other cycle and in every cycle during an inbound stream) and a kept-order part of
  ``+test=backinv``, which also replays the pipeline model's counterexample 7. The replay run became
  a part of ``+test=fence``, since the sign-off takes twelve runs at most.
- The pipeline protocol model follows the kept stage, the writers with their held rows and claims,
  the crossbar's queues, the row list and the dropped-entry queue, at two banks of one set each, in
  four sizes. Five new variants each give a counterexample.
- The interface states the per-bank rate of kept writes, the merge rate with lookups of one bank in
  every other cycle, what lookups in every cycle stop, the bank of a set, and one rule for the order
  of two kept entries of one set, where it had given two. The integration notes state what the chip
  must give ``scan_en``.
- The equivalence target is ``make equivalence``.

Verdicts
--------

.. code-block:: text

   signoff run signoff/chitose_sdh.toml --release
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed         (all 100%, control 90%)
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed       (setup +50.4 ps, hold +12.5 ps)
   PASS  constrained  19 of 19 items passed       (53,563 timed endpoints)
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/chitose_sdh_eco.toml --release
   PASS  bench        16 of 16 items passed
   PASS  frozen       4 of 4 items passed         (ports, pins, pin order, outline)
   PASS  mutants      2 of 2 items passed         (all 100%, control 85%)
   PASS  slack        42 of 42 items passed       (setup +41.8 ps, hold +12.7 ps)
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed         (1,400 cells removed, 1 moved)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant draws differ between the configurations. The ECO's control draw caught 17 of 20, against
the bar of 14.

Own checks
----------

Every own check of ``make signoff`` passed, and each bad case failed as it must: the floorplan,
pins, macros and chains on both layouts, the four-state checks of the RTL and the netlists, the scan
flush, the SLVT share, the banned cells (1,466 on the signed-off layout, none on the ECO layout), the
macros against the signed-off layout, and the hand-off views of both databases (a dropped pin and an
extra ``rst_n`` arc fail).

.. code-block:: text

   final_report_shift   -- slow setup from scan_en: slack 6209.6 ps at scan_out[7]
                        -- fast hold from scan_en: slack 25.0 ps at u_fence.entry[5].held_slot[3]$_DFF_P_/SE
   make model           models: all passed (five checks, 3 min 32 s)

Not run
-------

- The DRC deck of the sign-off command checks 74 of the die's 368 windows in each run.
- The hand-off Liberty views carry no arc on ``scan_en``, so the chip's own timing of the port is
  not checked here.
