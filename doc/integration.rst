Chitose-SDH integration notes
=============================

Chitose-SDH is delivered as a flat hard block in ASAP7 that sits between the home node on its west
edge and the three CPU clusters on its east edge, with its configuration registers on the SoC's AHB-Lite
fabric to the south. The die is 226.638 um by 153.360 um (34,757 um2), fixed since the RTL freeze,
and holds eight fakeram_256x128 SRAMs and two fakeregfile_64x64 register files. Every port and
register is described in *Chitose-SDH interface*, and the block itself in *Chitose-SDH
specification*. This page lists what you must provide around the block and what you receive from
it. Four databases are delivered: the one signed off on the installed kit, the ECO database that
closes the kit update on the same outline and pins (see Kit update and ECO database), the
derivative ``chitose_sdh-d48``, whose fence table is 48 entries deep and which is laid out on the
updated kit in an outline of its own (see Derivative chitose_sdh-d48), and, from release 1.3, the
speed grade ``chitose_sdh-1g2`` with ``clk`` at 1.2 GHz, also on the updated kit in an outline of
its own (see Speed grade chitose_sdh-1g2).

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
balance the chip's clock to that arrival, which the Liberty views give as the clock latency.

Ports by edge
-------------

Every port, the clocks included, is driven by BUFx2_ASAP7_75t_L and loaded with 5 fF in the block's
locked sign-off limits. The external delays below are the part of the cycle that you own outside
the block, and hold is checked with an external delay of 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``lk_req_*`` in, ``lk_req_ready`` and ``lk_rsp_*`` out
     - west
     - ``clk``
     - 0.35
     - 0.30
   * - ``fn_alloc_*``, ``fn_retire_*`` in, ``fn_throttle`` out
     - west
     - ``clk``
     - 0.45
     - 0.30
   * - ``mi_*``, ``mo_*``, ``bi_*``
     - east
     - ``clk``
     - 0.55
     - 0.50
   * - ``ahb_*``, ``hresetn``
     - south
     - ``hclk``
     - 1.6
     - 1.6
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - ``clk``
     - 1.6
     - 1.6
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ``hclk``
     - 1.6
     - 1.6

``clk`` enters on the west edge and ``hclk`` on the south edge. ``rst_n`` enters on the west edge
beside ``clk``, because the reset synchronizer runs on ``clk`` and its output reaches the whole
``clk`` domain. It is asynchronous and has no budget.

Pins on the west and east edges are on M4, and pins on the south edge on M5. The north edge, which
the bank row takes, has none. On the west edge the ``lk_`` pins come first from the north, then
``clk`` and ``rst_n`` at mid-height, then the ``fn_`` pins. On the east edge the ``mi_`` pins stand
just below the register files, above the ``bi_`` and then the ``mo_`` pins. On the south edge the
``scan_`` pins come first from the west, then ``hclk`` and ``hresetn``, then the ``ahb_`` pins. The
LEF gives every pin's position.

The home node launches a lookup from its own coherence compare and uses the response in the same slot
of its pipeline. That is why the lookup budgets give 65% of the cycle to the home node and leave 35%
inside the block (*Chitose-SDH specification*, section Port budgets).

Pin positions
-------------

Each database's LEF gives the position of every pin. The table below gives the span of each group
of pins, from the centre of its first pin to the centre of its last, measured along its edge from
the die's south-west corner. The ECO database keeps the released block's pins. The derivative and
the speed grade keep the edges, layers and order of the pins, but every position moves with their
own outlines, so you must take the positions from each database's own LEF. Each hand-off target
fails if its database's LEF differs from the database's column by more than 0.001 um, lacks the
pins of a group or has a pin in no group.

.. list-table:: Pin spans along the edges
   :header-rows: 1

   * - Pins
     - Edge
     - Released block (um)
     - ``chitose_sdh-d48`` (um)
     - ``chitose_sdh-1g2`` (um)
   * - ``lk_*``
     - west
     - 82.908 to 144.156
     - 85.212 to 148.188
     - 84.060 to 145.212
   * - ``clk``, ``rst_n``
     - west
     - 73.692 to 73.788
     - 75.708 to 75.804
     - 74.652 to 74.748
   * - ``fn_*``
     - west
     - 20.796 to 61.020
     - 20.412 to 58.908
     - 23.388 to 67.164
   * - ``mi_*``
     - east
     - 62.748 to 92.988
     - 65.628 to 97.308
     - 64.188 to 95.100
   * - ``bi_*``
     - east
     - 32.508 to 62.652
     - 38.652 to 65.532
     - 35.964 to 64.092
   * - ``mo_*``
     - east
     - 18.876 to 32.412
     - 20.316 to 33.852
     - 19.548 to 33.084
   * - ``scan_*``
     - south
     - 18.204 to 67.932
     - 18.972 to 70.908
     - 18.492 to 57.660
   * - ``hclk``, ``hresetn``
     - south
     - 83.676 to 83.772
     - 87.420 to 87.516
     - 85.116 to 85.212
   * - ``ahb_*``
     - south
     - 90.684 to 192.636
     - 94.716 to 201.084
     - 92.220 to 195.900

Resets
------

The two resets are independent. ``rst_n`` is asserted asynchronously and released through the block's
own synchronizer, two ``clk`` edges later. ``hresetn`` must be asserted and released synchronously to
``hclk``, as AHB-Lite requires. What each reset alone does is given in *Chitose-SDH interface*,
section Resets, and summarized below.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - During reset
     - After release
   * - ``rst_n``
     - ``lk_req_ready`` and ``mi_ready`` are low, ``lk_rsp_valid``, ``mo_valid`` and ``bi_valid`` are
       low and ``fn_throttle`` is high from the moment ``rst_n`` falls, so no transfer is accepted.
       Every cluster becomes AWAKE, and the fence table, replay queue and every lookup, beat and
       back-invalidate in flight are lost. The AHB slave keeps working. STATUS.clk_reset reads 1 and
       STATUS.phase reads INIT, and a write to COMMAND is dropped and sets ERROR.cmd_dropped.
     - The directory is cleared (256 cycles, or more when lookups take the banks). Lookups are
       accepted as soon as ``lk_req_ready`` rises, and report no cores because every cluster is
       AWAKE. The data outputs of the ``clk`` ports read zero until their first transfer. Commands
       wait in the crossing until the clear ends. A command that was waiting in the crossing at the
       reset is cancelled (ERROR.cmd_dropped), and an open migration is reported
       (ERROR.migration_aborted).
   * - ``hresetn``
     - The AHB registers and ERROR are cleared, and ``ahb_readyout`` is high, ``ahb_resp`` is OKAY
       and ``ahb_rdata`` is zero. A command still in the crossing is cancelled and never executed.
       A command already taken by the ``clk`` domain runs to its end. Lookups, migrations and the
       directory are not affected.
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rises is served.

Observe these rules around the resets:

- Start both clocks before you release either reset, because ``rst_n`` needs ``clk`` edges to be
  released. You can release the resets in either order.
- Software must not write its first command until STATUS.clk_reset reads 0 and STATUS.init_done
  reads 1, which is the case about 256 ``clk`` cycles after ``rst_n`` rises.
- Because a ``clk`` reset forgets which clusters are collapsed, you must wake every collapsed
  cluster (an outbound migration to AWAKE) and let no migration be open before you assert
  ``rst_n``.
- After a reset that cut a migration (ERROR.migration_aborted), every transaction that the home
  node sent to the migrating cluster must complete before software writes START_IN again. A
  cluster whose outbound migration was cut must treat every filter miss as a possible hit until it
  has been collapsed and woken again.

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

Clock-domain crossings
----------------------

The two domains meet only in the crossing unit (``u_cdc``), and ``rst_n`` enters the ``clk`` domain
through the reset synchronizer (``u_rst_sync``). Every synchronizer has two stages.

.. list-table::
   :header-rows: 1

   * - What crosses
     - Scheme
     - What the chip must guarantee
   * - ``rst_n`` into ``clk``
     - reset synchronizer, asserted at once and released two ``clk`` edges after ``rst_n`` rises
     - ``clk`` running for the release
   * - ``clk`` reset into ``hclk`` (STATUS.clk_reset), and its echo back into ``clk``
     - level through a two-flop synchronizer each way
     - nothing
   * - ``hresetn`` into ``clk``
     - level through a two-flop synchronizer
     - ``hresetn`` synchronous to ``hclk`` and within its input delay
   * - Command request and acknowledge (``hclk`` to ``clk`` and back)
     - four-phase handshake through two-flop synchronizers, both ends held in reset while either
       domain is in reset
     - nothing
   * - Status request and acknowledge (``clk`` to ``hclk`` and back)
     - four-phase handshake, as for the command
     - nothing
   * - Command payload (``hclk`` to ``clk``)
     - qualified, held from before its request until the acknowledge returns, and taken on the
       synchronized request
     - nothing
   * - Status copy (``clk`` to ``hclk``)
     - qualified, held until its acknowledge returns, and taken on the synchronized status request
     - nothing

The block's constraints bound every path between the domains to one ``clk`` cycle (1,000 ps) with
no hold check, ``rst_n`` to its synchronizer to 500 ps and ``hresetn`` to its ``clk`` synchronizer to
3,000 ps from the ``hclk`` edge. These paths lie inside the block. The views carry no arc between
``clk`` and ``hclk``, so declare the two clocks asynchronous at the chip level. Beyond that and the
reset rules above, the chip need not relate the two clocks in any way.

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

Cluster obligations
-------------------

- A cluster has no request of its own in flight when software writes START_IN for it.
- A collapsing cluster stays awake and answers its own snoops until STATUS shows it RESIDENT. Until
  then every lookup reports all its cores.
- An accepted back-invalidate means that the cluster has invalidated those lines before it answers
  any later snoop. The cluster must report when every back-invalidate is complete, including any dirty
  data written back, because software waits for that before COMMIT. Back-invalidates accepted after
  COMMIT must also be complete before the cluster powers down.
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

Scan
----

Full scan uses eight chains, and chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Shift both
clocks at 100 MHz. The lengths below are those of the signed-off layout, which lists every chain
flop by flop, from ``scan_in`` to ``scan_out``, in ``build/pnr/scan_chains.txt``.
``make check-scan`` traces the chains on the stitched layout and ``make check-scan-final`` on the
routed one. The ECO adds, removes and moves no scan flop, so the same chains hold for the ECO
database.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0, 1, 3, 5
     - ``clk``
     - 1,406 each
   * - 2, 4, 6
     - ``clk``
     - 1,407 each
   * - 7
     - ``hclk``
     - 99
   * - All
     - ``clk`` and ``hclk``
     - 9,944

- The ASAP7 scan flop has only a QN output, and each flop feeds the next from it, so every flop of
  a chain inverts. The inversions column of the chain list therefore equals the length. A bit
  shifted through a whole chain leaves it inverted on the chains with an odd count (2, 4, 6 and 7)
  and true on the others.
- Hold ``scan_en`` low in functional mode, because it also opens every clock gate, and high in
  shift. It drives exactly one BUFx2 at its pin on the south edge, so its load in the SS hand-off
  Liberty is 0.675 fF (0.688 fF in the ECO view).
- On the tester ``scan_en`` changes between shift and capture, and it must be launched by the same
  shift clock edge that reaches ``clk`` and ``hclk``. The shift constraints time it as a south-edge
  input of ``clk``: it must arrive at the pin no later than 1.6 ns and no earlier than 0 ns after the
  mean ``clk`` arrival at the registers, with a transition no slower than a BUFx2 driving it. Every
  SE pin, clock gate test enable and port gate then settles within the 10 ns shift cycle, and holds
  at FF. The chain of ``hclk`` (chain 7) takes ``scan_en`` on the same budget, so in shift the chip
  must bring ``hclk`` to the block's registers at the same time as ``clk``.
- The scan ports are gated with ``scan_en`` at each end of a chain, by an AND after ``scan_in[k]``
  and before ``scan_out[k]``. The 1.6 ns budgets of the scan ports cannot be met in a 1 ns cycle, so
  the gates hold the port paths constant in functional mode and they are timed in shift only.
  ``scan_out`` is therefore low while ``scan_en`` is low.
- The synchronizer stages and the two reset synchronizer flops are kept off the chains.

The functional Liberty views carry no arc on ``scan_en`` or the scan ports, because
``scan_en`` is held low in that mode. Time shift mode at the chip level on the shift views
(``chitose_sdh_shift_ss.lib``, ``chitose_sdh_shift_tt.lib``, ``chitose_sdh_shift_ff.lib``), which
are written from ``constraints/shift.sdc`` with both clocks at 100 MHz and ``scan_en`` free. They
carry the arcs below on the scan pins and the same reset arcs as the functional views.
``scan_en`` has arcs to ``hclk`` as well, because it reaches the SE pins of chain 7, and it reaches
every ``scan_out`` through the output gates.

.. list-table:: Scan arcs in the shift Liberty views
   :header-rows: 1

   * - Pin
     - Shift constraint
     - Arcs in the Liberty views
   * - ``scan_en``
     - input delay to ``clk`` at the SE pins, clock gate test enables and port gates of ``clk``
     - ``setup_rising`` and ``hold_rising`` to ``clk``
   * - ``scan_en``
     - the same input delay at the SE pins of chain 7
     - ``setup_rising`` and ``hold_rising`` to ``hclk``
   * - ``scan_in[6:0]``
     - input delay to ``clk`` at the first flop of chains 0 to 6
     - ``setup_rising`` and ``hold_rising`` to ``clk``
   * - ``scan_in[7]``
     - input delay to ``hclk`` at the first flop of chain 7
     - ``setup_rising`` and ``hold_rising`` to ``hclk``
   * - ``scan_out[6:0]``
     - output delay to ``clk`` from the last flop of chains 0 to 6
     - ``rising_edge`` from ``clk``
   * - ``scan_out[7]``
     - output delay to ``hclk`` from the last flop of chain 7
     - ``rising_edge`` from ``hclk``
   * - ``scan_out[7:0]``
     - port to port through the output gate
     - ``combinational`` from ``scan_en``

Like every Liberty view, the shift views leave the block's derates out of the arcs of ``scan_out``,
which are therefore optimistic by up to 25 ps at SS and 14 ps at FF unless you derate the block as
described under Hand-off views. With that derate every arc of the shift views, the combinational
arcs from ``scan_en`` among them, agrees with the router's shift timing of its database within 1 ps,
which the views check holds at SS, TT and FF (see Hand-off views).

Keep ``scan_en`` and the scan ports within the budgets of Ports by edge at the block's pins. The
final shift reports give the block the slacks below at those budgets, on the flow's extraction. The
paths into ``scan_out`` include those from ``scan_en`` through the output gates.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - Signed-off
     - ECO
     - ``FENCE_DEPTH`` 48
     - 833 ps speed grade
   * - From ``scan_en``
     - setup, SS
     - +6.21 ns
     - +6.20 ns
     - +6.22 ns
     - +6.24 ns
   * - From ``scan_en``
     - hold, FF
     - +25.0 ps
     - +25.9 ps
     - +16.2 ps
     - +27.3 ps
   * - From ``scan_in``
     - setup, SS
     - +8.08 ns
     - +8.08 ns
     - +8.13 ns
     - +8.12 ns
   * - From ``scan_in``
     - hold, FF
     - +13.1 ps
     - +13.4 ps
     - +16.6 ps
     - +25.8 ps
   * - Into ``scan_out``
     - setup, SS
     - +6.21 ns
     - +6.20 ns
     - +6.22 ns
     - +6.24 ns
   * - Into ``scan_out``
     - hold, FF
     - +43.6 ps
     - +44.6 ps
     - +45.4 ps
     - +46.5 ps

Power and IR drop
-----------------

Signals route on M1 to M7. M1 and M2 carry the cell rails, M5 to M7 the straps of the block's grid,
and M8 (east to west) and M9 (north to south) only power, as pairs of VDD and VSS straps on a 10 um
pitch. M8 and M9 inside the outline carry only the block's power. The layers and their roles are
given in *Chitose-SDH specification*, section Power grid.

The block's grid is fed from the chip's bump array above it. Its analysis assumes VDD and VSS bumps
each on a 50 um square pitch, staggered so that each rail's bumps sit in the middle of the other
rail's squares, with the array centred on the die. The first VDD bump stands at (13.319, 14.180) um
and the first VSS bump at (38.319, 39.180) um from the die's origin, which gives 15 VDD and 12 VSS
bumps over the block. Each 16 um pad is modelled as three feed points 6 um apart on the M9 strap of
its rail, 45 points for VDD and 36 for VSS (``signoff/power_sources.toml``, written by
``scripts/bump_sources.py`` from the bump list of the grid stage). If the chip's bump array differs,
the block's IR result must be run again.

The static drop that the sign-off of this layout measured from those feed points to the cell rails
is given below. It was computed with the power of the workload run at the typical corner (82 mW)
on a 0.70 V supply. Each bank draws what its typical Liberty view gives for the run plus 4 mW, and
each register file plus 1.5 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
     - Limit
     - Worst place
   * - VSS
     - 18.3 mV
     - 2.61%
     - 3%
     - ``u_migrate_in.u_buffer_high.u_rf``, the upper register file at the north-east corner
   * - VDD
     - 14.4 mV
     - 2.05%
     - 3%
     - ``u_migrate_in.u_buffer_high.u_rf``

Both rails also stay within 18.9 mV, which is 3% of the 0.63 V of the setup corner. Because both
macros have a typical view only, the drop is an estimate.

Static IR drop adds up along the supply path, from the package through the chip's grid to the bumps
above the block and then through the block's own grid. The block's limit of 3% per rail is its share
of the chip's budget, not the whole of it. You must keep the drop from the package to the bumps
above the block within the chip's budget less 3% on each rail, and count the block at its limit
rather than at the measured figure.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off database to ``build/handoff/signoff/``, and
``make eco-handoff`` writes those of the ECO database on the updated kit to
``build/handoff/eco/``. The names are the same in both folders.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``chitose_sdh.gds``
     - standard cells and wiring. The ten macros are empty cells named after their LEF macros
       (``fakeram_256x128``, ``fakeregfile_64x64``), because the kit gives them no layout. The chip
       merge must supply their layout.
   * - Abstract
     - ``chitose_sdh.lef``
     - outline, pins and obstructions, the same for both databases
   * - Timing
     - ``chitose_sdh_ss.lib``, ``chitose_sdh_tt.lib``, ``chitose_sdh_ff.lib``
     - functional mode, one corner each, written without the port drive cell
   * - Timing, shift mode
     - ``chitose_sdh_shift_ss.lib``, ``chitose_sdh_shift_tt.lib``, ``chitose_sdh_shift_ff.lib``
     - scan shift at 100 MHz with ``scan_en`` free, one corner each, written without the port drive
       cell (see Scan)
   * - Netlist
     - ``chitose_sdh.v``
     - final routed netlist
   * - Parasitics
     - ``chitose_sdh_ss.spef``, ``chitose_sdh_tt.spef``, ``chitose_sdh_ff.spef``
     - from the router's extraction with the kit's rules, the updated ones for the ECO database (one
       rule set, so the three files hold the same wires), not from the sign-off command's own
       extraction
   * - Constraints
     - ``chitose_sdh_func.sdc``, ``chitose_sdh_shift.sdc``
     - one per mode
   * - Changed instances
     - ``chitose_sdh_eco_changes.csv``
     - ECO database only (see Kit update and ECO database)

Each Liberty view is written in a session that holds only its own corner, so that the fast view keeps
its own clock-to-output and hold is not hidden at the chip level. The reset pins carry exactly the
arcs listed under Resets in both modes, which ``make handoff`` checks in every view. It also checks
the scan pins of the shift views against the table under Scan, and fails if a functional view has
any arc on ``scan_en`` or the scan ports.

The Liberty views leave out the block's clock uncertainty (30 ps on ``clk`` and 100 ps on ``hclk``
for setup, 8 ps for hold), which the chip applies with its own. Their setup and hold arcs count the
block's derates of 1.05 late and 0.95 early, but their clock-to-output and combinational arcs do
not. You must therefore give the block's cell a cell delay derate of 1.05 late and 0.95 early at the
chip level (``set_timing_derate -cell_delay`` on its Liberty cell). Without it an output reads early
for setup and late for hold, by 37 ps on ``fn_throttle`` in the signed-off SS view. With it, every
setup, hold, clock-to-output and input-to-output arc of both modes agrees with the router's timing
of its database within 1 ps, which each hand-off target checks on its own database.

For that check, a router session of its own at each corner and mode times the database on its
extracted parasitics, with the mode's constraints less the port drive cell, the block's derates and
propagated clocks, and each port's budget set to 0 against its clock. An input's setup and hold
figures are those of the worst path that the clock captures in a register or clock gate, a
clock-to-output figure is that of the worst path that a register of the clock launches, and a path
from an input to an output (in shift mode, ``scan_en`` through the output gates to ``scan_out``)
gives its delay. The check then reads every setup, hold, clock-to-output and combinational arc of
the SS, TT and FF views of both modes at zero input transition and, for an output, at the port's
5 fF load plus the pin's own capacitance, with the derate above applied to the clock-to-output and
combinational arcs. It fails if an arc differs from the router by more than that, if an arc or a
router figure is missing, or if a table of router figures belongs to the other mode. On the four
databases the largest difference was 0.85 ps in both modes, at TT of the ECO database
(``fn_throttle``) and of the derivative (``lk_req_ready``), and it comes from reading the views'
tables linearly between their load points. Without the derate the same comparison misses by up to
37 ps, and even the shortest clock-to-output arc (95 ps at FF) misses by 4.8 ps.

No port arc passes through a macro, because every path between a port and a macro has a register on
it. The macros reach the views through two figures of ``clk``: its minimum period, which counts the
register paths into and out of them, and its longest clock tree path, which ends at a macro's clock
pin. ``fakeram_256x128`` and ``fakeregfile_64x64`` have a typical Liberty view only, which every
corner reads, so these two figures are estimates in every view, and the library comment of each view
says so.

Kit update and ECO database
---------------------------

After first sign-off a kit update arrives. It bans SLVT flip-flops and every four-input AOI and OAI
cell, and raises wire capacitance by 8% on M1 to M4 and by 5% on M5 to M7, in both the placement
estimates and the extraction. The block treats every SLVT sequential cell (flip-flops, scan flops,
latches and clock gates) as banned. A four-input AOI or OAI is a cell of either family whose
Liberty view has four inputs (AOI22, AOI31, AOI211, OAI22, OAI31, OAI211 and the compound
A2O1A1I and O2A1O1I cells), in every flavour. ``make kit-update`` applies the update to a copy of
the installed platform under ``build/kit_update/asap7``. The banned cells are marked ``dont_use`` in
its Liberty files and listed in ``banned_cells.txt``, and the capacitance of its wire estimates and
extraction rules is raised. Every other file of the copy is a link to the installed kit.

The block is re-closed by an ECO on the signed-off database (``make eco``), with the outline, pins
and macro placement fixed:

1. Each SLVT sequential cell is swapped for its LVT twin, which has the same pin shapes, so its
   wires stay as routed.
2. Each four-input AOI or OAI becomes its non-inverting AO or OA cell of the same flavour and an
   INVx2, on the same nets. The new cells are legalized with every unchanged cell locked, and their
   nets are routed again.
3. Slew, setup and hold are repaired on the extraction with the updated rules. Slew, load and hold
   keep the margins of the layout flow, and setup repair aims at 30 ps, before and after hold
   repair. The touched nets are routed again.
4. The database is filled, reported in both modes, streamed and compared with the signed-off one.

On the signed-off database of this release the ECO made these changes:

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
   * - SLVT flops and clock gates swapped to LVT in place (61 clock gates, four scan flops and the
       second reset synchronizer stage)
     - 66
   * - AOI and OAI cells removed, each replaced by an AO or OA cell and an INVx2
     - 1,400
   * - Cells resized by the repair
     - 299
   * - Cells added (1,400 AO and OA cells, 1,400 INVx2 and 1,590 hold buffers)
     - 4,390
   * - Cells moved
     - 1

No banned instance may remain (``make check-banned``), and every target must still hold. The ECO's
sign-off configuration judges the new layout on the updated platform's Liberty and extraction
rules, with the outline, ports and pins frozen against the signed-off layout by its ``[frozen]``
table. The macros are not among the frozen items, so ``make check-macros`` compares the master,
origin and orientation of each of the ten macros in the ECO layout with the signed-off one and fails
on any difference. At sign-off on the updated kit the ECO database has a worst setup slack of +41.8 ps (func, SS)
and a worst hold slack of +12.7 ps (shift, FF), against +50.4 ps and +12.5 ps for the signed-off
database on the installed kit (run record *Kit update ECO*).

For you, the LEF does not change, so the chip floorplan stays as it is. The GDS, netlist, Liberty and
SPEF views change and must be taken from ``build/handoff/eco/``. The same folder holds
``chitose_sdh_eco_changes.csv``, which lists every instance that the ECO added, removed, swapped,
resized or moved, with its worst setup and hold slack before (signed-off database, installed kit)
and after (ECO database, updated kit). A removed instance is timed after at the new driver of its
output net. The list counts 67 swapped instances, because the repair also changed one AO21x1 from
RVT to LVT.

Revision chitose_sdh-feco
-------------------------

The revision ``chitose_sdh-feco`` is the database that replaces the ECO database for integration once
it is signed off. It is a functional ECO on the routed ECO database, on the updated platform, with
the outline, ports, pins, pin order and macro placement of that database. The chip floorplan and the
block's LEF abstract stay as they are. These rows differ from the ECO database:

.. list-table::
   :header-rows: 1

   * - Item
     - ECO database
     - Revision
   * - RTL
     - Released
     - Released with the patch in ``eco/`` (waiting-line queue, inbound drain, reset report, KEPT
       register, ID 0x5344_0002)
   * - ``fn_throttle`` during an inbound migration
     - Counts kept entries in the table
     - Counts transactions in flight while the queue has room (*Chitose-SDH interface*, section
       Revision chitose_sdh-feco)
   * - Inbound sequence, steps 4 and 5
     - WAIT_COMMIT once every kept entry is written and every back-invalidate accepted, which steady
       fenced snoops can put off indefinitely. Software waits for every back-invalidate
     - WAIT_COMMIT once the beats are written and their back-invalidates accepted, while the lookups
       go on. Software waits for the back-invalidates accepted before it read WAIT_COMMIT. Later
       ones must be complete before the cluster powers down, as after COMMIT
   * - ERROR after a ``clk`` reset
     - migration_aborted at the third ``hclk`` edge, from the STATUS copy
     - Both bits at the fourth edge, each from its own cause
   * - Clock-domain crossings
     - Seven two-flop synchronizers, RVT first stages
     - Nine, with the reset evidence's request and acknowledge; every stage LVT
   * - Views
     - ``build/handoff/eco``
     - Not yet written as a hand-off set. ``make feco`` writes the netlist, DEF, GDS, per-corner
       SPEF and the list of changed instances in ``build/feco``; the LEF is the ECO database's
   * - Queues' state
     - None
     - KEPT register (0x014): lines waiting, peak, full-queue bit

Derivative chitose_sdh-d48
--------------------------

``chitose_sdh-d48`` is the same RTL with ``FENCE_DEPTH`` set to 48, synthesized and laid out on the
updated kit (see Kit update and ECO database) with no banned cell. It is a new layout, not an ECO,
so it has no list of changed instances. Its ports, protocol, registers, clocks, port budgets,
resets, crossings and scan interface are those of the released block, and everything above applies
to it except what this section lists. Its views come from ``make d48-handoff`` and have the same
file names as the released block's, in ``build/d48/handoff/signoff/``.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Released block
     - ``chitose_sdh-d48``
   * - Die
     - 226.638 um by 153.360 um (34,757 um2)
     - 236.628 um by 157.680 um (37,312 um2)
   * - Core
     - 222.318 um by 149.040 um
     - 232.308 um by 153.360 um
   * - ``FENCE_DEPTH``, fence table entries
     - 32, 34
     - 48, 50
   * - ``fn_throttle`` high from
     - 32 entries held
     - 48 entries held
   * - PARAM (0x004)
     - 0x0008_2220
     - 0x0008_3230
   * - Scan chains 0 to 6
     - 1,406 or 1,407 flops
     - 1,504 (chains 0 and 3) or 1,505 flops
   * - Scan flops in all
     - 9,944
     - 10,632
   * - Chains' hold repair
     - with ``scan_en`` held high
     - with ``scan_en`` free

``fn_throttle`` keeps its rule: it is registered and high while ``FENCE_DEPTH`` or more entries are
held, and the two spare entries take the allocations that the home node can still send. Software
reads the depth from PARAM[7:0] and the table size from PARAM[15:8]. STATUS.fence_count is six bits
wide and counts up to 50 at this depth, as it does up to 34 in the released block. Chain 7 on
``hclk`` keeps its 99 flops, and every chain still inverts once a flop.

The pins keep their edges, layers and order, and each interface keeps its share of its edge, but
every position moves with the larger outline. You must take the positions from the derivative's
LEF, not from the released one (see Pin positions).

The bump array keeps its 50 um pitch and its stagger and is centred on the larger die. The first
VDD bump stands at (18.314, 16.340) um and the first VSS bump at (43.314, 41.340) um from the die's
origin, which again gives 15 VDD and 12 VSS bumps, or 45 and 36 feed points
(``signoff/power_sources_d48.toml``). The derivative's M7 straps start 0.3 um from the core's west
edge, where the released block's start 3.125 um in, so that each register file reaches M7 through
13 vias on each rail. At sign-off (release run of 304effc, run record *Release 1.2*,
the same figures as its recorded run) the workload drew 84.5 mW at the typical corner, against 82.0 mW for the
released block, and the static drop was:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
     - Limit
     - Worst place
   * - VSS
     - 19.5 mV
     - 2.79%
     - 3%
     - ``u_migrate_in.u_buffer_high.u_rf``, the upper register file at the north-east corner
   * - VDD
     - 18.4 mV
     - 2.63%
     - 3%
     - ``u_migrate_in.u_buffer_high.u_rf``

The VSS drop is 3.1% of the 0.63 V of the setup corner, where the released block stays within 3%.
As for the released block, you must count the block at its limit of 3% per rail in the chip's budget.

The chains' hold repair in the derivative's flow reads the shift constraints with ``scan_en`` free,
where the released flow holds ``scan_en`` high, so that the paths from ``scan_en`` are repaired too.
The port's budget and what the chip must give it are as in Scan, whose table of shift slacks
includes the derivative and the speed grade.

Speed grade chitose_sdh-1g2
---------------------------

``chitose_sdh-1g2`` is the released RTL at ``FENCE_DEPTH`` 32 with ``clk`` at 1.2 GHz (833 ps),
synthesized and laid out on the updated kit with no banned cell. It is a new layout, not an ECO. Its
function, ports, registers (PARAM 0x0008_2220), resets, crossings, scan chains (1,406 or 1,407 flops
on chains 0 to 6, 99 on chain 7), ``hclk`` at 250 MHz, AHB-Lite budgets and scan shift at 100 MHz
are those of the released block, and everything above applies to it except what this section lists.
Its views come from ``make 1g2-handoff`` and have the same file names as the released block's, in
``build/1g2/handoff/signoff/``. The functional views are timed at 833 ps, and the functional SDC
view sets ``sdh_clk_period`` to 833 before the block's constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Released block
     - ``chitose_sdh-1g2``
   * - ``clk`` period
     - 1,000 ps
     - 833 ps
   * - ``lk_`` budget, in and out
     - 350 ps, 300 ps
     - 292 ps, 250 ps
   * - ``fn_`` budget, in and out
     - 450 ps, 300 ps
     - 375 ps, 250 ps
   * - ``mi_``, ``mo_``, ``bi_`` budget, in and out
     - 550 ps, 500 ps
     - 459 ps, 417 ps
   * - Crossing bounds, ``rst_n`` bound, ``hresetn`` bound
     - 1,000 ps, 500 ps, 3,000 ps
     - 833 ps, 416 ps, 2,833 ps
   * - Die
     - 226.638 um by 153.360 um (34,757 um2)
     - 230.526 um by 155.520 um (35,851 um2)
   * - Core
     - 222.318 um by 149.040 um
     - 226.206 um by 151.200 um
   * - Threshold voltages of the routed cells
     - 91.7% RVT, 7.1% LVT, 1.2% SLVT (ECO database)
     - 71.9% RVT, 21.2% LVT, 6.9% SLVT of 59,148
   * - Synchronizer stages
     - RVT, as synthesized
     - LVT (``DFFHQNx1_ASAP7_75t_L``)
   * - M8 power straps, pitch
     - 10 um
     - 6.4 um
   * - Chains' hold repair
     - with ``scan_en`` held high
     - with ``scan_en`` free

The port budgets keep the released shares of the period and apply from the mean clock arrival at
the registers, as in Ports by edge. The shift mode keeps the released budgets. The synchronizer
stages are LVT so that each synchronizer into ``clk`` resolves within one 833 ps cycle at SS with a
failure rate comparable to the released block's or lower (*Chitose-SDH specification*, section
Synchronizers at 833 ps). Do not let the chip's flow swap them back to RVT. The pins keep their
edges, layers and order, but every position moves with the outline (see Pin positions).

The bump array keeps its 50 um pitch and its stagger and is centred on the die. The first VDD bump
stands at (15.263, 15.260) um and the first VSS bump at (40.263, 40.260) um from the die's origin,
which gives 15 VDD and 12 VSS bumps, or 45 and 36 feed points (``signoff/power_sources_1g2.toml``).
Each register file gets M7 straps of its own on a 2.4 um pitch, and the M8 straps stand on a 6.4 um
pitch, because the register files draw about 8.4 mW each at this clock and the nearest VSS bump
column is 34 um west of them. At sign-off (run record *Speed grade chitose_sdh-1g2, first pass*)
the workload drew 98.7 mW at the typical corner, and the static drop was:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.70 V
     - Limit
     - Worst place
   * - VSS
     - 13.5 mV
     - 1.94%
     - 2.7% (18.9 mV)
     - ``u_migrate_in.u_buffer_high.u_rf``
   * - VDD
     - 9.5 mV
     - 1.35%
     - 2.7% (18.9 mV)
     - ``u_migrate_in.u_buffer_high.u_rf``

The limit is 3% of the 0.63 V of the setup corner, and you must count the block at it in the chip's
budget.

ERROR.migration_aborted reaches the AHB side at the third ``hclk`` edge after ``rst_n`` falls, and
the cmd_dropped of a command that the reset cancelled at the fourth, as in the released block (see
*Chitose-SDH interface*, section Resets). At 833 ps a short ``rst_n`` pulse is more often read too
early by software that reads ERROR at once, so wait at least four ``hclk`` cycles after ``rst_n``
falls before reading it.

Rebuilding the databases and views
----------------------------------

A layout stage reruns only when its inputs have changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
     - Results
   * - ``make final``
     - synthesis and the signed-off layout to GDS, with its timing reports in both modes
     - ``build/synth``, ``build/pnr`` (``final.odb``, ``final.def``, ``final.v``, ``final.gds``)
   * - ``make handoff``
     - the views of the signed-off database from the database that ``make final`` wrote, checked
       against the reset and scan arcs above
     - ``build/handoff/signoff``
   * - ``make kit-update``
     - the updated platform
     - ``build/kit_update/asap7``
   * - ``make eco``
     - the ECO database from the signed-off one, on the updated platform, with its reports, the list
       of changed instances and the banned-cell check
     - ``build/eco``
   * - ``make eco-handoff``
     - the views of the ECO database and the list of changed instances
     - ``build/handoff/eco``
   * - ``make d48-final``
     - synthesis of the derivative and its layout to GDS on its own copy of the updated platform
     - ``build/d48/synth``, ``build/d48/pnr``, ``build/d48/kit_update``
   * - ``make d48-handoff``
     - the views of the derivative's database
     - ``build/d48/handoff/signoff``
   * - ``make d48-signoff``
     - the derivative alone: its layout, own checks and views, then its sign-off at the release bars
     - ``build/signoff/chitose_sdh-d48``
   * - ``make 1g2-final``, ``make 1g2-handoff``
     - synthesis of the speed grade at 833 ps and its layout to GDS on its own copy of the updated
       platform; the views of its database
     - ``build/1g2/synth``, ``build/1g2/pnr``, ``build/1g2/handoff/signoff``
   * - ``make 1g2-signoff``
     - the speed grade alone: its layout, own checks, views and synchronizer check, then its
       sign-off at the release bars
     - ``build/signoff/chitose_sdh-1g2``
   * - ``make signoff``
     - everything above and the project's own checks on the four layouts, then the four sign-offs
       at their release bars, which compare their figures with ``runs/signoff.csv``
     - ``build/signoff/chitose_sdh``, ``build/signoff/chitose_sdh-eco``,
       ``build/signoff/chitose_sdh-d48``
   * - ``make 1g2-final``
     - synthesis of the speed grade with ``clk`` at 833 ps and its layout to GDS on its own copy of
       the updated platform
     - ``build/1g2/synth``, ``build/1g2/pnr``, ``build/1g2/kit_update``
   * - ``make 1g2-handoff``
     - the views of the speed grade's database, the functional ones from
       ``constraints/1g2/func.sdc`` and the files that it sources
     - ``build/1g2/handoff/signoff``

The layouts are deterministic. The flow fixes its thread counts (four, and eight for detailed
routing and the finishing stage), and at those counts a rebuild from the same commit gives the same
DEF and netlist, byte for byte.
