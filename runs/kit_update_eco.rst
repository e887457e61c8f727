Kit update ECO
==============

The kit update bans SLVT sequential cells and four-input AOI and OAI cells and raises wire
capacitance (8% on M1 to M4, 5% on M5 to M7). It was closed by ``make eco`` on the signed-off
database, on the updated platform that ``make kit-update`` writes, and judged with
``signoff run signoff/chitose_sdh_eco.toml``.

Impact on the signed-off layout
-------------------------------

The signed-off database held 634 banned instances (``check-banned-cases`` fails on it):

.. list-table::
   :header-rows: 1

   * - Cells
     - Instances
   * - OAI22x1 (R, L, SL)
     - 522
   * - AOI211x1, AOI22x1
     - 16
   * - SLVT clock gates (ICGx2 to ICGx8DC)
     - 94
   * - SLVT scan flop (SDFHx4) and reset synchronizer flop (DFFASRHQNx1)
     - 2

On the updated extraction alone, the layout flow's own worst setup slack fell from +31.4 ps to
+24.4 ps.

What the ECO did
----------------

.. image:: ../doc/images/chitose_sdh_eco_routed.png
   :alt: The ECO layout, routed (drawn by make doc-pictures)

- ``eco_swap``: the 96 SLVT sequential cells became their LVT twins in place. The 538 AOI and OAI
  cells each became an AO or OA cell and an INVx2 on the same nets. Legalization moved 8 other
  cells, and 1,859 nets were routed again with no violation. Setup in the flow fell to +13.6 ps,
  mostly where a clock gate's enable arrives late: the LVT gate needs more setup time.
- ``eco_repair``: no slew or load repair was needed. Hold repair added 1,489 buffers and resized 331
  cells to bring fast-corner hold from +11.5 ps to the 15 ps margin (+17.3 ps). In the first ECO,
  setup repair aimed at the layout flow's 10 ps and did nothing, because the flow read +13.6 ps.
  Sign-off then read +10.2 ps on that layout (below). The second ECO aims setup repair at 30 ps,
  before and after hold repair, and hold repair keeps that margin. It resized 18 cells (13 of them
  to another threshold flavour) and the flow read +31.2 ps.

.. code-block:: text

   -- 96 SLVT sequential cells swapped to LVT
   -- 538 four-input AOI and OAI cells remapped
   -- 1859 nets to route again, 1321 of them had wires
   -- routed again with no violations
   -- 3555 instances changed (swapped 109 resized 335 moved 8 added 2565 removed 538)

The list of changed instances with their slack before and after is
``build/eco/reports/eco_changes.csv`` (``make eco-changes``). Its worst entries are the swapped
clock gates, for example ``u_fence.entry[26].u_line_gate.u_icg``, whose worst setup slack went from +36.3 ps
to +13.6 ps.

Sign-off
--------

The first ECO's whole run passed every check but ``record``, because ``runs/signoff.csv`` had no
figures for it yet, and a run with ``--record`` on the same layout (commit 6226f48) then gave SIGNOFF
PASS with setup +10.2 ps. The second ECO, with the 30 ps setup aim, was judged by
``signoff run signoff/chitose_sdh_eco.toml --record`` at commit 1cd28d7 (11 minutes):

.. code-block:: text

   PASS  frozen       4 of 4 items passed           (ports, pins, pin order, outline unchanged)
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        7 of 7 items passed           (at most 634 cells removed and 457 moved)
   SIGNOFF PASS chitose_sdh-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout, installed kit
     - First ECO, updated kit
     - Second ECO, updated kit
   * - Banned instances
     - 634
     - 0
     - 0
   * - Setup, func, SS
     - +42.1 ps
     - +10.2 ps (``bi_ready`` to the enable of the back-invalidate clock gate)
     - +37.8 ps (``u_migrate_in.await_head[1]`` to ``u_migrate_in.ready_q``)
   * - Hold, FF
     - +13.4 ps
     - +16.4 ps
     - +16.4 ps
   * - Static drop, VSS
     - 2.62%
     - 2.62%
     - 2.62%
   * - Standard cells
     - 45,771
     - 47,798
     - 47,798 (57.7% of the core)
   * - SLVT share
     - 1.9%
     - 1.6%
     - 1.6%
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 2,565, 538, 426, 8
     - 2,565, 538, 444, 8

A failed check on the first ECO layout: the project's chain trace in the floorplan check reported
all eight chains broken, while the scan flush simulation of the same netlist passed.

.. code-block:: text

   FAIL scan_chains: lengths 229 18 150 199 297 318 223 99, 1533 of 8870 scan flops on chains:
        {chain 0 ends at ''} {chain 1 ends at ''} ...

The trace had only ever run on the stitched placement. On a routed layout a flop's output can feed
a functional repair buffer as well as the next scan input, and the trace followed whichever buffer
came last on the net. It now searches the buffer tree for the one scan input or ``scan_out`` port
that the net reaches. It then passed on both routed layouts (8,870 flops on 8 chains) and failed on
a copy of the signed-off DEF with one scan input unhooked (``make check-scan-cases``).

The own checks pass on the second ECO layout (``make eco-checks``): floorplan and chain trace,
outputs known after reset, the scan flush through all eight chains, the SLVT share and the layout
summary. ``check-banned`` passes on it. The hand-off views of the second ECO database were built
with ``make eco-handoff``, and its LEF is identical to the signed-off one.

The signed-off layout was rebuilt after the ECO scripts were added and gave the same DEF and
netlist, byte for byte.

A ``make signoff`` from a clean clone of commit 11bc97d then rebuilt both layouts from the committed
files, byte-identical to the ones recorded here, ran every own check and both hand-off sets, and
gave SIGNOFF PASS for both configurations, with their figures within the record's bounds.

ECO on the layout of the kept-entry writers
-------------------------------------------

The kept-entry writers (run record *Kept-entry writers for the fenced workload*) changed the
signed-off layout, so the ECO was run again on its database (layout of cf7f7e1). The new layout held
1,466 banned instances: 1,400 four-input AOI and OAI cells and 66 SLVT flops and clock gates.

On the first try, legalizing the 2,800 cells of the remaps moved 1,198 signed-off cells, over the
ECO's goal of 1% of the placed cells. Both ECO stages, and the main flow's ``route_eco`` stage, now
lock every cell that kept its master while they legalize, so only new and resized cells move. The
ECO's goals keep their rules with the new layout's numbers: at most the 1,400 banned AOI and OAI
cells removed, and at most 557 (1% of 55,739) moved.

.. code-block:: text

   -- 66 SLVT sequential cells swapped to LVT
   -- 1400 four-input AOI and OAI cells remapped
   -- 4979 nets to route again, 3579 of them had wires
   -- 1891 instances added, resized or moved and 0 removed
   -- 6157 instances changed (swapped 67 resized 299 moved 1 added 4390 removed 1400)

``signoff run signoff/chitose_sdh_eco.toml --record`` on that ECO layout (run at 2aaf5e0, 12
minutes):

.. code-block:: text

   PASS  frozen       4 of 4 items passed            (ports, pins, pin order, outline unchanged)
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed          (worst slew 0.2732 ns)
   PASS  ir           2 of 2 items passed            (VSS 2.609%, VDD 2.051%)
   PASS  goals        7 of 7 items passed            (1,400 cells removed, 1 moved)
   SIGNOFF PASS chitose_sdh-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout, installed kit (cf7f7e1)
     - ECO layout, updated kit (cf7f7e1)
   * - Banned instances
     - 1,466
     - 0
   * - Setup, func, SS
     - +50.4 ps
     - +41.8 ps
   * - Hold, FF, worst of both modes
     - +12.5 ps
     - +12.7 ps
   * - Static drop, VSS
     - 2.61%
     - 2.61%
   * - Standard cells
     - 55,739
     - 58,729 (61.2% of the core)
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 4,390, 1,400, 366, 1

``make check-macros`` finds all ten macros at their signed-off origins and orientations, and a copy
of the ECO layout with one bank moved by one site fails it. The other own checks pass on the ECO
layout, and the counts and the ten worst slacks of the changed instances are in *ECO changed
instances, excerpt*.
