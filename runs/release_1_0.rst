Release 1.0
===========

Release 1.0 is commit cecc00a. From a clean clone of it, beside the locked limits, with an empty
``build/``, ``make signoff`` rebuilt both layouts from the committed files, the ECO included, ran
the own checks, built both hand-off sets and ran ``signoff run --release`` on both configurations.
Both gave SIGNOFF PASS, with nothing on the pending list and the record check passing. The run
took 31 minutes of wall time: 10 for the builds, checks and views, 10 for the first
sign-off and 12 for the second.

Both final DEFs came out byte-identical to the layouts recorded in *Kept-entry writers for the
fenced workload* and *Kit update ECO* (MD5 ``82bd7541…`` signed-off, ``dd232418…`` ECO), so the
figures in ``runs/signoff.csv``, written by the whole runs with ``--record`` on those layouts, are
this run's too. A release run compares its figures with that record and cannot write it.

Verdicts
--------

.. code-block:: text

   signoff run signoff/chitose_sdh.toml --release
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed         (lines 99.8%, branches 99.3%)
   PASS  mutants      2 of 2 items passed         (all 100%, control 90%)
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        42 of 42 items passed       (setup +50.4 ps, hold +12.5 ps)
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed         (VSS 2.61%)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/chitose_sdh_eco.toml --release
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       4 of 4 items passed         (ports, pins, pin order, outline)
   PASS  mutants      2 of 2 items passed         (all 100%, control 90%)
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed       (setup +41.8 ps, hold +12.7 ps)
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed         (VSS 2.61%)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        7 of 7 items passed         (1,400 cells removed, 1 moved)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

Every own check of ``make signoff`` passed, each with its bad case failing as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Signed-off layout
     - ECO layout
   * - Floorplan, pins, macros and chains (``check-floorplan``, ``check-scan``, ``check-scan-final``)
     - 17 and 18 items passed; an unhooked scan input fails
     - 18 items passed
   * - Outputs known after reset, four-state (``xcheck``)
     - RTL, synthesized and final netlists pass
     - final netlist passes
   * - Scan flush through all eight chains
     - passes
     - passes
   * - SLVT share
     - 4.4% of 40,514 synthesized, 1.4% of 55,739 placed
     - 1.2% of 58,729
   * - Banned cells of the updated kit
     - 1,466 (the check fails, as it must)
     - none
   * - Macros against the signed-off layout (``check-macros``)
     - all ten in place
     - all ten in place; a bank moved by one site fails
   * - Hand-off views (``check-views``)
     - pass; a dropped pin and an extra ``rst_n`` arc fail
     - pass; the LEF equals the signed-off one

Not run
-------

- The DRC deck of the sign-off command checks 74 of the die's 368 windows in each run.
- The Murphi protocol models (``make model``) were not run. They do not cover the kept-entry writers.
- The first attempt at this run stopped after the own checks with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``, because ``make signoff`` passed
  ``--record`` together with ``--release``. Commit cecc00a drops ``--record`` there.
