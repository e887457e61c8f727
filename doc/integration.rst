Chitose-SDH integration notes
=============================

Chitose-SDH is delivered as a flat hard block in ASAP7 that sits between the home node on its west
edge and the three CPU clusters on its east edge, with its configuration registers on the SoC's AHB-Lite
fabric to the south. The planned outline is about 221 um by 147 um, a plan estimate that the first
synthesis will replace. Every port and register is described in *Chitose-SDH interface*, and the block
itself in *Chitose-SDH specification*. This page lists what you must provide around the block and what
you receive from it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Functional
     - Scan shift
   * - ``clk``
     - west
     - 1.0 GHz
     - 100 MHz
   * - ``hclk``
     - south
     - 250 MHz
     - 100 MHz

The two clocks are asynchronous to each other, and the block synchronizes everything that passes
between them. Port budgets count from the mean clock arrival at the block's registers, so you must
balance the chip's clock to that arrival, which the Liberty views give as the clock latency. Hold
``scan_en`` low in functional mode, because it also opens every clock gate.

Resets
------

The two resets are independent. ``rst_n`` is asserted asynchronously and released through the block's
own synchronizer, two ``clk`` edges later. ``hresetn`` must be asserted and released synchronously to
``hclk``, as AHB-Lite requires.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - At once, ``lk_req_ready`` and ``mi_ready`` fall, every valid output falls and ``fn_throttle``
       rises, so no transfer is accepted during reset. Every cluster becomes AWAKE, and the fence
       table, replay queue and every lookup, beat and back-invalidate in flight are lost. After
       release the directory is cleared, while lookups are already accepted. A command waiting in the
       crossing is cancelled (ERROR.cmd_dropped), and an open migration is reported
       (ERROR.migration_aborted).
   * - ``hresetn``
     - The AHB registers and ERROR are cleared and a command still in the crossing is cancelled. A
       command already taken by the ``clk`` domain runs to its end. Lookups, migrations and the
       directory are not affected. A transfer in the first ``hclk`` cycle after release is served.

Start both clocks before you release either reset, because ``rst_n`` needs ``clk`` edges to be
released. You can release the resets in either order. Software must not write its first command until
STATUS.clk_reset reads 0 and STATUS.init_done reads 1, which is the case about 256 ``clk`` cycles after
``rst_n`` rises. The home node can offer lookups as soon as ``lk_req_ready`` rises.

Because a ``clk`` reset forgets which clusters are collapsed, you must wake every collapsed cluster
(an outbound migration to AWAKE) before you assert ``rst_n``.

The Liberty views carry only those reset arcs that the block's own constraints check against a
clock, as listed below. ``rst_n`` has no arc, because the block bounds only its own path from the pin
to the synchronizer and checks no hold on it. Treat ``rst_n`` as asynchronous at the chip level too.
Its assertion needs no timing, and its release is synchronized inside the block. ``hresetn`` has the
setup and hold arcs of the AHB slave's registers, which take it as their synchronous reset, and no arc
for the ``clk`` synchronizer that it also feeds. That path is bounded inside the block on the
assumption that ``hresetn`` arrives within its input delay of the south edge. The ``hclk`` setup arc
alone allows a later arrival, so you must keep ``hresetn`` within that budget at the block's pin.

.. list-table:: Reset arcs in the Liberty views
   :header-rows: 1

   * - Pin
     - Block constraint
     - Arcs in the Liberty views
   * - ``rst_n``
     - at most 500 ps from the pin to both synchronizer stages, no hold check
     - none
   * - ``hresetn``
     - input delay to ``hclk`` at the AHB slave's registers
     - ``setup_rising`` and ``hold_rising`` to ``hclk``
   * - ``hresetn``
     - at most 3000 ps from the ``hclk`` edge to the ``clk`` synchronizer, no hold check
     - none

Home node obligations
---------------------

The home node must observe these rules. The block does not check them.

- Match every response by ``lk_rsp_txid``. A fenced lookup is answered after it is woken, so its
  response can overtake those of later lookups. There is no response ready, and you must take a
  response in every cycle.
- Allocate a fence (``fn_alloc_*``, line address bits 39 to 6) for every transaction that you send to a
  migrating cluster, and retire it (``fn_retire_*``) when the transaction completes.
- Allocate the fence within D cycles of the lookup response on which you start the transaction. If the
  response is valid in cycle r, the allocation must be at the port no later than cycle r + D, where D is
  the drain time that software gives with COMMIT.
- Send no allocation in a cycle that follows a cycle in which ``fn_throttle`` was high. The table has
  two spare entries for the allocations that you can still send before you see the throttle, and an
  allocation beyond them is dropped.
- Wake a collapsed cluster before you reset the ``clk`` domain.

Cluster obligations
-------------------

- A collapsing cluster stays awake and answers its own snoops until STATUS shows it RESIDENT. Until
  then every lookup reports all its cores.
- An accepted back-invalidate means that the cluster has invalidated those lines before it answers
  any later snoop. The cluster must report when every back-invalidate is complete, including any dirty
  data written back, because software waits for that before COMMIT.
- A waking cluster must treat a miss in its own snoop filter as a possible hit, and check its L3,
  until it has accepted the beat with ``mo_last``. The block always ends the outbound stream with that
  beat.

Migration sequences
-------------------

COMMAND takes the code in bits 2 to 0, the cluster in bits 5 to 4 and the argument in bits 26 to 16.
The values below are for cluster c. Check STATUS.cmd_rejected and ERROR after each command.

Inbound (collapse)
~~~~~~~~~~~~~~~~~~

1. Read STATUS and check that the phase is IDLE, cluster c is AWAKE and cmd_pending is 0.
2. Write COMMAND = ``(c << 4) | 1`` (START_IN). Wait until STATUS shows cluster c MIGRATING_IN.
3. Tell the cluster to stream its snoop filter. It sends one beat per occupied set and ends with
   ``mi_last``. Dropped entries come back to it as back-invalidates.
4. Wait until STATUS.phase reads WAIT_COMMIT (3).
5. Wait until the cluster reports every back-invalidate complete and the home node has taken its dirty
   data.
6. Write COMMAND = ``(D << 16) | (c << 4) | 3`` (COMMIT), with D at least the home node's longest delay
   from a lookup response to the allocation that follows it.
7. Wait until STATUS shows cluster c RESIDENT and the phase IDLE. ``lk_req_ready`` is low during the
   closing step that precedes this.
8. The cluster can now power-collapse.

Outbound (wake-up)
~~~~~~~~~~~~~~~~~~

1. Power up the cluster, with its filter rule for misses in force.
2. Read STATUS and check that the phase is IDLE, cluster c is RESIDENT and cmd_pending is 0.
3. Write COMMAND = ``(c << 4) | 2`` (START_OUT). From now on every lookup reports all cores of c, and
   the home node fences its transactions to c.
4. The cluster takes the outbound stream up to and including the beat with ``mo_last``.
5. Wait until STATUS shows cluster c AWAKE and the phase IDLE. The cluster can then rely on its filter.

Ports by edge
-------------

Every port is driven by BUFx2_ASAP7_75t_L and loaded with 5 fF in the block's constraints. The external
delays below are the part of the 1.0 ns or 4.0 ns cycle that you own outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay (ns)
     - Output delay (ns)
   * - ``lk_req_*``, ``lk_rsp_*``
     - west
     - 0.35
     - 0.30
   * - ``fn_*``
     - west
     - 0.45
     - 0.30
   * - ``mi_*``, ``mo_*``, ``bi_*``
     - east
     - 0.55
     - 0.50
   * - ``ahb_*``, ``hresetn``
     - south
     - 1.6
     - 1.6
   * - ``scan_*``
     - south
     - 1.6
     - 1.6

``clk`` enters on the west edge and ``hclk`` on the south edge. ``rst_n`` is asynchronous and has no
budget. Its edge is not yet fixed.

The home node launches a lookup from its own coherence compare and uses the response in the same slot
of its pipeline. That is why the lookup budgets give 65% of the cycle to the home node and leave 35%
inside the block.

Power and IR drop
-----------------

Static IR drop adds up along the supply path, from the package through the chip's grid to the bumps
above the block and then through the block's own grid. The block's limit of 3% per rail (18.9 mV at
0.63 V) is measured from the bump feed points to its cell rails, so it is the block's share of the
chip's budget and not the whole of it. You must keep the drop down to those bumps within the rest of
the chip's budget.

The block's analysis assumes VDD and VSS bumps each on a 50 um pitch, staggered, feeding its M9 straps
under 16 um pads, and 4 mW for each bank macro and 1.5 mW for each buffer macro. If the chip's bump
array differs, the block's IR result must be run again. M8 and M9 inside the outline carry only the
block's power.

Hand-off views
--------------

``make handoff`` builds the views below under ``build/handoff/``, one set for the database signed
off on the original kit (``signoff/``) and one for the ECO database on the updated kit (``eco/``). The
names are the same in both folders.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``chitose_sdh.gds``
     - standard cells and wiring; the ten macros are empty cells named after their LEF macros
       (``fakeram_256x128``, ``fakeregfile_64x64``), because the kit gives them no layout. The chip
       merge must supply their layout.
   * - Abstract
     - ``chitose_sdh.lef``
     - outline, pins and obstructions, the same for both databases
   * - Timing
     - ``chitose_sdh_ss.lib``, ``chitose_sdh_tt.lib``, ``chitose_sdh_ff.lib``
     - one corner each, written without the port drive cell
   * - Netlist
     - ``chitose_sdh.v``
     - final routed netlist
   * - Parasitics
     - ``chitose_sdh_ss.spef``, ``chitose_sdh_tt.spef``, ``chitose_sdh_ff.spef``
     - from the router's extraction with the kit's rules (one rule set, so the three files hold the
       same wires), not from the sign-off command's own extraction
   * - Constraints
     - ``chitose_sdh_func.sdc``, ``chitose_sdh_shift.sdc``
     - one per mode

Each Liberty view is written in a session that holds only its own corner, so that the fast view keeps
its own clock-to-output and hold is not hidden at the chip level. The reset pins carry exactly the
arcs listed under Resets, which ``make handoff`` checks in every view.

No port arc passes through a macro, because every path between a port and a macro has a register on
it. The macros reach the views through two figures of ``clk``: its minimum period, which counts the
register paths into and out of them, and its longest clock tree path, which ends at a macro's clock
pin. ``fakeram_256x128`` and ``fakeregfile_64x64`` have a typical Liberty view only, which every
corner reads, so these two figures are estimates in every view, and the library comment of each view
says so.

Kit update
----------

After first sign-off a kit update arrives. It bans SLVT flip-flops and every four-input AOI and OAI
cell, and raises wire capacitance by 8% on M1 to M4 and by 5% on M5 to M7, in both the placement
estimates and the extraction. The block treats every SLVT sequential cell (flip-flops, scan flops,
latches and clock gates) as banned. A four-input AOI or OAI is a cell of either family whose
Liberty view has four inputs (AOI22, AOI31, AOI211, OAI22, OAI31, OAI211 and the compound
A2O1A1I and O2A1O1I cells), in every flavour. ``make kit-update`` applies the update to a copy of
the installed platform under ``build/kit_update/asap7``: the banned cells are marked ``dont_use`` in
its Liberty files and listed in ``banned_cells.txt``, and the capacitance of its wire estimates and
extraction rules is raised. Every other file of the copy is a link to the installed kit.

The block is re-closed by an ECO on the signed-off database (``make eco``), with the outline, pins
and macro placement fixed:

1. Each SLVT sequential cell is swapped for its LVT twin, which has the same pin shapes, so its
   wires stay as routed.
2. Each four-input AOI or OAI becomes its non-inverting AO or OA cell of the same flavour and an
   INVx2, on the same nets. The new cells are legalized and their nets routed again.
3. Slew, setup and hold are repaired on the extraction with the updated rules. Slew, load and hold
   keep the margins of the layout flow, and setup repair aims at 30 ps, before and after hold
   repair. The touched nets are routed again.
4. The database is filled, reported in both modes, streamed and compared with the signed-off one.

No banned instance may remain (``make check-banned``), and every target must still hold. The ECO's
sign-off configuration judges the new layout on the updated platform's Liberty and extraction
rules, with the outline, ports and pins frozen against the signed-off layout. The macros are not
among the frozen items, so ``make check-macros`` compares the master, origin and orientation of each
of the ten macros in the ECO layout with the signed-off one and fails on any difference.

For you, the LEF does not change, so the chip floorplan stays as it is. The GDS, netlist, Liberty and
SPEF views change and must be taken from ``build/handoff/eco/`` (``make eco-handoff``). The same
folder holds ``chitose_sdh_eco_changes.csv``, which lists every instance that the ECO added,
removed, swapped, resized or moved, with its worst setup and hold slack before (signed-off
database, installed kit) and after (ECO database, updated kit). A removed instance is timed after
at the new driver of its output net.
