Release 1.2
===========

Release 1.2 is commit 304effc. From a clean clone of it, beside the locked limits, with an empty
``build/``, ``make signoff`` rebuilt the three databases from the committed files, ran the own checks
on each layout, built and checked the three hand-off sets, and ran ``signoff run --release`` on the
three configurations. All three gave SIGNOFF PASS, with nothing on the pending list and the record
check passing. The run took 68 minutes of wall time (4,099 s), beside a CI dry run of the same commit
for its first 13 minutes.

The two released databases and the derivative came out byte-identical to the layouts that their
records were written on, so no new record was needed. The figures of ``chitose_sdh`` and
``chitose_sdh-eco`` in ``runs/signoff.csv`` come from release 1.1, those of ``chitose_sdh-d48`` from the
whole run with ``--record`` on the derivative's first-pass layout (d6cfe3d).

.. list-table::
   :header-rows: 1

   * - Database
     - Final DEF
     - Routed netlist
     - Synthesized netlist
     - As recorded
   * - ``chitose_sdh``
     - ``82bd7541…``
     - ``d1f86e2f…``
     - ``d2deea76…``
     - yes, release 1.0 and 1.1
   * - ``chitose_sdh-eco``
     - ``dd232418…``
     - ``7faabb05…``
     - ``d2deea76…``
     - yes, release 1.0 and 1.1
   * - ``chitose_sdh-d48``
     - ``893a5fc3…``
     - ``43454cd8…``
     - ``ec9edb1e…``
     - yes, first pass (d6cfe3d)

What changed since 1.1
----------------------

- The derivative's locked limits hold its die area goal, at most 37,312 um2, which its 37,311.5 um2
  meets.
- ``make signoff`` has a release part for each database. The derivative's part has no ECO, and
  ``make d48-signoff`` runs it alone. The three sign-offs run one after another, and the target
  fails with any of them.
- Each database gets shift-mode timing views, one corner a session, and the views check compares
  their scan arcs with the integration notes. The notes gain a section on the derivative.
- Every bench time-out names what the run waited for. The RTL and the layouts are unchanged.

Verdicts
--------

.. code-block:: text

   signoff run signoff/chitose_sdh.toml --release
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed         (30 of 30, control 18 of 20)
   PASS  slack        42 of 42 items passed       (setup +50.4 ps, hold +12.5 ps)
   PASS  constrained  19 of 19 items passed       (53,563 timed endpoints)
   PASS  ir           2 of 2 items passed         (VSS 2.608 %, VDD 2.051 %)
   PASS  goals        5 of 5 items passed         (34757 at most 34758)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/chitose_sdh_eco.toml --release
   PASS  frozen       4 of 4 items passed         (0 changes to ports, pins, pin order, outline)
   PASS  mutants      2 of 2 items passed         (30 of 30, control 18 of 20)
   PASS  slack        42 of 42 items passed       (setup +41.8 ps, hold +12.7 ps)
   PASS  goals        7 of 7 items passed         (1400 at most 1400 removed, 1 at most 557 moved)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/chitose_sdh_d48.toml --release
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed         (equals build/d48/pnr/power_sources.toml)
   PASS  mutants      2 of 2 items passed         (30 of 30, control 17 of 20)
   PASS  slack        42 of 42 items passed       (setup +44.4 ps, hold +12.0 ps)
   PASS  constrained  19 of 19 items passed       (57,099 timed endpoints)
   PASS  ir           2 of 2 items passed         (VSS 2.7921 %, VDD 2.6257 %)
   PASS  goals        5 of 5 items passed         (37312 at most 37312)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh-d48: 30 passed; not applicable: frozen, antenna, levels, faults

The goals item prints the die area rounded; its figure is 37,311.50 um2.

Own checks
----------

Every own check of ``make signoff`` passed on each layout, and each bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - ``chitose_sdh``
     - ``chitose_sdh-eco``
     - ``chitose_sdh-d48``
   * - Floorplan, pins, chains (``check-floorplan``, ``check-scan``, ``check-scan-final``)
     - 17, 18 and 18 passed
     - 18 passed on the final layout
     - 17, 18 and 18 passed
   * - Macros against the signed-off layout
     -
     - 10 at their origins and orientations
     -
   * - Scan flush
     - 8 chains
     - 8 chains
     - 8 chains (1,504 to 1,505 flops, and 99)
   * - Four-state, RTL and netlists
     - 410 cycles, every output known
     - 410 cycles
     - 410 cycles
   * - SLVT share, synthesized and routed
     - 4.4% and 1.4%
     - 1.2%
     - 8.5% and 2.0%
   * - Banned cells of the updated kit
     - 1,466 (the bad case)
     - 0
     - 0 in both netlists
   * - Hand-off views (``check-views``)
     - PASS, 36 scan arcs on 17 pins in each shift view
     - PASS
     - PASS

The bad cases that failed as they must: an unhooked scan input on both layouts that are laid out
from the netlist, a bank moved by one site, the signed-off netlist against the banned list, and, on
the hand-off sets of ``chitose_sdh`` and ``chitose_sdh-d48``, a dropped LEF pin, an extra ``rst_n``
arc, a shift view without the setup arc of ``scan_en`` and a shift view given as a functional one.
The ECO's hand-off set is checked but gets no bad cases of its own.

.. code-block:: text

   final_report_shift   -- slow setup from scan_en: slack 6209.6 ps at scan_out[7]
   (chitose_sdh)        -- fast hold from scan_en: slack 25.0 ps at u_fence.entry[5].held_slot[3]$_DFF_P_/SE
   final_report_shift   -- slow setup from scan_en: slack 6221.5 ps at scan_out[7]
   (chitose_sdh-d48)    -- fast hold from scan_en: slack 16.2 ps at u_fence.entry[22].held_slot[4]$_DFF_P_/SE

Views against the router's timing
---------------------------------

Before the release run, the arcs of the new shift views were compared at SS and FF with the router's
own shift-mode timing of each database, with each port's budget set to 0. The setup and hold arcs
equal the router's derated slack less the block's clock uncertainty, within 0.11 ps. The
clock-to-output and combinational arcs equal the router's timing with the derates switched off, so
they are short by the block's 5% cell derate. The functional views behave the same way.

.. list-table::
   :header-rows: 1

   * - ``chitose_sdh``, shift, rising data (ps)
     - View at SS
     - Router at SS
     - View at FF
     - Router at FF
   * - ``scan_en`` to ``clk``, setup
     - 1172.50
     - 1172.50
     - 542.85
     - 542.85
   * - ``scan_in[0]``, hold
     - 142.95
     - 142.95
     - 98.05
     - 98.05
   * - ``clk`` to ``scan_out[0]``, max
     - 429.24
     - 450.45
     - 232.74
     - 244.27
   * - ``hclk`` to ``scan_out[7]``, max
     - 245.20
     - 257.59
     - 125.25
     - 131.62

The views were left as written, and the integration notes require the chip to derate the block's cell
by 1.05 and 0.95, with which the output arcs came within 1 ps of the router (design review, row F4).
This comparison is not part of any check.

Not run
-------

- ``make model`` was not run in this clone. The protocol models and the RTL are those of release 1.1,
  where they passed.
- The DRC deck of the sign-off command checks a sample of windows in each run: 74 of the die's 368
  in the released outline and 77 of 384 in the derivative's.
- The comparison of the views with the router's timing above was not repeated in this run.
