Chitose-SDH specification
=========================

Chitose-SDH holds the snoop filter of a power-collapsed CPU cluster so that the home node can filter
that cluster's snoops without waking it. The chip has three CPU clusters. When one of them collapses
with its L3 retained, its snoop filter streams its tag state into the block's directory, and the home
node looks up every later snoop there. When the cluster wakes, the entries stream back to it. The block
is implemented flat in ASAP7 at 1.0 GHz, with about 50,000 cells, eight fakeram_256x128 single-port
SRAMs and two fakeregfile_64x64 two-port macros.

This page describes how the block is built and why it meets its targets. The ports, registers and
every rule that can be seen at them are given in *Chitose-SDH interface*, and the units and the signals
between them in *Chitose-SDH microarchitecture*. Where this page and the interface description differ,
the interface description holds.

Figures on this page are plan estimates unless a run is named. The runs are recorded in the project's
run records (*Runs*). Figures that rest on the macros' timing views are also marked as estimates,
because both macros have a typical view only.

Function
--------

The block answers one snoop lookup per cycle. A lookup carries a 40-bit address and an 8-bit
transaction ID and returns a hit, a 12-bit core mask (four cores for each cluster) and a wake request
for each cluster. While cluster c is migrating in or out, every lookup reports all four cores of c,
because the cluster is awake and its own filter still answers for lines in flight. Once c is resident,
lookups report the cores that the directory holds for the line and ask for a wake when any is present.

The home node registers every transaction that it sends to the migrating cluster in the fence table
and retires it when the transaction completes. A lookup or an insert to a fenced line waits until the
line retires. Once ``FENCE_DEPTH`` entries are held in the table, ``fn_throttle`` stops the home node
from allocating more.

Migration runs in either direction, one at a time, under register commands. The block must sustain
two migrated entries per cycle while the home node sends a snoop every other cycle, and it must accept
every one of those snoops in the cycle it is offered.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Functional clocks
     - ``clk`` 1.0 GHz, ``hclk`` 250 MHz, asynchronous to each other
   * - Scan shift
     - both clocks at 100 MHz
   * - Setup corner
     - SS, 0.63 V, 100 C, with OCV
   * - Hold corners
     - SS and FF
   * - Clock uncertainty
     - setup 30 ps on ``clk`` and 100 ps on ``hclk``, hold 8 ps on both
   * - Threshold mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - Static IR drop
     - at most 3% on each rail
   * - Lookup latency
     - response no later than the fifth cycle after the request, without contention
   * - Fence
     - an allocation blocks a lookup or insert to its line from the next cycle on
   * - Migration rate
     - at least 2.0 entries per cycle in each direction with a snoop every other cycle
   * - Snoops during migration
     - every snoop accepted in the cycle it is offered
   * - ``FENCE_DEPTH``
     - 32, the planned depth, accepted range 24 to 48 (see Size)

Directory organization
----------------------

The directory has 2,048 sets of four ways, kept in eight banks of 256 rows. A set is one 128-bit row
of one bank, and holds four 32-bit entries. An entry has the same format in the SRAM and on the
streams, given in *Chitose-SDH interface*, section Directory entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - addr[39:6]
     - line address L (34 bits)
   * - L[2:0]
     - bank
   * - L[10:3]
     - row within the bank
   * - L[10:0]
     - set index, as carried on ``mi_index``, ``mo_index`` and ``bi_index``
   * - L[33:11]
     - tag (23 bits)

Parity is even over the whole entry. An entry that the block changes gets fresh parity, and an inbound
entry that the merge stores unchanged keeps the parity bit it arrived with. This lets the testbench
plant a parity error through the stream. A lookup that finds a parity error in any way of its set
reports every core of every resident cluster as present. The merge treats a way with a parity error as
occupied and never rewrites it, so the error stays visible until software clears the set with
INVALIDATE_SET.

Units
-----

Every unit is one module in its own file under ``rtl/``. Wrappers hide the macros, the clock gate cell
and the synchronizer cells, so that no other module names a kit cell. The signals between the units
are defined in *Chitose-SDH microarchitecture*.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Place
     - Job
   * - Lookup pipeline
     - ``sdh_lookup``
     - west
     - port registers, fence check request, replay queue, ready rule, response merge
   * - Fence table
     - ``sdh_fence``
     - west
     - ``FENCE_DEPTH`` + 2 sorted entries, allocate, retire, kept entries and their hand-on, throttle
   * - Bank slice (eight)
     - ``sdh_bank``
     - north channels
     - bank arbiter, SRAM, four-way compare, parity check, clear after reset, kept-entry writer
   * - Crossbar
     - ``sdh_xbar``
     - south band
     - lookup broadcast, result return, engine read and write queues, kept stage
   * - Migration in
     - ``sdh_migrate_in``
     - east
     - inbound buffer, head check, row list, merge, back-invalidates, retire compare
   * - Migration out
     - ``sdh_migrate_out``
     - east
     - directory walk, beat assembly, write-back
   * - Control
     - ``sdh_control``
     - middle
     - cluster states, phase, commands, closing counter
   * - Registers and crossings
     - ``sdh_ahb_regs``, ``sdh_cdc``
     - south
     - AHB-Lite slave on ``hclk``, command and status crossings, reset crossings
   * - Wrappers
     - ``sdh_sram_256x128``, ``sdh_rf_64x64``, ``sdh_clock_gate``, ``sdh_sync``, ``sdh_reset_sync``
     - with their users
     - macros, ICG cell, two-flop synchronizer, reset synchronizer

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Pins
   * - Directory banks
     - fakeram_256x128, single port
     - 8
     - 16.72 x 84.0
     - west edge, M4
   * - Inbound buffer, one 64-bit half of each beat
     - fakeregfile_64x64, one read and one write port
     - 2
     - 8.36 x 28.0
     - west edge, M4

The ten macros cover 11,704 um2. A beat is 140 bits (128 data bits, an 11-bit index and the last
flag), so the index and last flag of each buffered beat are kept in a 64 x 12 register array beside
the two macros. The buffer holds 64 beats.

The SRAM's typical view gives a 218 ps read and a 50 ps setup. Both macros carry a 10% derate because
they have no slow or fast view, which gives 240 ps and 55 ps at the setup corner. These are estimates.

The project keeps its own simulation models of both macros. The kit's model of the register file has
the wrong ports, and the kit's SRAM model ORs a write into the row instead of replacing it.

Lookup pipeline
---------------

Cycle 0 is the cycle in which ``lk_req_valid`` and ``lk_req_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - 1
     - west
     - Request register. Fence check of the line against every entry. Cluster states sampled, to
       travel with the lookup. Row and tag broadcast to all slices, and the addressed slice's arbiter
       grants the lookup. The SRAM samples the row at the end of the cycle.
   * - 2
     - bank slice
     - SRAM read, four-way tag, state and cluster compare, parity check, core-mask merge, result
       register.
   * - 3
     - west
     - The eight result registers are ORed and merged with the fence result and the cluster states.
       Response register.
   * - 4
     - west
     - ``lk_rsp_valid`` is high.

The response comes in cycle 4, one cycle inside the target. That cycle is kept in reserve for a
repeater stage on the broadcast if placement needs one. Lookups have fixed priority at every bank
arbiter, so their latency never depends on migration traffic.

A fenced lookup leaves the pipeline in cycle 2 and waits in the replay queue of eight entries. The
retire of its line wakes it, and it re-enters at cycle 1. Its response can overtake those of later
lookups, which is why the home node must match responses by transaction ID. A re-entry takes one
port cycle, in which ``lk_req_ready`` is low. The woken lookup takes the cycle after an accept, which a
home node that snoops every other cycle leaves empty, or the next cycle after two cycles without an
accept. With the cycle taken at once, the fenced workload lost a snoop slot at every re-entry.

Fence table
-----------

The table keeps line addresses in ascending order in ``FENCE_DEPTH`` + 2 entries. Allocation and
retire ports are registered at the pins. A registered allocation is placed in the following cycle by
one magnitude compare against every entry and a shift. A registered retire is found by equality (the
lowest active entry of its line) in the same cycle, and one insertion and one removal can happen
together. The placement and shift form a single-cycle loop. It must be built from parallel comparators
and a one-hot position, with no ripple through the entries.

With an allocation at the port in cycle t, the timing works out as follows:

- The allocation is in the allocation register during t+1 and placed at the end of it.
- A lookup accepted in t+1 is checked in t+2 and sees the placed entry.
- An inbound beat is ordered at its check at the head of the merge. That check also compares the
  allocation register, so a beat that reaches the head in t+1 waits too.
- A lookup or beat checked in cycle t is ordered before the allocation and is not blocked.
- A beat already past the head is written first, and the conservative write of the retire follows it
  and ORs into it.

During an inbound migration a retire does not free its entry at once. The entry becomes kept and
blocks nothing. A conservative entry for its line (state 3, all four cores of the migrating cluster)
must then be written into the directory, after every inbound beat of its set that was taken at the
port in an earlier cycle than the retire. The table marks a kept entry behind when such a beat is
still in the inbound buffer, and clears the mark once the row of the newest beat buffered before the
retire has returned for its merge. It hands the lowest kept entry that is not behind on to a one-entry
stage in the crossbar, at most one in each cycle, and the entry leaves the table as it is handed on.
The stage passes the entry to the bank slice of its set once that slice's kept-entry writer is free
and no engine write of the row is outstanding. The writer reads the row in a cycle that no lookup or
engine access wants, merges the entry into the SRAM output, holds the merged row and writes it in
a later such cycle. From its load until that write the writer claims the row, and an engine read of
the row waits. An entry that finds neither a matching way nor a free way is dropped into a
back-invalidate of its own. The eight slices write in parallel.

The pipeline protocol model follows these tables cycle by cycle (*Chitose-SDH protocol models*). Where
the documents left a choice, these readings were taken and the design follows them:

- Two kept entries of one set are handed on lowest line first when both may be written while they
  are in the table. An entry that may be written is not held back by a lower line of its set that
  still waits for a beat, so the two are then written in the order of their retires.
- The order of writes to a row is the order of its reads: the engine's read at its pop from the
  crossbar's queue, the writer's at its READ grant. No row is read for a write while an earlier read
  of it is unwritten.
- A kept entry leaves the throttle count as it is handed on, and the throttle is registered from the
  table after the cycle's removal and placement.

A kept entry counts toward the throttle and STATUS.fence_count only until it is handed on. The
closing step still waits for it in the stage and the slices, and for its back-invalidate. Outside
an inbound migration a retire writes nothing and frees its entry at once.

Table depth
~~~~~~~~~~~

``fn_throttle`` is a register set from the occupied count, which includes the allocation register. If
an allocation at the port in cycle t brings the count to ``FENCE_DEPTH``, the count reaches it during
t+1 and ``fn_throttle`` is high in t+2. The home node sends no allocation in a cycle that follows a
cycle in which it saw ``fn_throttle`` high, so it can still send in t+1 and in t+2. The table therefore
needs two entries beyond ``FENCE_DEPTH``, and holds ``FENCE_DEPTH`` + 2 (34 at the planned depth). An
allocation that still finds no free entry is dropped and sets STATUS.fence_overflow.

Stalls and bypasses
-------------------

This is the complete list, and the RTL adds none without a change to this page.

1. A fenced lookup leaves the pipeline in cycle 2 for the replay queue. A woken lookup re-enters at
   cycle 1 in a slot for which ``lk_req_ready`` was held low in the cycle before. It takes that cycle
   after a cycle with an accept at the port, or after two cycles without one.
2. ``lk_req_ready`` is registered, so the rule that drives it counts every lookup that could still
   reach the queue. These are the queue's occupancy, the lookups in cycles 0, 1 and 2, and the one that
   may be accepted while the registered ready is still high. Ready is high only while that total is at
   most 8.
3. The fence check in cycle 1 ignores the entry that a retire removes in the same cycle
   (retire-to-check bypass).
4. A retire processed in the cycle in which a lookup enters the replay queue also wakes that lookup
   (retire-to-queue bypass). With bypass 3, no lookup can miss the retire of its line.
5. An inbound beat waits at the head of the merge while an active fence entry, or the line in the
   allocation register, lies in its set (an 11-bit index compare against every entry and the
   register). Later beats wait behind it.
6. Each engine keeps a list of the rows that it has read and not yet written. Inbound beats, set
   invalidations and outbound walk steps whose row is on the list wait. Row data is never bypassed.
7. A kept fence entry whose set had a beat in the inbound buffer at its retire waits in the table
   until the row of the newest beat buffered before the retire has returned for its merge. Kept
   entries that do not wait leave the table at most one per cycle, lowest line first.
8. The crossbar's kept stage holds its entry while the kept-entry writer of its slice is busy, while
   its set is on the inbound engine's row list (an 11-bit compare against every entry) and while
   either entry of the crossbar's write queue has its set index. The table hands on no entry while
   the stage holds one that cannot go on.
9. An engine read at the head of the crossbar's read queue waits while a slice's kept-entry writer
   claims its row, from the cycle after the writer takes its entry until it writes the row.
10. A kept-entry writer uses its SRAM only in cycles in which no lookup and no engine operation takes
    the bank, once to read the row and once to write its held row.
11. A dropped kept entry waits in its slice until the inbound engine's queue of two kept
    back-invalidates has a free place, the banks taken in turn. While that queue and a beat's
    back-invalidate both wait for the port register, they take turns.
12. Every engine stalls while ``bi_ready``, ``mo_ready`` or a bank grant holds it. Lookups never wait
    for the engines or the kept-entry writers.
13. During the closing step of an inbound migration, ``lk_req_ready`` is held low.
14. After a ``clk`` reset each slice clears its rows only in cycles in which no lookup takes its bank.
    Commands wait until every slice is done.

Migration
---------

Inbound
~~~~~~~

START_IN c makes cluster c MIGRATING_IN and opens the inbound stream. Beats enter the two-port buffer
and go one at a time to the head of the merge, where bypass 5 applies. The merge reads the row,
updates it and writes it back. It takes the entries of a beat in slot order and applies these rules:

- An empty entry (state 0) is skipped, and an entry that names another cluster is discarded and sets
  STATUS.entry_error.
- An entry without a parity error that matches a good way by tag and cluster is ORed into it. The way
  gets the OR of both presences, the higher of both states and fresh parity. Because the OR is
  commutative, a buffered older beat can never undo a conservative entry that a retire wrote.
- Otherwise the lowest free way takes the entry as received. A way is free when its state is 0 and it
  has no parity error.
- Otherwise the entry is dropped. Every entry that one beat drops leaves in a single back-invalidate
  transfer for that set, to the migrating cluster, which is still awake.

Entries of other clusters are never changed or evicted. Kept fence entries are not jobs of the
merge. The bank slices write them, as described under Fence table.

Closing step
~~~~~~~~~~~~

Once the beat with ``mi_last`` has been written, the engine is idle, every back-invalidate has been
accepted and no kept entry is left in the table, the kept stage or a slice, the phase becomes
WAIT_COMMIT. An accepted back-invalidate does not prove that dirty data has left the cluster, so the
block waits for software. Software writes COMMIT with a drain time D of 0 to 255 cycles once the
cluster reports every back-invalidate complete and the home node has taken the dirty data.

During the closing step ``lk_req_ready`` is held low. The control counts the cycles in which no lookup
is in the pipeline or the replay queue, the fence table is empty, no kept entry is staged or being
written and no back-invalidate is pending. Any other cycle restarts the count. When the count exceeds
D, and is at least four, cluster c becomes RESIDENT and ready is released. A retire during the closing
step still makes a kept entry, and a dropped one must reach the cluster before it is RESIDENT. The
home node must allocate a fence for any transaction that it starts on a lookup response within D
cycles of that response. An allocation made after the last response therefore reaches the table before
the count can exceed D, and restarts it. Without the hold, a steady stream of snoops would keep the
table from ever emptying, because every lookup reports cluster c present and every snoop becomes a
fenced transaction.

Outbound
~~~~~~~~

START_OUT c makes cluster c MIGRATING_OUT. The walk reads all 2,048 sets in ascending order. For every
set that holds a good entry of c it sends a beat with those ways in their slots and writes the row back
without them. Ways with a parity error stay. The last beat is always the beat of set 2,047 with
``mo_last`` high, even when it carries no entry, so the cluster always sees the end of the stream. When
that beat is accepted, c becomes AWAKE. A retire during an outbound migration writes nothing.

Clear after reset
~~~~~~~~~~~~~~~~~

After every ``clk`` reset each slice writes zeros to its 256 rows, all slices in parallel. This takes
256 cycles, or more when lookups take the banks. Lookups are accepted meanwhile, and since every cluster
is AWAKE after reset they report nothing. Commands wait, so ``mi_ready`` stays low. STATUS.init_done
rises when every slice is done.

Migration rates
~~~~~~~~~~~~~~~

A beat carries four entries, so 2.0 entries per cycle needs one beat every second cycle in each
direction.

- Inbound, each beat costs one row read and one row write. The crossbar moves one read and one write
  per cycle, and the merge takes five beats in every seven cycles (*Chitose-SDH interface*, Merge
  rate), about 2.9 entries per cycle. A snoop every other cycle takes one of the eight banks in half the
  cycles, which costs the engine about one cycle in sixteen. The workload's back-invalidate on every
  beat is carried at one transfer per cycle, because ``bi_ready`` drives the enable of the output
  register directly.
- Kept entries use only bank cycles that lookups and the engines leave free. A writer needs a load,
  a read, a merge into its held row and a write, so each slice takes a kept entry at most every fourth
  cycle, and the stage hands on at most one per cycle. A retire every other cycle is therefore
  absorbed unless more than one retire in every four cycles falls into one bank. An entry that waits
  in the stage for its bank holds back the entries of the other banks behind it.
- Outbound, the walk also needs one read and at most one write per row, and ``mo_ready`` drives the
  enable of the output register directly, so a beat can leave in every cycle. A registered
  ``mo_ready`` would allow a beat only every second cycle, which gives 8,192 entries in 4,095 cycles
  (2.0005 per cycle) and leaves no room for a single lost slot.
- The inbound port's registered ``mi_ready`` allows a beat every cycle while the 64-beat buffer has
  room, which is twice the needed rate.

These are plan estimates. The workload run measures them.

Clocks, resets and test
-----------------------

``clk`` enters on the west edge and ``hclk`` on the south edge. The domains meet only in ``sdh_cdc``,
where commands cross from ``hclk`` to ``clk`` as four-phase request and acknowledge pairs with a stable
payload and status crosses back the same way. Every synchronizer is an ``sdh_sync``.

``rst_n`` is asserted asynchronously and released through ``sdh_reset_sync``, two DFFASRHQN cells whose
output ``rst`` is the synchronous reset of every ``clk`` register. A synchronous reset is used because
the ASAP7 scan flop has no asynchronous reset. ``rst`` rises at once with ``rst_n`` and falls two
``clk`` edges after ``rst_n`` rises. It also forces the port handshakes through a gate after each port
register, so that no transfer is accepted into logic that is being reset. While the ``clk`` domain is
in reset, ``lk_req_ready``, ``mi_ready`` and every valid output are low and ``fn_throttle`` is high. The
path from ``rst_n`` to these ports is asynchronous and is covered by a written timing exception rather
than by the port budgets.

``hresetn`` is released synchronously to ``hclk``, so the AHB slave uses it directly as its synchronous
reset and serves a transfer in the first ``hclk`` cycle after it rises. Each domain's reset is also
synchronized into the other, and both ends of every request and acknowledge pair are held in reset
while either side is. A reset of one side alone therefore never creates or repeats a command. What each
reset alone does is given in *Chitose-SDH interface*, section Resets.

Clock gates (ICGx1 with the test enable on ``scan_en``) sit in front of the wide registers of the
fence table, the replay queue, the crossbar's kept stage, each bank slice and each engine's datapath.
Valid bits, counters and state stay on the free clock. The functional mode holds ``scan_en`` at 0.
The shift mode leaves it free and times it on its south-edge budget, because the tester changes it
between shift and capture at a shift clock edge.

Full scan uses eight chains, stitched after placement. Chain 7 holds the ``hclk`` registers and chains
0 to 6 the ``clk`` registers, balanced within 10%. Synchronizer stages and the reset synchronizer stay
off the chains. The scan flop has only a QN output, so every chain inverts.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long edges north and south. It was sized at 53% starting
utilization, counting the synthesized cells and the ten macros over the core. With a first estimate of
5,500 um2 of cells, the core area is (5,500 + 11,704) / 0.53, or about 32,460 um2, and a 3:2 rectangle
of that area is about 221 um by 147 um. The first synthesis replaced the cell estimate.

Frozen outline
~~~~~~~~~~~~~~

The outline was derived at the RTL freeze (commit b834b1f) from the synthesized netlist at
``FENCE_DEPTH`` 48, and has been fixed since:

- Cell area of the synthesized cells: 5,856.1 um2. Macro area: 11,704.0 um2.
- Core area at 53%: (5,856.1 + 11,704.0) / 0.53 = 33,132.3 um2.
- Core height: the square root of 33,132.3 / 1.5, or 148.62 um, rounded to a multiple of eight 0.270 um
  rows (2.160 um), 149.040 um (552 rows).
- Core width: 33,132.3 / 149.040 = 222.30 um, rounded to the 0.054 um site, 222.318 um. The core is
  33,134.3 um2, and the starting utilization 17,560.1 / 33,134.3 = 53.0%.
- Die: the core and a margin of 2.160 um on each side, 226.638 um by 153.360 um, or **34,757 um2**.

The floorplan stage no longer derives the outline. It places this core, 222.318 um by 149.040 um,
and reports the starting utilization of the netlist, which the floorplan check holds to 53% +- 1.5.
The RTL at ``FENCE_DEPTH`` 32 starts at 53.1%.

The die area is a locked limit of this specification (``die_area_um2`` at most 34,758 um2). A change
that needs more area must be fitted into this outline, as the kept-entry writers were (see Size).

Derivative outline
~~~~~~~~~~~~~~~~~~

The derivative ``chitose_sdh-d48`` is the same RTL at ``FENCE_DEPTH`` 48, built on the updated kit.
Its design description sets the depth through the define ``SDH_FENCE_DEPTH``, which the top reads
and which is 32 when unset. Synthesis never maps to the cells that the update bans (SLVT sequential
cells, four-input AOI and OAI cells). The outline was derived by the method above from the netlist
of ``make d48-synth`` at commit d387a22, with the cell area that the floorplan stage measures:

- Cell area of the synthesized cells: 7,177.4 um2 (48,298 cells). Macro area: 11,704.0 um2.
- Core area at 53%: (7,177.4 + 11,704.0) / 0.53 = 35,625.3 um2.
- Core height: the square root of 35,625.3 / 1.5, or 154.11 um, rounded to a multiple of eight rows
  (2.160 um), 153.360 um (568 rows).
- Core width: 35,625.3 / 153.360 = 232.30 um, rounded to the 0.054 um site, 232.308 um. The core is
  35,626.8 um2, 1.515 times as wide as high, and the starting utilization 18,881.4 / 35,626.8 = 53.0%.
- Die: the core and the same margin of 2.160 um on each side, 236.628 um by 157.680 um, or
  **37,312 um2** (37,311.5).

This die area is the derivative's locked die area goal (``die_area_um2`` at most 37,312 um2 in its
limits), which each sign-off run of the derivative compares.

The floorplan is that of the released block, scaled to the wider core. The bank row of 185.09 um
leaves 23.7 um at its west end and 23.5 um at its east end, against about 18.6 um in the frozen
outline, and the pin regions keep their edges, order and fractions of each edge. One change follows
from the wider core. At the released M7 strap offset the nearest VDD strap passes 2 um west of the
register files, so only one of their M6 straps reached M7, and the placed static drop at them was
3.73% on VDD. The derivative's M7 straps start 0.3 um from the core's west edge (3.125 um in the
released block), so that a strap of each rail crosses each register file with 13 vias, and the
placed drop falls to 1.14%. The grid stage fails when a register file reaches M7 through fewer than
eight vias on either rail.

Placement
~~~~~~~~~

The eight banks stand in one row flush with the north edge of the core, as four facing pairs. In each
pair the west macro is mirrored (FN, pins east) and the east macro is not (N, pins west), so both face a
channel of about 12 um that holds their two bank slices. The pairs stand back to back. One pair is
16.72 + 12 + 16.72, about 45.4 um wide, so the four pairs need about 182 um. With small gaps between the
pairs the row is about 185 um long and leaves a column of about 18 um at each end of the 221 um core.

The fence table and the lookup pipeline fill the west column and the south-west corner, next to the
``lk_`` and ``fn_`` pins. The two inbound buffer macros stand at the east edge with their pins facing
west, next to the ``mi_`` pins, and the migration engines fill the east column and south-east corner.
Below the 84 um bank row, a band of about 60 um carries the crossbar buses east to west, with the
control and registers in its middle beside the ``ahb_`` pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``clk``, ``lk_req_*``, ``lk_rsp_*``, ``fn_*``
   * - East
     - ``mi_*``, ``mo_*``, ``bi_*``
   * - South
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_*``
   * - North
     - none

``rst_n`` stands on the west edge beside ``clk``. It has no budget, so any edge would serve.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Role
   * - M1, M2
     - cell rows
     - standard cell rails
   * - M4
     - east to west
     - the macros' own supply pins, 110 stripes across the height of each bank
   * - M5
     - north to south
     - straps, also joining the macros' M4 stripes over each macro
   * - M6
     - east to west
     - straps
   * - M7
     - north to south
     - straps joining M6 to M8, which run in the same direction
   * - M8
     - east to west
     - power straps
   * - M9
     - north to south
     - power straps, fed at the bumps

For static IR analysis each rail is fed from the chip's bump array above the block. VDD and VSS bumps
are each on a 50 um pitch, staggered, and are modelled as feed points on the M9 straps under a 16 um
pad. The analysis adds 4 mW for each bank and 1.5 mW for each buffer macro, 35 mW for the ten
macros, to what their typical views give for the workload. The limit of 3% at
0.63 V is 18.9 mV on each rail.

Timing plan
-----------

Port budgets
~~~~~~~~~~~~

Every port is driven by BUFx2_ASAP7_75t_L and loaded with 5 fF. Port budgets count from the mean clock
arrival at the registers. Each port has a register within 10 um of its pin and no logic between them,
with two exceptions. The reset gate on the handshake outputs is one. ``mo_ready`` and ``bi_ready``
drive the enable of their output registers directly, which is the other, because the streams must be
able to move a beat in every cycle.

The time left inside the block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left inside (ps)
     - Use
   * - ``lk_req_*`` in
     - 350
     - 1,000 - 350 - 30 = 620
     - pin to request register
   * - ``lk_rsp_*``, ``lk_req_ready`` out
     - 300
     - 1,000 - 300 - 30 = 670
     - register to pin
   * - ``fn_alloc_*``, ``fn_retire_*`` in
     - 450
     - 1,000 - 450 - 30 = 520
     - pin to port register
   * - ``fn_throttle`` out
     - 300
     - 670
     - register to pin
   * - ``mi_*``, ``mo_ready``, ``bi_ready`` in
     - 550
     - 1,000 - 550 - 30 = 420
     - pin to port register, or ready to the enable of about 140 output flops
   * - ``mo_*``, ``bi_*``, ``mi_ready`` out
     - 500
     - 1,000 - 500 - 30 = 470
     - register to pin
   * - ``ahb_*``, ``hresetn``, each way
     - 1,600
     - 4,000 - 1,600 - 100 = 2,300
     - AHB slave logic
   * - ``scan_*``, each way, in shift mode
     - 1,600
     - 10,000 - 1,600 - 100 = 8,300 at least
     - chain ends, and ``scan_en`` to every SE pin, clock gate test enable and port gate

The lookup's input and output delays together take 650 ps, 65% of the cycle. A path from
``lk_req_addr`` to ``lk_rsp_core_mask`` through logic would have only 35% of the cycle, or 320 ps after
uncertainty, for a broadcast to eight macros and a four-way compare. The lookup is therefore registered
at both ends, and the compare gets whole cycles inside the block.

Internal paths
~~~~~~~~~~~~~~

Each internal path has the period less 30 ps of uncertainty, 970 ps, less the clock-to-output and setup
of its end points.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - Fence placement loop
     - 970 ps less flop overhead
     - parallel comparators and a one-hot shift, about 600 ps at SS in LVT, leaving room for the
       deepest table of 48 + 2 entries
   * - Request register to SRAM address (broadcast)
     - 970 - 55 = 915 ps less clock-to-output (estimate)
     - up to 250 um of buffered M5 and M6 wire to the farthest bank, and the arbiter mux
   * - SRAM read to slice result
     - 970 - 240 = 730 ps less setup (estimate)
     - four-way tag compare, parity, core-mask merge
   * - Slice result to response register (return)
     - 970 ps less flop overhead
     - up to 250 um back to the west, the eight-way OR and the response merge
   * - Engine to slice row buses
     - one cycle each way
     - 128-bit buses registered at both ends, about 185 um
   * - Allocation register to the merge head check
     - 970 ps less flop overhead
     - about 185 um east and an 11-bit compare
   * - Kept stage to the fence table's removal
     - 970 ps less flop overhead
     - the stage's go (the writer's state from the slice, the row list compare in the east engine and
       the write queue compare) reaches the west as ``kw_take`` and enters the removal and shift
       of the placement loop in the same cycle
   * - SRAM read to the held row of a kept-entry writer
     - 970 - 240 = 730 ps less flop overhead (estimate)
     - parity and tag compare of four ways, way select and the 128-bit merge into the held row, all
       inside the slice

The SRAM figures include the 10% derate on the typical view. Placed timing at SS with scan flops, clock
gates, OCV and uncertainty must have a worst setup slack no worse than -50 ps (5% of the period)
before the floorplan is frozen. Long paths are fixed in the RTL first.

Size
----

The first synthesis of the whole RTL counted the cells by unit, with the hierarchy kept in a scratch
run (the flat run that the flow uses is about 3% smaller). The counts are from synthesis at SS before
scan, clock trees, buffering and repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, plan estimate
     - Cells, first synthesis at depth 32
     - Cells, first synthesis at depth 48
   * - Fence table
     - 10,000 (depth 32)
     - 11,508
     - 16,686
   * - Lookup pipeline and replay queue
     - 3,000
     - 1,671
     - 1,665
   * - Eight bank slices
     - 7,000
     - 4,422
     - 4,378
   * - Crossbar
     - 3,000
     - 2,185
     - 2,167
   * - Migration in and out, with the sideband array
     - 10,500
     - 12,941
     - 12,690
   * - Control, registers and crossings
     - 2,000
     - 826
     - 811
   * - Total before buffers and repair
     - 35,500
     - 33,553 (flat: 32,476)
     - 38,397 (flat: 37,839)

The count grows by about 326 cells for each step of ``FENCE_DEPTH``. The planned 50,000 cells would
have needed a depth of about 86, outside the accepted range, so depth 48, the nearest value in range,
was taken at first. For the frozen RTL at depth 48, scan, the clock trees, hold buffers and repair
brought the routed design to about 45,000 cells (see the run records). The planned size of 50,000
cells is corrected to that figure, and nothing was padded or cut to approach it.

The kept-entry writers added area after the outline had been frozen. The flat synthesis of each step
compares as follows, with the starting utilization that the netlist gives at the frozen outline.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``FENCE_DEPTH``
     - Cells
     - Area (um2)
     - Starting utilization
   * - Frozen (b834b1f)
     - 48
     - 37,839
     - 17,322
     - 53.0%
   * - Kept-entry writers, merged row held in a register
     - 48
     - 45,985
     - 18,541
     - 56.7%
   * - Kept-entry writers, row written from the SRAM output
     - 48
     - 44,046
     - 18,151
     - 55.6%
   * - Current (f62b896)
     - 32
     - 38,066
     - 17,345
     - 53.1%

Depth 48 had been taken only to come near the planned cell count, and with the writers it no longer
fits the frozen outline. ``FENCE_DEPTH`` is therefore 32, the planned depth, which starts at 53.1%.
The fenced workload holds at most about 20 transactions in flight, well inside that depth, but
the kept entries that wait for their beats count towards it too: over seeds 1 to 20 the table's peak
in STATUS is 24 to 31 entries, and one draw at 833 ps fills it (design review, row H8). The
routed layout of the released RTL at depth 32 holds 55,739 standard cells (run record *Release 1.0*).

The derivative at depth 48 on the updated kit (see Derivative outline) counts as follows by unit, from
``make d48-synth-units``, a scratch run that keeps the unit borders and sums its report by unit
(first run at commit d387a22, the same figures again at the commit that added the summing script). Its flat
netlist, which the flow uses, has 48,298 cells with 7,177.4 um2 of area and an SLVT share of 8.5%.
Its routed layout holds 64,676 standard cells, 2.0% of them SLVT (run record *Derivative
FENCE_DEPTH 48, first pass*).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - SLVT share
   * - Fence table
     - 19,332
     - 2,545.8
     - 15.5%
   * - Lookup pipeline and replay queue
     - 1,670
     - 286.4
     - 3.1%
   * - Eight bank slices
     - 10,382
     - 1,351.8
     - 6.3%
   * - Crossbar
     - 2,608
     - 375.6
     - 4.2%
   * - Migration in and out, with the sideband array
     - 14,213
     - 2,546.8
     - 3.9%
   * - Control, registers and crossings
     - 849
     - 113.5
     - 3.4%
   * - Total, macros aside
     - 49,054
     - 7,220.0
     - 9.0%

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit b834b1f, the commit of the first whole sign-off run at ``FENCE_DEPTH``
48. A later RTL change needs a reason from a sign-off report, a review finding or a failing test,
named in its commit message and in *Chitose-SDH design review*. The files under ``macros/`` have not
changed since the freeze.

The RTL changed after the freeze at commits e297e43 and f62b896. The reason was the workload run with
the home node fencing every snoop while cluster 1 migrates in (a snoop every other cycle, each
retired 20 to 40 cycles after its fence). It held ``fn_throttle`` high in 2,878 of the measured
cycles, and the kept entries drained only about 20,000 cycles after the stream. Each kept entry was
then written by the merge as a job of its own, one at a time. It waited behind every beat buffered
when it was taken and then took a slot of the single merge pipeline, so kept entries arrived at 0.5
per cycle and left at about 0.01. Commit e297e43 moved the kept writes into the bank slices, and the
same run then kept ``fn_throttle`` low throughout, with 2.432 inbound and 2.410 outbound entries per
cycle. Commit f62b896 set ``FENCE_DEPTH`` back to 32, so that the changed RTL fits the frozen
outline, and wrote the row straight from the SRAM output. A review of the change then showed that a
writer without a held row needs two free cycles of its bank in a row, so lookups of one bank in every
other cycle held it off and, through the read hold, stopped the merge. The writer holds its merged row
again. The same review led to the kept entries of one set being handed on
together (49acc5e), the back-invalidate port's choice without ``bi_ready``, a queue of two for
dropped kept entries with the banks taken in turn, and the merge rate of five beats in seven cycles.
Commit 49acc5e also moved the re-entry of a woken lookup to the port's idle cycle, after the power
activity run of the fenced workload showed a snoop waiting for one, and commit efa66da gave every
queue read a defined value for the equivalence proof.

Speed grade chitose_sdh-1g2
---------------------------

The speed grade ``chitose_sdh-1g2`` is the released RTL at ``FENCE_DEPTH`` 32 with ``clk`` at
1.2 GHz (833 ps), built from synthesis on the updated kit in an outline derived from its own
netlist. Its function, ports, pin order, macro arrangement, ``hclk``, AHB-Lite budgets and scan
shift are those of the released block. The RTL is unchanged and no define is set: the speed grade's
design description differs from the block's only in the period of ``clk`` and its constraint file.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` port budgets keep the released shares of the period: 35% in and 30% out on the lookup
port, 45% in and 30% out on the fence port, and 55% in and 50% out on the streams. The constraints
compute them from the period, rounding an external delay up and a bound down, so that no rounding
gives the block more than its share (0.55 x 833 = 458.15 ps becomes 459 ps). The crossings' bound is
one ``clk`` cycle (833 ps), the ``rst_n`` bound half a cycle (416 ps), and the ``hresetn`` bound the
1,600 ps port budget, 400 ps of ``hclk`` insertion delay and one ``clk`` cycle (2,833 ps). The shift
mode keeps the released figures, those of a 1,000 ps cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left inside (ps)
   * - ``lk_req_*`` in
     - 292
     - 833 - 292 - 30 = 511
   * - ``lk_rsp_*``, ``lk_req_ready`` out
     - 250
     - 553
   * - ``fn_alloc_*``, ``fn_retire_*`` in
     - 375
     - 428
   * - ``fn_throttle`` out
     - 250
     - 553
   * - ``mi_*``, ``mo_ready``, ``bi_ready`` in
     - 459
     - 344
   * - ``mo_*``, ``bi_*``, ``mi_ready`` out
     - 417
     - 386

Released paths at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The plan started from the released paths on the updated kit. ``make eco-retime`` times the routed
ECO database, which is the released layout on that kit, against the speed grade's constraints. At
SS 3,277 ``clk`` endpoints fail, by up to 132.8 ps, in 119 classes of start and end register. Hold
passes at both corners (+44.9 ps at SS, +17.4 ps at FF) and so does ``hclk``. By unit:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst slack (ps)
     - Failing endpoints
   * - inbound engine, within
     - -132.8
     - 138
   * - fence table, within (placement loop, ``behind`` flags, slot gates)
     - -130.9
     - 1,338
   * - lookup pipeline, within
     - -129.9
     - 9
   * - bank slices, within (SRAM read to the kept-entry writers)
     - -120.9
     - 1,062
   * - crossbar to bank slices (head index to SRAM address and kept state)
     - -117.6
     - 195
   * - outbound engine, within
     - -115.0
     - 37
   * - bank slices to inbound engine (kept entries)
     - -110.4
     - 64
   * - crossbar to fence table (kept stage to removal)
     - -86.8
     - 193
   * - every other pair
     - -85.0 to -4.1
     - 241

The misses are spread over 119 classes in every unit, and none is more than 16% of the period. The
ECO database's netlist is 91.7% RVT and 1.2% SLVT, so the threshold-voltage mix is the first lever,
and the RTL stays as released.

Threshold voltage plan
~~~~~~~~~~~~~~~~~~~~~~

LVT is used without restriction. SLVT is kept to at most 32% of the cells and never in a sequential
cell, and no cell that the updated kit bans is used. Synthesis reads all three flavours at SS and
chooses by timing, with the updated kit's banned cells (the SLVT sequential cells among them) left
out. The placement stage repairs setup before the clock tree is built, where it can still size and
swap cells along the whole path, because the synthesized paths meet 833 ps by only 1 ps of estimate.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - LVT
     - RVT
     - SLVT
   * - synthesized (``make 1g2-synth``)
     - 42,978
     - 16.2%
     - 72.5%
     - 11.2%
   * - routed (``make 1g2-final``)
     - 59,148
     - 21.2%
     - 71.9%
     - 6.9%

Of the 10,165 sequential cells of the routed netlist, 931 are LVT, the 14 synchronizer stages among
them (see Synchronizers at 833 ps), and none is SLVT.

Speed grade outline
~~~~~~~~~~~~~~~~~~~

The outline was derived by the method of the frozen outline from the netlist of ``make 1g2-synth``,
with the cell area that the floorplan stage measures. The released outline would start at
(6,422.6 + 11,704.0) / 33,134.3 = 54.7%, outside the band of 53% +- 1.5.

- Cell area of the synthesized cells: 6,422.6 um2 (42,978 cells). Macro area: 11,704.0 um2.
- Core area at 53%: (6,422.6 + 11,704.0) / 0.53 = 34,201.1 um2.
- Core height: the square root of 34,201.1 / 1.5, or 151.00 um, rounded to a multiple of eight rows
  (2.160 um), 151.200 um (560 rows).
- Core width: 34,201.1 / 151.200 = 226.20 um, rounded to the 0.054 um site, 226.206 um. The core is
  34,202.3 um2, 1.496 times as wide as high, and the starting utilization 18,126.6 / 34,202.3 = 53.0%.
- Die: the core and a margin of 2.160 um on each side, 230.526 um by 155.520 um, or **35,851 um2**
  (35,851.4).

The floorplan is that of the released block in the wider core. The bank row leaves 20.6 um at each
end. The M7 straps start 6.125 um from the core's west edge, so that one strap of each rail crosses
each register file 0.78 um inside its sides.

Power and grid
~~~~~~~~~~~~~~

The limit of 2.7% of the 0.70 V supply is 18.9 mV on each rail, 3% of the 0.63 V of the setup
corner. The plan scaled the derivative's 84.5 mW at 1.0 GHz with the clock for about 100 mW, with
4.8 mW added to each bank and 1.8 mW to each register file. At the released grid the register files
would then stand at about 2.79% x 1.2 = 3.3% on VSS, because the nearest VSS bump column is 34 um
west of them and their current reaches it on the M8 straps. The grid therefore adds two things to
the released one:

- M7 straps of the register files' own, on a 2.4 um pitch over each of them, so that each reaches M7
  through 52 vias on VSS and 39 on VDD (13 each before);
- M8 straps on a 6.4 um pitch instead of 10 um, at the layer's widest (2.0 um) and 1.2 um apart.
  M8 carries no signals, and the bumps still land on the M9 straps of their own rail.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS drop
     - VDD drop
   * - released grid
     - 22.8 mV (3.26%)
     - 17.0 mV (2.43%)
   * - register file M7 straps
     - 20.2 mV (2.89%)
     - 11.7 mV (1.66%)
   * - and M8 at 6.4 um (the recorded layout)
     - 13.5 mV (1.94%)
     - 9.5 mV (1.35%)

The drop is sign-off's, at the workload's power at the typical corner, 98.7 mW in the last row, of
which the macros draw 82.3 mW (each register file about 8.4 mW). The worst place is the upper
register file on both rails. The runs are in the run record *Speed
grade chitose_sdh-1g2, first pass*.

Synchronizers at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

Seven two-flop synchronizers join the domains: four into ``clk`` (command request, status
acknowledge, clk reset echo, host reset) and three into ``hclk`` (command acknowledge, status
request, clk reset). A synchronizer into ``clk`` has one cycle, less the first stage's
clock-to-output, the second stage's setup, 30 ps of uncertainty and about 3 ps of wire, for its
first stage to resolve. The failure rate of each is exp(t_r / tau) / (T0 f_clk f_data), with tau and
T0 of the first stage at SS (0.63 V, 100 C) from transistor-level simulation of the kit's cell and
the cell's clock-to-output and setup from its SS Liberty view. The data rate is taken at its bound,
half the sending clock (125 MHz from ``hclk``), although the command request and the resets toggle
only on software commands and resets, and the status acknowledge at about 83 MHz.

.. list-table:: Synchronizer failure rates at SS
   :header-rows: 1

   * - First stage
     - ``clk`` period
     - Worse edge
     - tau (ps)
     - T0 (ps)
     - t_r into ``clk``
     - MTBF of one into ``clk``
     - MTBF of all seven
   * - DFFHQNx1 RVT (synthesis's choice)
     - 833 ps
     - rise
     - 22.97
     - 1.80
     - 706.8 ps (31 tau)
     - 2.7 years
     - 0.68 years (1.7e5 FIT)
   * - DFFHQNx1 LVT (the speed grade)
     - 833 ps
     - fall
     - 13.34
     - 1.25
     - 731.4 ps (55 tau)
     - 1.1e11 years
     - 2.8e10 years (4.1e-6 FIT)
   * - DFFHQNx1 RVT at the released period
     - 1,000 ps
     - rise
     - 22.97
     - 1.80
     - 873.8 ps (38 tau)
     - 4,700 years
     - 1,200 years (97 FIT)
   * - DFFHQNx1 LVT at the released period
     - 1,000 ps
     - fall
     - 13.34
     - 1.25
     - 898.4 ps (67 tau)
     - 3.6e16 years
     - 9.0e15 years

The RVT synchronizers would fail about once in eight months at 1.2 GHz, against once in 1,200 years
at the released clock, so the speed grade's layout makes all 14 synchronizer stages LVT
(``DFFHQNx1_ASAP7_75t_L``), with no RTL change, and its final timing report fails if repair has
given one another cell. The synchronizers into ``hclk`` have a 4 ns cycle, over 160 time constants,
and contribute nothing at either threshold voltage. The speed grade's plan is an MTBF of at least
1e6 years for all seven with LVT first stages at 833 ps. This is a planning figure, not a locked
limit.

The figures come from ``make synchronizer-mtbf``, which simulates the kit's DFFHQNx1 netlists in
ngspice with the BSIM-CMG SS models at 0.63 V and 100 C, with a second flop of the same kind as the
load and 20 ps (10 to 90%) edges on the clock and data. For each flavour and data edge it bisects the
data edge against the clock edge to a bracket of 1e-6 ps. tau is the slope of the latch's own
divergence in the bisection's two closest runs, which straddle the balance point and resolve to
opposite values. The voltage between the first stage's two master storage nodes (the input and
output of its forward inverter) differs between these runs by an amount that grows as exp(t / tau).
Its logarithm is fitted against time by least squares while the difference grows from 1 mV to
100 mV, which is 150 to 340 ps after the clock edge.

T0 is fitted with tau held fixed. The data is swept from 1 ps down to 1e-4 ps ahead of the balance
point, and only the intercept of clock-to-output = tcq + tau ln(T0 / 2 / offset) is fitted, to the
runs at 1e-4 to 1e-3 ps. That is the deepest decade that the simulator resolves at its reltol of
1e-4, and deeper runs scatter by a few ps. tcq is the clock-to-output with the data 60 ps early. T0
is taken as twice the window of the side that captures, because the side that keeps the old value
has no output edge to time. The worse edge is the one with the lower MTBF. Clock-to-output and setup come
from the SS Liberty views (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` and its LVT counterpart) at a
clock slew of 20 ps and a load of 0.72 fF, the table's first point, which covers the second stage's
D pin (0.52 fF). Setup is taken at the first stage's own output slew. The worse of rise and fall is
used for each. That gives 93.2 ps for RVT and 68.6 ps for LVT.

The check fails unless tau is within 1% of the table, T0 within 10%, t_r within 0.5 ps and both
MTBF figures within a factor of two. It also fails on a failed or unparsed ngspice run, on a
divergence fit with an rms residual above 0.02 in the logarithm or fewer than 20 points, on an
intercept fit more than 2 ps rms from the fixed slope, and on a divergence tau that moves by more
than 2% when the window is halved (1 to 10 mV or 10 to 100 mV) or moved a decade lower (0.1 to
10 mV). The largest such move is 0.7%. A window a decade higher cannot be used, because the
difference saturates near the supply. If the two runs already differ by 0.1 mV within 50 ps of the
clock edge, the bisection is tightened by a factor of 100, and the check fails if they still do
after two such steps.

Note that the clock-to-output slope approaches tau slowly. Over 1e-3 to 1e-2 ps from the balance
point it is 21.2 ps for RVT and 11.55 ps for LVT at the worse edges, which would give 17.7 years
for one RVT synchronizer at 833 ps. The check prints these figures and does not compare them. The
same bend leaves the intercept fit about 1 ps rms from the fixed slope, and T0 fitted a decade
higher is 17 to 33% larger (2.11 ps for RVT, rise). The other data edge gives 22.70 ps and 1.21 ps
(RVT, fall) and 13.38 ps and 0.79 ps (LVT, rise). Earlier scratch runs outside the project's
checks gave 23.3 ps and 13.8 ps.

Revision chitose_sdh-feco
-------------------------

The revision ``chitose_sdh-feco`` is the released block at ``FENCE_DEPTH`` 32 and 1.0 GHz with four
changes, made by a functional ECO on the routed ECO database (*Chitose-SDH integration notes*,
section Kit update and ECO database). A queue of waiting lines takes retired transactions out of the
fence table during an inbound migration, so that the throttle counts transactions in flight. An
inbound migration reaches WAIT_COMMIT while the home node goes on snooping, since the kept entries
are left to the closing step. The reset report decides migration_aborted and cmd_dropped each from
its own cause. Every synchronizer stage is LVT. The outline, ports, pin order and macro placement are those of the ECO database. The
RTL of the revision is the released RTL with the patch in ``eco/``, which make applies to a copy, and
the released databases are built from the released RTL as before. The design was reviewed before its
RTL was written (*Chitose-SDH design review*, section Revision design).

Waiting-line queue
~~~~~~~~~~~~~~~~~~

The released table counts a kept entry toward the throttle until it is handed on. At depth 32 one
draw of the fenced workload at 833 ps raised ``fn_throttle`` with 16 transactions in flight and 15
kept entries (*Chitose-SDH design review*, row H8), against the requirement to throttle the home node
only beyond ``FENCE_DEPTH`` transactions in flight.

The revision adds ``sdh_kept_store``, two queues of waiting lines between the table's hand-on port
and the crossbar's kept stage, 64 entries in all (``KEPT_DEPTH``). The waiting queue (32 entries)
holds lines that wait for an inbound beat, each with the slot of the newest beat buffered at its
retire and a behind mark, with the same meaning as in the table. The ready queue (32 entries) holds
lines that may be written at once. The table itself is unchanged: its ``FENCE_DEPTH`` + 2 entries,
its placement loop, its throttle and its own kept entries stay as released. Only its
``inbound_open`` input is gated.

During an inbound migration a retire that finds its active entry is handled as follows:

- If both queues have a free entry and the table holds no kept entry, the table sees
  ``inbound_open`` low in that cycle and frees the entry at once, as outside a migration.
  STATUS.fence_count and the throttle no longer count it. The line enters the waiting queue when a
  beat of its set is still in the inbound buffer and does not merge in the same cycle, or when a
  line of its set is already in the waiting queue, and the ready queue otherwise.
- Otherwise the table keeps the entry as in the released block. A retire is never dropped and no
  conservative write is lost.

Both conditions are read from registers at the start of the cycle (the queues' counts and the
table's entry states), so the gate adds no path through the retire compare. A free entry does not
make room for a retire in the same cycle.

The kept stage takes one line in each cycle in which it is free: a line that the table hands on
first, by the table's released rule (lowest line not behind), then the head of the ready queue, then
the head of the waiting queue once its mark is clear. A waiting entry's mark clears when the beat in
its slot is consumed by the merge, which is also when the inbound buffer frees the slot, so a slot
refilled later never clears an older mark. Slots rise with the order of the retires, so the waiting
queue's head clears first among its marked lines. A line that waits only because its set has a
line in the waiting queue has a clear mark and leaves after that line.

Lines of one set in the queues are written in the order of their retires. Within each queue that is
its order. A line never overtakes an older line of its set in the waiting queue, because it then
enters the waiting queue behind it, and a line in the waiting queue leaves only while the ready queue
is empty. A line that may be written is not held back by a line of another set that waits for its
beat, as in the released table. Queues are used because a second sorted selection over up to 64
ready lines (six dependent 34-bit compare-and-select levels) would not fit the period.

The table holds kept entries only after a queue was full at a retire, and every retire then stays
in the table until the table has handed its kept lines on. The order between a line of the table
and a line of a queue of one set is free. Two conservative writes of one set differ only in which
line a full set drops into a back-invalidate, and either outcome keeps the directory conservative.

Retires go to the table while it holds kept lines, rather than to the queues as soon as they have
room, because the table hands its kept lines on only while it sees ``inbound_open`` high. Gating
that input by the cycle's retire as well would put the retire compare in front of the table's
removal logic. The queues are sized so that the specified workload does not fill them, and the KEPT
register records a full queue.

The closing step waits until both queues are empty, as it waits for the stage and the kept-entry
writers. A ``clk`` reset empties them with the table. The queues are outside the lookup and head
checks, like a kept entry, so a lookup to a waiting line is not fenced, and during the migration it
reports every core of the migrating cluster anyway.

A single queue in the order of the retires was the first design. There a line that may be written
waits behind a head that waits for its beat, up to one drain of the inbound buffer: 64 beats at five
beats in seven cycles, less the cycle in sixteen that snoops take from the engine, about 96 cycles,
in which the workload retires up to 48 transactions. In the workload at 833 ps with seed 7, a queue
of 64 filled and the throttle rose with 16 transactions in flight (*Chitose-SDH design review*, row
R5). With the two queues a line waits only for its own set's beats, as in the released table, whose
kept lines peaked at 15 over the seed regression at depth 32. Each queue has twice that, and the
revision's peaks are printed by the seed regression of its RTL. The queues add 2,432 data flops
(estimate, about 1,400 um2 with their clock gates and read selects), which fits the frozen outline.

STATUS keeps the table's count in fence_count. The queues have a register word of their own, KEPT
at 0x014, with the lines waiting in both now, their peak and a sticky bit for a retire that stayed in
the table while a queue was full, both of the current or last inbound migration, because STATUS has no six
contiguous free bits. These cross to ``hclk`` in the status copy, which is 15 bits wider than
released (37 bits), and are as old as STATUS. The peak and the full bit clear at the edge that takes
START_IN, which is the edge that moves the phase to IN_STREAM, so a copy that shows the new migration
open also shows its KEPT values. The peak register takes a new record one edge after the count, so
KEPT gives the larger of the two and never shows a count above its peak.
PARAM[31:24] gives ``KEPT_DEPTH`` and ID reads 0x5344_0002.

The pipeline protocol model holds both queues, with one or two entries each (*Chitose-SDH protocol
models*, section Revision chitose_sdh-feco). It checks that every retire during a migration gets
exactly one conservative write after the beats of its set taken before it, that lines of one set
leave the queues in the order of their retires, that a full queue leaves the retire in the table,
and that nothing deadlocks.

Inbound drain
~~~~~~~~~~~~~

Every fenced retire during an inbound migration makes a kept entry, and the lookups are held only
in the closing step, after COMMIT. A phase change that waits for the kept entries to run out before
COMMIT can therefore wait for as long as the home node snoops: with a fenced lookup in every cycle,
or with kept entries dropped into back-invalidates faster than the port takes them, the released
block stays in IN_DRAIN.

In the revision IN_DRAIN moves to WAIT_COMMIT once the beat with ``mi_last`` has been written and
every back-invalidate of the beats has been accepted. The inbound engine reports this on its own
``drained`` output, which leaves out the kept entries in the table, the queues, the stage and the
writers, the queue of dropped kept entries, and a transfer in the port register that carries a
kept entry. The port register marks whether its transfer carries a beat's drops. Transfers of beats
and of kept entries alternate while both wait, so a stream of kept entries never holds a beat's
back-invalidate back.

The closing step is unchanged. With ``lk_req_ready`` held low no new transaction reaches the
cluster, and its count waits for every kept entry and every back-invalidate, including those made
after WAIT_COMMIT. Before COMMIT, software checks the back-invalidates that the cluster accepted
before STATUS read WAIT_COMMIT (*Chitose-SDH interface*, section Revision chitose_sdh-feco). The
message protocol model holds the revision's rule (*Chitose-SDH protocol models*, section Revision
chitose_sdh-feco).

Reset report
~~~~~~~~~~~~

In the released block migration_aborted is taken from the ``hclk`` copy of STATUS, which is renewed
every six or seven ``hclk`` cycles, and cmd_dropped from a command that the copy does not yet show as
executed. A ``rst_n`` within about 28 ns of a START_IN write can therefore find the migration open
on ``clk`` and report cmd_dropped in place of migration_aborted (*Chitose-SDH design review*, row
H3). The copy can also be older than the end of a migration.

In the revision each bit comes from the domain that knows it:

- migration_aborted is set when a migration was open on ``clk`` at the reset: the control's phase
  at its reset edge is IN_STREAM, IN_DRAIN, WAIT_COMMIT, CLOSING or OUT_WALK. A migration that a
  command opened in the last cycle before the reset counts. INIT, IDLE and INVALIDATE are not a
  migration, so a rejected command, an INVALIDATE_SET or a command waiting during the directory
  clear sets no migration_aborted.
- cmd_dropped is set when a command was waiting in the crossing and ``clk`` never took it: the
  request was raised on ``hclk`` and the ``clk`` end had not acknowledged it at the reset. A COMMAND
  written during the reset is dropped as before. A COMMIT cancelled during WAIT_COMMIT sets both bits.

``rst`` rises at any time in the cycle, so registers far apart can first see it at different edges.
The control and the crossing's ``clk`` end therefore take their reset from one register of ``rst``,
one edge after the rest of the ``clk`` domain, and the evidence is read from their registers at that
edge, before either is cleared. The extra cycle changes nothing that can be seen at the ports,
because every unit that the control drives is already in reset.

The evidence registers are cleared by ``hresetn`` (through the host reset synchronizer) and not by
``rst``, so the evidence survives the reset that it reports. A two-phase handshake of its own
carries it to ``hclk``: a request toggle into ``hclk`` and an acknowledge toggle back into ``clk``,
each through a two-flop synchronizer, with the two evidence bits held from the request until the
acknowledge returns. This pair is not held in reset by a ``clk`` reset, unlike the released
crossings. A reset that comes while a report is in flight ORs its evidence into a pending pair,
which is sent once the acknowledge has returned, about five ``hclk`` cycles after the first
reset's ``rst_n`` fell. A four-phase handshake would take about twice as long.

The ``hclk`` side notes at each sighting of a ``clk`` reset whether a command was in the crossing,
and uses a report only after such a sighting. migration_aborted is the report's open bit, and
cmd_dropped is set when the note shows a command and the report shows no acknowledge. STATUS.cmd_pending
stays high until then for a command that was in the crossing, so a command is never shown as done
before it is known to be dropped or taken.

Both bits are set at the fourth ``hclk`` rising edge after ``rst_n`` falls, with ``clk`` running: the
evidence is stored at the second ``clk`` edge, passes the two stages at the second and third
``hclk`` edges and is used in the cycle after the sighting, which is one edge after
STATUS.clk_reset. In the released block migration_aborted came at the third edge. Software that
reads ERROR after a ``clk`` reset waits four ``hclk`` cycles from the fall of ``rst_n``, as before. If
``clk`` is stopped when ``rst_n`` falls, the bits follow its second edge (*Chitose-SDH interface*,
section Revision chitose_sdh-feco). A reset whose ``rst_n`` falls within about five ``hclk`` cycles
of the previous one's is reported after it, up to five cycles later.

``hresetn`` clears ERROR and any report in flight, and has priority over a capture. A ``clk`` reset
whose second ``clk`` edge falls while the host reset is seen on ``clk`` is not reported. At power-up
both clocks must run while both resets are asserted, as for the released block, so the host reset
clears the evidence before ``hresetn`` is released.

Synchronizers
~~~~~~~~~~~~~

The revision has nine two-flop synchronizers: the released seven and the evidence request (into
``hclk``) and acknowledge (into ``clk``). Every stage is ``DFFHQNx1_ASAP7_75t_L``, swapped in place
by the ECO, with no RTL change. At 1.0 GHz with LVT first stages the released table above gives
3.6e16 years for one synchronizer into ``clk``, and the five into ``clk`` give 7.2e15 years. The
figures of the revision's layout come from ``make synchronizer-mtbf`` (*Runs*, Release 1.4).

Verification
------------

A transaction-level model in SystemVerilog is the scoreboard of a self-checking testbench. Two Murphi
models are run by model checking outside CI. The message model covers the home node, the block and the
cluster. The pipeline model covers the fence table, replay queue, row list, kept stage, kept-entry
writers and the crossbar's queues, with only the stalls and bypasses listed above, at two banks of one
set each.

The testbench has twelve runs, the most that the sign-off takes, selected by ``+test=``: workload,
latency, fence (with the replay queue), throttle, parity, backinv (with the order of kept entries of
one set), closing, migrate, regs, reset_clk, reset_hclk and one_bank (lookups of one bank during an
inbound stream). In the workload run, cluster 0 is
first made resident with one way in every set, which is not measured. Cluster 1 then streams a full
image in (every set, four ways, so every beat also sends a back-invalidate) with the source offering a
beat every cycle, the back-invalidate sink always ready and a snoop every other cycle. Cluster 1 then
streams out under the same snoops with the sink always ready.

.. list-table::
   :header-rows: 1

   * - Printed line
     - Meaning
     - Goal
   * - ``FIGURE migrate_in_entries_per_cycle``
     - entries accepted from the first to the last inbound beat, over those cycles
     - at least 2.0
   * - ``FIGURE migrate_out_entries_per_cycle``
     - entries sent from the first to the last outbound beat, over those cycles
     - at least 2.0
   * - ``FIGURE snoop_accept_ratio``
     - snoops accepted in the cycle offered, over snoops offered, during both streams
     - at least 1.0
   * - ``FIGURE lookup_latency_cycles``
     - longest request-to-response latency of uncontended lookups, printed by the latency run
     - at most 5

The findings of the plan's review and the run that covers each are listed in *Chitose-SDH design
review*.
