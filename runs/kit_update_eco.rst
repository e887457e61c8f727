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
- ``eco_repair``: no slew or load repair was needed and setup stayed above the flow's 10 ps margin.
  Hold repair added 1,489 buffers and resized 331 cells to bring fast-corner hold from +11.5 ps to
  the 15 ps margin (+17.3 ps).

.. code-block:: text

   -- 96 SLVT sequential cells swapped to LVT
   -- 538 four-input AOI and OAI cells remapped
   -- 1859 nets to route again, 1321 of them had wires
   -- routed again with no violations
   -- 3537 instances changed (moved 8 swapped 96 resized 330 added 2565 removed 538)

The list of changed instances with their slack before and after is
``build/eco/reports/eco_changes.csv`` (``make eco-changes``). Its worst entries are the swapped
clock gates, for example ``u_fence.entry[26].u_line_gate.u_icg``, whose worst setup slack went from +36.3 ps
to +13.6 ps.

Sign-off
--------

The first whole run of the ECO configuration passed every check but ``record``, because
``runs/signoff.csv`` had no figures for it yet. The run with ``--record`` on the same layout (commit
6226f48, 18 minutes) then gave ``SIGNOFF PASS chitose_sdh-eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with the ECO's goals (at most 634 cells removed and 457 moved)
among its passes. The lines below are from the first run.

.. code-block:: text

   PASS  frozen       4 of 4 items passed           (ports, pins, pin order, outline unchanged)
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  record       (no figures recorded yet for chitose_sdh-eco)

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout, installed kit
     - ECO layout, updated kit
   * - Banned instances
     - 634
     - 0
   * - Setup, func, SS
     - +42.1 ps
     - +10.2 ps (``bi_ready`` to the enable of the back-invalidate clock gate)
   * - Hold, FF
     - +13.4 ps
     - +16.4 ps
   * - Static drop, VSS
     - 2.62%
     - 2.62%
   * - Standard cells
     - 45,771
     - 47,798 (57.7% of the core)
   * - SLVT share
     - 1.9%
     - 1.6%
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 2,565, 538, 426, 8

The own checks pass on the ECO layout (``make eco-checks``): floorplan and chain trace, outputs
known after reset, the scan flush through all eight chains, the SLVT share and the layout summary.
The hand-off views of the ECO database were built with ``make eco-handoff``; its LEF is identical to
the signed-off one.

Left open: the setup slack of +10.2 ps at SS is thin. It sits on the input path from ``bi_ready``
to a clock gate's enable, which the specification keeps direct so that a beat can leave in every
cycle. The ECO's setup repair did not act on it, because the flow read it at +13.6 ps, above its
10 ps margin.
