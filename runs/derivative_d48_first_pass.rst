Derivative FENCE_DEPTH 48, first pass
=====================================

The derivative ``chitose_sdh-d48`` is the released RTL at ``FENCE_DEPTH`` 48, built on the updated
kit in an outline derived from its own netlist. This run took it from synthesis to GDS at commit
d6cfe3d with ``make d48-pass``, which also ran the own checks on its layout and one whole
``signoff run signoff/chitose_sdh_d48.toml``. The layout flow took about 7 minutes from floorplan to GDS at
four threads (eight in detailed routing), and the sign-off run 19 minutes.

Every check of the sign-off passed but one: the record check failed because ``runs/signoff.csv`` had
no row for the new configuration. A second whole run on the same layout, with ``--record``, wrote
that row and gave SIGNOFF PASS, with the same figures (runs table). ``make d48-final`` in a clean
clone of dad7cd4, with an empty ``build/``, rebuilt the netlist and the layout byte-identical (final
DEF MD5 ``893a5fc3…``, netlist ``ec9edb1e…``).

Synthesis and outline
---------------------

Synthesis on the updated platform left out the 97 cells that it bans, so no SLVT flip-flop and no
four-input AOI or OAI was mapped. ``make d48-check-banned-synth`` found none among 48,298 cells.

.. code-block:: text

   synth: 97 banned cells of build/d48/kit_update/asap7/banned_cells.txt left out
   synth: chitose_sdh from 15 files  SDH_FENCE_DEPTH=48
   cells 48308
   area 18643.589
   synth: 48298 standard cells, SLVT share 8.5%

The outline follows from the floorplan stage's areas (specification, section Derivative outline):
core 232.308 x 153.360 um, die 236.628 x 157.680 um (37,311.5 um2), starting utilization 53.0%. The
first outline was derived from the synthesis report's area, 18,643.6 um2 with the macros at their
Liberty area (11,466.2 um2). Its floorplan stage, stopped after the report, measured the cells and
macros from their LEF views and gave 53.7%:

.. code-block:: text

   -- cell area 7177.4 um2, macro area 11704.0 um2
   -- core 229.392 x 153.360 um, die 233.712 x 157.680 um, starting utilization 53.7%

The outline was then derived again from these areas, which the floorplan check also uses (design
review, E2).

Register file supply
--------------------

The first placement of the new outline passed timing and failed the placed static drop.

.. code-block:: text

   -- VDD static drop 3.73% over 15 bumps, limit 3.0%
   -- VSS static drop 1.04% over 12 bumps, limit 3.0%
   FAIL: static drop 3.73% over the 3.0% limit

The lowest voltages were at the two register files (0.6065 V against 0.6283 V in the cells around
them). At the released M7 strap offset the nearest VDD strap ran 2 um west of them, so only one of
their M6 straps had a via to M7, where the released outline has thirteen. The derivative's M7 straps
start 0.3 um from the core's west edge, which puts a strap of each rail across each register file.
The grid stage now counts the vias and fails below eight a rail. At the released offset it fails as
it must (``u_migrate_in.u_buffer_high.u_rf has 0 VDD vias from M6 to M7``).

.. list-table::
   :header-rows: 1

   * - M7 offset
     - VDD vias at each register file
     - Placed drop, VDD
     - Placed drop, VSS
   * - 3.125 um (released)
     - 1
     - 3.73%
     - 1.04%
   * - 0.3 um
     - 13
     - 1.14%
     - 1.08%

Placement and timing
--------------------

At the slow corner after placement, with scan flops, clock gates, OCV and uncertainty in, clk closed
at -3.0 ps (9 endpoints, -13.9 ps in all), within the 50 ps that this pass allows. The worst paths
were not the fence table's place-and-shift loop but its marking of kept entries behind inbound beats,
from an entry's held line to the ``behind`` flags, with 904 ps of cell delay and 49 ps of wire.

.. code-block:: text

      slack     cell     wire  start                                    end
       -3.0    904.3     49.2  u_fence.entry[9].held_line[1]$_DFF_P_    u_fence.behind[10]$_SDFF_PP0_
       -2.2    904.0     48.8  u_fence.entry[9].held_line[1]$_DFF_P_    u_fence.behind[11]$_SDFF_PP0_

The place-and-shift loop into the 50 entries had +69 ps (``u_fence.entry[46].held_line[28]``), and
the lookup window from the west pins +384 ps at its first register (``u_lookup.ready``). The lookup
outputs had +216 ps at ``lk_req_ready``.

After the tree, global routing had no overflow. Repair on the global routes took clk from -10.4 ps to
+26.8 ps at SS and hold from -5.2 ps to +15.0 ps at FF. The chains' hold repair read the shift
constraints as they are, with ``scan_en`` free. Detailed routing ended with no violation, and the
slew and load repair on the extracted routes found nothing within its margins.

Routed, the worst setup path runs from the crossbar's read head to bank 0's address (+30.6 ps in the
flow, +44.4 ps in sign-off), and the worst hold path from bank 0's kept state to bank 3's kept data
(+12.3 ps in the flow, +12.0 ps in sign-off).

.. code-block:: text

   -- slow   setup  clk               30.6          0.0        0
   -- fast   hold   clk               12.3          0.0        0
   -- slow setup from scan_en: slack 6221.5 ps at scan_out[7]
   -- fast hold from scan_en: slack 16.2 ps at u_fence.entry[22].held_slot[4]$_DFF_P_/SE

Sign-off
--------

.. code-block:: text

   signoff run signoff/chitose_sdh_d48.toml
   PASS  rebuilt      1 of 1 items passed         (IR feed points of this outline)
   PASS  bench        16 of 16 items passed       (twelve runs at depth 48)
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed         (lines 99.8%, branches 99.3%)
   PASS  mutants      2 of 2 items passed         (all 90%, control 85%)
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed       (setup +44.4 ps SS, hold +12.0 ps FF)
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed         (2.79%, 19.5 mV)
   PASS  constrained  19 of 19 items passed       (57,099 timed endpoints)
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for chitose_sdh-d48: run once with --record, and commit it
   SIGNOFF FAIL chitose_sdh-d48 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   signoff run signoff/chitose_sdh_d48.toml --record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chitose_sdh-d48: 29 passed; not applicable: frozen, antenna, levels, faults, record

By class: function (design, bench, coverage, mutants, gatesim, equivalence, rtl) passed; timing
(slack, clocks, sdc, constrained, exceptions, corners, parasitics, electrical) passed; layout
(placement, macros, grid, routing, power, ir, drc, lvs) passed; lock, rebuilt and goals passed;
record failed in the first run and wrote its figures in the second. Frozen, antenna, levels and
faults have nothing to judge.

Own checks
----------

``make d48-pass`` ran these on the derivative's layout, and each passed: the floorplan check (53.0%
in its band of 1.5 points, core 1.515 times as wide as high, banks, register files, keep-outs, pin
sides and layers), the chains on the stitched and the routed layout (1,504 to 1,505 flops in chains
0 to 6, 99 in chain 7, 10,632 in all) with the unhooked-input case failing as it must, the
four-state checks of the RTL at depth 48 and of both netlists, the scan flush of the routed netlist,
the SLVT share (8.5% of 48,298 synthesized cells, 2.0% of 64,676 routed), the banned cells of both
netlists (none), and the layout summary.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released layout, depth 32 (installed kit)
     - Derivative, depth 48 (updated kit)
   * - Die
     - 226.638 x 153.360 um, 34,757 um2
     - 236.628 x 157.680 um, 37,312 um2
   * - Synthesized cells
     - 40,514
     - 48,298
   * - Routed standard cells
     - 55,739
     - 64,676
   * - Utilization, start and routed
     - 54.4%, 60.6%
     - 53.0%, 59.4%
   * - Setup clk, SS (sign-off)
     - +50.4 ps
     - +44.4 ps
   * - Hold, FF (sign-off)
     - +12.5 ps
     - +12.0 ps
   * - Static IR drop, worst rail
     - 2.61%
     - 2.79%

Not run or not met
------------------

The derivative has no die area goal yet and no release run. Its hand-off views were built once
after this pass (``make d48-handoff``, every view and the view check passing), outside the sign-off. Its outline is not
frozen, so a later netlist change moves it. The sign-off's DRC checks a sample of the die's windows,
as for the released block.

The derivative's mutant draw differs from the released block's, because more table entries exist. In
both runs above it caught 27 of 30 in the whole RTL and 17 of 20 in the control logic, above the bars
of 26 and 14. The three control survivors are the equivalent ones of the test plan (section Mutants).
The three others lay in table entries above position 33, which no run reached during a migration (a
slot bit of entry 39, the slot clock gate of entry 41, and the marking of kept entries behind a beat
in entry 36). The ``throttle`` run now places kept entries there (a71f96e, design review E5), and
``signoff run --only mutants`` then caught 30 of 30 at depth 48 and at depth 32. A third whole run of
the derivative, at a71f96e on the same layout, compared with the recorded figures and gave SIGNOFF
PASS with 30 of 30 and 17 of 20.

.. code-block:: text

   signoff run signoff/chitose_sdh_d48.toml
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chitose_sdh-d48: 30 passed; not applicable: frozen, antenna, levels, faults
