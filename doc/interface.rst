Chitose-SDH interface
=====================

Chitose-SDH keeps the snoop filter of a power-collapsed CPU cluster on behalf of the home node. This
page gives everything that can be seen at the ports and registers. You can verify the block from it
alone. Timing figures are in cycles of ``clk`` unless ``hclk`` is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Interconnect clock, 1.0 GHz. Every port except the AHB-Lite and scan ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low. It is asserted asynchronously and released two ``clk`` edges later through the reset synchronizer.
   * - ``hclk``
     - in
     - Configuration fabric clock, 250 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Reset of the ``hclk`` domain, active low, synchronous to ``hclk``.

Lookup (west edge)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lk_req_valid``
     - in
     - 1
     - A snoop lookup is offered.
   * - ``lk_req_ready``
     - out
     - 1
     - Registered. The lookup is accepted in a cycle in which valid and ready are both high.
   * - ``lk_req_addr``
     - in
     - 40
     - Physical address. Only the line address, bits 39 to 6, is used.
   * - ``lk_req_txid``
     - in
     - 8
     - Transaction ID, returned with the response.
   * - ``lk_rsp_valid``
     - out
     - 1
     - A response is given. There is no ready: the home node takes every response.
   * - ``lk_rsp_txid``
     - out
     - 8
     - The ID of the answered lookup.
   * - ``lk_rsp_hit``
     - out
     - 1
     - At least one bit of ``lk_rsp_core_mask`` is set.
   * - ``lk_rsp_core_mask``
     - out
     - 12
     - Cores that may hold the line. Bits 3 to 0 are cluster 0, bits 7 to 4 cluster 1, bits 11 to 8 cluster 2.
   * - ``lk_rsp_wake``
     - out
     - 3
     - Bit c is set when cluster c is resident (collapsed) and at least one of its cores is in the mask, so the cluster must be woken before it is snooped.

Fence (west edge)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fn_alloc_valid``
     - in
     - 1
     - The home node sends a transaction to the migrating cluster for line ``fn_alloc_addr``.
   * - ``fn_alloc_addr``
     - in
     - 34
     - Line address (physical address bits 39 to 6).
   * - ``fn_retire_valid``
     - in
     - 1
     - A transaction on line ``fn_retire_addr`` has completed.
   * - ``fn_retire_addr``
     - in
     - 34
     - Line address.
   * - ``fn_throttle``
     - out
     - 1
     - Registered. ``FENCE_DEPTH`` or more fence entries are occupied (see Fence table), or the ``clk`` domain is in reset.

Migration streams and back-invalidates (east edge)
--------------------------------------------------

Every stream is valid/ready: a beat moves in a cycle in which both are high. A beat carries one set of
the directory. On every output port of the block, data signals keep the value of the last transfer
while their valid is low (zero after a reset of their domain), and a valid that is high stays high,
with its data unchanged, until the transfer is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mi_valid``, ``mi_ready``
     - in, out
     - 1, 1
     - Inbound stream from the collapsing cluster. ``mi_ready`` is registered.
   * - ``mi_data``
     - in
     - 128
     - Four entries. Entry k is bits 32k+31 to 32k. An entry with state 0 is empty.
   * - ``mi_index``
     - in
     - 11
     - Set index (line address bits 10 to 0).
   * - ``mi_last``
     - in
     - 1
     - Last beat of the image.
   * - ``mo_valid``, ``mo_ready``
     - out, in
     - 1, 1
     - Outbound stream to the waking cluster. ``mo_ready`` may be low at any time.
   * - ``mo_data``, ``mo_index``, ``mo_last``
     - out
     - 128, 11, 1
     - As for the inbound stream.
   * - ``bi_valid``, ``bi_ready``
     - out, in
     - 1, 1
     - Back-invalidate to the migrating cluster, one set per transfer.
   * - ``bi_data``, ``bi_index``
     - out
     - 128, 11
     - The dropped entries in the slots that they had in their inbound beat, other slots zero, and the set index.

AHB-Lite and scan (south edge)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY), on ``hclk``.
   * - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
     - out
     - 32, 1, 1
     - HRDATA, HREADYOUT, HRESP.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It also opens every clock gate. Hold it low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains 0 to 7. Chain 7 holds the ``hclk`` registers. Each chain inverts, since the scan flop has only QN.

Directory entry
---------------

The directory has 2,048 sets of four ways. A line address L (34 bits) selects set L[10:0]; its tag is
L[33:11]. Set s is held in bank s[2:0], one of eight. Streams and the SRAMs use the same 32-bit
entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31
     - parity
     - Even over bits 30 to 0, so that the XOR of all 32 bits is 0 in a good entry.
   * - 30:8
     - tag
     - L[33:11]
   * - 7:6
     - state
     - 0 invalid, 1 shared, 2 exclusive, 3 modified. A higher value is more conservative.
   * - 5:4
     - cluster
     - 0 to 2
   * - 3:0
     - presence
     - One bit per core of the cluster.

A way whose 32 bits have odd parity has a parity error. A way is free when its state is 0 and it has
no parity error.

Cluster states
--------------

Each cluster is in one of four states, shown in STATUS.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Lookups report for this cluster
   * - 0
     - AWAKE
     - no cores (the cluster answers its own snoops)
   * - 1
     - MIGRATING_IN
     - all four cores, no wake
   * - 2
     - RESIDENT
     - the presence of every matching entry, and a wake request when any core is present
   * - 3
     - MIGRATING_OUT
     - all four cores, no wake

Lookup
------

Normal operation
~~~~~~~~~~~~~~~~

A lookup accepted in cycle 0 and not fenced is answered in cycle 4, with ``lk_rsp_valid`` high for
one cycle. The response is built from the directory set of its line, read in cycle 2, and from the
cluster states as they were in cycle 1. For cluster c:

- RESIDENT: the OR of the presence of every way whose state is not 0, whose tag equals the line's tag
  and whose cluster is c. If any of the four ways of the set has a parity error, all four cores.
- MIGRATING_IN or MIGRATING_OUT: all four cores.
- AWAKE: none.

``lk_rsp_wake[c]`` is set when cluster c was RESIDENT and its mask bits are not all zero.
``lk_rsp_hit`` is the OR of the mask.

Unfenced lookups are answered in the order in which they were accepted.

Fenced lookups
~~~~~~~~~~~~~~

A lookup is fenced when, in its cycle 1, the fence table holds an active entry for its line. The
entry that a retire processed in that same cycle removes does not count. A fenced lookup waits in an
8-entry replay queue and is woken by the retire of its line (including a retire processed in the
cycle in which the lookup enters the queue). A woken lookup re-enters at cycle 1, checks the fence
again and is answered three cycles after it re-enters, or waits again. Its response can
overtake those of later lookups, so match responses by ``lk_req_txid``. Every accepted lookup is
answered exactly once.

``lk_req_ready``
~~~~~~~~~~~~~~~~

``lk_req_ready`` is registered. It is low:

- while the ``clk`` domain is in reset,
- in the cycle before a woken lookup re-enters. A lookup woken in cycle w takes the first cycle
  after w that either follows a cycle with an accept at the port or comes two cycles after a cycle
  without one (w itself and the cycle before it count), so a home node that offers a lookup every
  other cycle never finds ``lk_req_ready`` low for a re-entry. Lookups woken together re-enter one
  per such cycle, in a free order,
- while the replay queue could overflow: the queue's occupancy plus every lookup that could still
  reach it (those in cycles 0, 1 and 2, and one more that may be accepted before the registered ready
  falls) would exceed 8,
- during the closing step of an inbound migration (see Migration).

Fence table
-----------

The home node allocates a fence entry for every transaction that it sends to a migrating cluster,
and retires it when the transaction completes. The table holds line addresses in ascending order.

- An allocation at the port in cycle t blocks a lookup accepted in cycle t+1 or later, and an
  inbound beat of the same set that reaches the head of the merge in cycle t+1 or later. A lookup
  accepted in cycle t is not blocked by it.
- A retire at the port in cycle t takes out the first active entry of its line in cycle t+1. A
  lookup accepted in cycle t is already not blocked by that entry. If no active entry matches, the
  retire is ignored and STATUS.retire_miss is set.
- An allocation and a retire at the port in the same cycle: the retire is matched against the table
  before the allocation is placed, so a retire of a line that is only being allocated in that cycle
  misses.
- During an inbound migration of cluster c (from START_IN until the cluster is RESIDENT), a retired
  entry is kept, no longer blocking anything, until the unit has written a conservative entry for
  its line (tag, state 3, cluster c, presence 1111) into the directory by the merge rule below. A
  retire at any other time writes nothing and frees the entry at once.
- Each kept entry is written by the bank of its set, and the eight banks write in parallel. When an
  inbound beat of its set that was taken at the port in an earlier cycle than its retire is still
  buffered at the retire, the entry waits until every beat buffered at that time, of any set, has
  been merged. A retire into a set whose other kept entries still wait in this way makes them all
  wait for every beat buffered at the later retire. An entry that does not wait may be written at
  once. Among the kept entries that may be written, the table hands
  the one with the lowest line address on towards its bank, at most one in each cycle, and the entry
  leaves the table as it is handed on. A bank writes one kept entry at a time, in the order handed
  on. Two kept entries of one set that may both be written are therefore written lowest line
  address first, and an entry that may be written does not wait for a lower line of its set that
  still waits.
- A conservative entry that finds no free way and no match is dropped into a back-invalidate
  transfer of its own for that set, in slot 0 with the other slots zero.
- The table has ``FENCE_DEPTH`` + 2 entries. ``fn_throttle`` is registered and is high while
  ``FENCE_DEPTH`` or more entries are held in the table (active, or kept and not yet handed on),
  counting an allocation that is being placed. The home node sends no allocation in a cycle
  that follows a cycle in which ``fn_throttle`` was high. The two spare entries take the allocations
  that it can still send before it sees the throttle.
- A bank writes at most one kept entry in every four cycles, and only in cycles that no lookup and
  no inbound beat wants from it. An entry that is handed on waits for the bank of its set, and the
  entries behind it wait too. Spread over the eight banks, kept entries that find a free way or a
  match are written faster than one retire every other cycle arrives during an inbound stream, so
  that load raises ``fn_throttle`` only when ``FENCE_DEPTH`` or more transactions are in flight.
  Retires into one bank at more than one in every four cycles fill the table. Kept entries that are
  dropped share the back-invalidate port with the beats' drops, one transfer in each cycle, and a
  stream of them can fill the table sooner.
- An allocation into a full table is dropped and sets STATUS.fence_overflow.

Migration
---------

One migration runs at a time. It is started and followed through the registers.

Inbound (collapse)
~~~~~~~~~~~~~~~~~~

1. START_IN c, accepted when no migration is open and cluster c is AWAKE. Cluster c becomes
   MIGRATING_IN and ``mi_ready`` rises.
2. The cluster streams its image, one beat per set that holds entries, in any order of sets, ending
   with a beat that has ``mi_last`` high. After that beat ``mi_ready`` stays low. A beat offered when
   no inbound migration is open waits.
3. Each beat waits at the head of the merge while a fenced line lies in its set. Later beats wait
   behind it.
4. When every beat has been written, every kept fence entry has been written and every
   back-invalidate has been accepted, STATUS.phase reads WAIT_COMMIT.
5. Software makes sure that the cluster has completed every back-invalidate and that the home node
   has taken its dirty data, then writes COMMIT with a drain time D (0 to 255 cycles). The home node
   must allocate a fence for any transaction that it starts on a lookup response within D cycles of
   that response.
6. Closing: ``lk_req_ready`` is held low. Once no lookup is in the pipeline or the replay queue, the
   fence table is empty, no kept entry is being written and every back-invalidate has been accepted,
   and this has lasted for more than D cycles and for at least four cycles,
   cluster c becomes RESIDENT and ``lk_req_ready`` is released.

Merge rule. The entries of a beat are taken in slot order 0 to 3. An empty entry (state 0) is
skipped. An entry whose cluster field is not the migrating cluster is discarded and sets
STATUS.entry_error. For every other entry E:

- If E has no parity error and a way without a parity error has a state other than 0, the same tag
  and the same cluster, that way becomes the OR of both presences, the higher of both states, and
  fresh parity.
- Otherwise, if a way is free, the lowest free way takes E exactly as received, parity bit included.
  An entry with a parity error therefore stays visible.
- Otherwise E is dropped. All entries that one beat drops leave in one back-invalidate transfer for
  that set.

Entries of other clusters are never changed or evicted. A way with a parity error is never rewritten
by a merge.

Merge rate. While no lookup is offered, no fence or kept entry lies in the sets of the stream and
``bi_ready`` is high, the merge takes five beats in every seven cycles. A stream offered one beat per
cycle into empty sets therefore keeps ``mi_ready`` high until the 64-beat buffer has filled, after
about 200 beats, and from then on the buffer takes five beats in every seven cycles.

Lookups take their bank ahead of the merge and the kept entries. While the home node sends lookups
to one bank in every other cycle, and the other conditions above hold, a stream in ascending set
order (one beat of that bank in every eight) is still merged at one beat in every two cycles or
faster, counted over any 1,000 cycles once the buffer has filled, and the kept entries of that bank
are written in the bank's free cycles. Lookups to one bank
in every cycle leave it no free cycle. The merge then stops at the first beat of that bank, and the
kept entries stop at the first one of that bank that is handed on, so that kept entries of every
bank stay in the table and can raise ``fn_throttle``. Once the lookups leave the bank a free cycle
again, the merge and the kept writes go on, and ``fn_throttle`` falls when fewer than
``FENCE_DEPTH`` entries are held.

Outbound (wake-up)
~~~~~~~~~~~~~~~~~~

1. START_OUT c, accepted when no migration is open and cluster c is RESIDENT. Cluster c becomes
   MIGRATING_OUT, so lookups again report all its cores.
2. Sets are walked in ascending order. A beat is sent for every set that holds an entry of c whose
   parity is good. Its slots carry those ways as stored, other slots zero, and the row is written
   back without them. Ways with a parity error stay.
3. The last beat is always the beat of set 2,047 with ``mo_last`` high, even if it carries no entry.
   Cluster c is AWAKE from the third cycle after the cycle in which that beat is taken, so a lookup
   accepted two or more cycles after the transfer reports no cores of c. STATUS.phase returns to
   IDLE one or more cycles after c is AWAKE.

Until it has accepted the beat with ``mo_last``, a waking cluster must treat a miss in its own
snoop filter as a possible hit and check its L3, because the filter is still being refilled.

Other commands
~~~~~~~~~~~~~~

- INVALIDATE_SET s, accepted when no migration is open, writes all four ways of set s to zero. It is
  the only way to clear a parity error. STATUS.cmd_pending falls as for every command, and
  STATUS.phase leaves INVALIDATE once the write is queued at the set's bank. A command written before
  then waits in the crossing (cmd_pending). The write waits for a cycle in which no lookup takes that
  bank, so until then a lookup can still read the old set. Later commands see the set cleared.
- CLEAR_ERRORS clears the sticky error bits of the ``clk`` domain.

A command that is not accepted (wrong state, cluster 3, unknown code) is dropped and sets
STATUS.cmd_rejected.

Resets
------

``rst_n`` alone (the ``clk`` domain):

- Takes effect at once: ``lk_req_ready`` and ``mi_ready`` are low, ``lk_rsp_valid``, ``mo_valid`` and
  ``bi_valid`` are low and ``fn_throttle`` is high until the reset has been released and the first
  registered value has been set. No transfer is accepted during reset.
- Every cluster becomes AWAKE, the fence table and replay queue are emptied and the lookups,
  beats and back-invalidates in flight are lost. The system must wake a collapsed cluster before it
  resets the ``clk`` domain.
- After release, the unit clears all four ways of every set to zero (256 cycles, or more when
  lookups take the banks). Lookups are accepted during this time. Commands wait until it ends.
- A command waiting in the crossing is cancelled and sets ERROR.cmd_dropped. If a migration was
  open, ERROR.migration_aborted is set. The reset reaches the ``hclk`` domain through a two-flop
  synchronizer, so migration_aborted is set at the third ``hclk`` rising edge after ``rst_n`` falls.
  The cancel is registered on ``hclk`` once the reset has arrived, so cmd_dropped is set at the
  fourth. A read of ERROR shows a bit when its address phase is sampled at that edge or later, which
  for a short ``rst_n`` pulse can be after ``rst_n`` has risen again: software that reads ERROR after
  a clk reset waits four ``hclk`` cycles from the fall of ``rst_n``. STATUS follows the same
  synchronizer: STATUS.clk_reset shows the reset to a read sampled at the third edge (after a short
  pulse only for a few ``hclk`` cycles), and STATUS.phase reads INIT, with init_done low, from the
  fourth. The AHB slave keeps working.

``hresetn`` alone (the ``hclk`` domain):

- Clears the AHB registers and ERROR, drives ``ahb_rdata`` to zero, and cancels a command still in
  the crossing, which is then never executed. A command already taken by the ``clk`` domain runs to
  its end. Migrations, lookups and the directory are not affected.
- The first transfer in the first ``hclk`` cycle after ``hresetn`` rises is served.

Obligations of the system
-------------------------

The protocol models (see the protocol models page) showed that the unit is correct only when the
home node, the clusters and software keep these rules.

- A cluster has no request of its own in flight when software writes START_IN for it.
- The home node allocates a fence for every transaction that it sends to a migrating cluster, and
  does so within D cycles of the lookup response that started it.
- A collapsing cluster powers down only once STATUS shows it RESIDENT, and it first completes every
  back-invalidate that it has accepted, including those accepted after COMMIT.
- The ``clk`` domain is reset only while no migration is open and no collapsed cluster depends on
  the unit. After a reset that cuts a migration (ERROR.migration_aborted), every transaction that the
  home node sent to the migrating cluster must complete before software writes START_IN again, and a
  cluster whose outbound migration was cut treats every filter miss as a possible hit until it has
  been collapsed and woken again.

Registers
---------

The AHB-Lite slave has no wait states. A read whose address phase is the data phase of a write sees
that write. Only 32-bit accesses to word addresses are served. Any other size or an unaligned
address gives a two-cycle ERROR response and no effect. Unmapped words read 0, and writes to
read-only words are ignored, both with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5344_0001
   * - 0x004
     - PARAM
     - RO
     - [7:0] ``FENCE_DEPTH``, [15:8] fence table entries, [23:16] replay queue entries (8)
   * - 0x008
     - COMMAND
     - WO
     - [2:0] code, [5:4] cluster, [26:16] argument. Other bits are ignored. Reads 0.
   * - 0x00C
     - STATUS
     - RO
     - See below
   * - 0x010
     - ERROR
     - W1C
     - [0] cmd_dropped, [1] migration_aborted

Command codes: 1 START_IN, 2 START_OUT, 3 COMMIT (argument[7:0] is D), 4 INVALIDATE_SET (argument
is the set), 5 CLEAR_ERRORS. The cluster field is read by START_IN and START_OUT only. A write to
COMMAND while an earlier command is still pending, or while the ``clk`` domain is in reset
(STATUS.clk_reset), is dropped and sets ERROR.cmd_dropped.

STATUS is a copy of the ``clk`` domain's state, renewed every six or seven ``hclk`` cycles. STATUS.cmd_pending
falls only once a copy taken after the ``clk`` domain took the command has reached ``hclk``, so STATUS
then shows the command taken. While the ``clk`` domain is in reset, STATUS.phase reads INIT, STATUS
bits 21 to 0 otherwise read 0 (every cluster AWAKE) and KEPT reads 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0, 3:2, 5:4
     - state0, state1, state2
     - Cluster states
   * - 6
     - init_done
     - The directory has been cleared since the last ``clk`` reset
   * - 10:8
     - phase
     - 0 IDLE, 1 IN_STREAM, 2 IN_DRAIN (the beat with ``mi_last`` has been merged), 3 WAIT_COMMIT,
       4 CLOSING, 5 OUT_WALK, 6 INIT, 7 INVALIDATE
   * - 11
     - fence_overflow
     - Sticky: an allocation was dropped
   * - 12
     - cmd_rejected
     - Sticky: a command was not accepted
   * - 13
     - entry_error
     - Sticky: an inbound entry named another cluster
   * - 14
     - retire_miss
     - Sticky: a retire matched no active entry
   * - 21:16
     - fence_count
     - Entries held in the fence table (active, kept entries not yet handed on, and an allocation being
       placed)
   * - 24
     - cmd_pending
     - A command written to COMMAND has not yet been taken, or no copy taken since has reached
       ``hclk`` (``hclk`` side)
   * - 25
     - clk_reset
     - The ``clk`` domain is in reset, as seen from ``hclk``
   * - 27:26
     - errors
     - ERROR[1:0] as ERROR reads at the same time (not from the copy)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and allocation of the same line, lookup accepted in the cycle after the allocation
     - Fenced
   * - Lookup and allocation in the same cycle
     - Not fenced; the lookup is ordered first
   * - Lookup and retire in the same cycle
     - The retired entry does not fence the lookup
   * - Retire one to three cycles after a fenced lookup was accepted
     - The lookup is woken, re-enters and is answered
   * - Lookup and inbound merge of the same set
     - Order free. A lookup reads the set either before or after the write of a beat, never a mix
       within a way. During the migration the migrating cluster is reported in every core anyway.
   * - Lookup and outbound walk of the same set
     - Order free, same reason
   * - Lookup and INVALIDATE_SET of the same set
     - The lookup reads the old set until the write is made (see Other commands)
   * - Inbound beat and allocation of a line in its set, beat at the merge head in the cycle after
     - The beat waits until the line retires
   * - Inbound beat already past the head when the allocation arrives
     - Written first; the retire's conservative write follows and ORs into it
   * - Two writes to one set (beats, kept retires, INVALIDATE_SET)
     - Beats and set invalidations in the order in which they pass the merge head, kept entries as
       the rows below say. A row read and not yet written holds back the next access to that row
   * - Kept-retire write and inbound beats of the same set
     - Beats taken at the port in an earlier cycle than the retire are merged first. The order against
       beats taken in the cycle of the retire or later is free. When the set is full, the entry that
       comes second is the one dropped into a back-invalidate.
   * - Two kept entries of one set
     - Lower line address first when both may be written while they are in the table, otherwise in
       the order of their retires
   * - Kept entries of different sets
     - Order free, and so is the order of their back-invalidates against each other and against those
       of beats
   * - Back-invalidates of a beat and of a kept entry of one set
     - Order free, also when the beat was merged first
   * - Lookups of one bank in every other cycle during an inbound migration
     - The bank's free cycles serve the merge first and its kept entries next (see Merge rate)
   * - Lookups of one bank in every cycle during an inbound migration
     - The merge and the kept entries wait until the lookups leave the bank a free cycle, and
       ``fn_throttle`` can rise meanwhile (see Merge rate)
   * - Retires faster than the banks write kept entries
     - The table hands on at most one kept entry in each cycle, and each write is a read-modify-write
       in the bank of its set. Retires at a higher rate during an inbound migration fill the table with
       kept entries and raise ``fn_throttle``.
   * - Allocation and retire at the port in one cycle
     - Retire first
   * - Two allocations of one line
     - Two entries; each retire takes out one
   * - Beat while no inbound migration is open
     - Waits (``mi_ready`` low)
   * - Second START_IN or START_OUT while a migration is open
     - Rejected, STATUS.cmd_rejected
   * - COMMIT before WAIT_COMMIT
     - Rejected
   * - Command while the directory is being cleared or STATUS.phase reads INVALIDATE
     - Waits in the crossing (cmd_pending)

Revision chitose_sdh-feco
-------------------------

The revision ``chitose_sdh-feco`` has the ports, pins and timing budgets of the released block. It
differs in what these rows give. Everything else on this page holds for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Released block
     - Revision
   * - ``fn_throttle``
     - High while ``FENCE_DEPTH`` or more table entries are held, active or kept
     - The same rule, but a retire during an inbound migration leaves the table at once while the
       waiting-line queues have room and the table holds no kept entry, so the throttle counts
       transactions in flight only
   * - STATUS.fence_count
     - Active and kept entries in the table
     - The same, and lines in the queues are not counted
   * - Two kept entries of one set
     - Lower line address first when both may be written while they are in the table
     - Lines in the queues in the order of their retires, lines in the table by the released rule.
       Between a line in the table and a line in a queue the order is free
   * - WAIT_COMMIT (Inbound, step 4)
     - Every beat written, every kept fence entry written and every back-invalidate accepted
     - Every beat written and every back-invalidate of the beats accepted, also while the home node
       goes on snooping. Kept entries and their back-invalidates may still wait or be made, and the
       closing step waits for them (step 6)
   * - Back-invalidates that software checks before COMMIT (Inbound, step 5)
     - Every one
     - Those that the cluster accepted before STATUS read WAIT_COMMIT. Later ones must be complete
       before the cluster powers down, as those accepted after COMMIT (Obligations of the system)
   * - ERROR.migration_aborted
     - A migration was open in the ``hclk`` copy of STATUS; set at the third ``hclk`` edge after
       ``rst_n`` falls
     - A migration (IN_STREAM, IN_DRAIN, WAIT_COMMIT, CLOSING or OUT_WALK) was open on ``clk`` at
       the reset, also when a command opened it in the last cycle before; set at the fourth edge
   * - ERROR.cmd_dropped after a ``clk`` reset
     - A command not yet shown as executed by the STATUS copy; set at the fourth edge
     - A command that ``clk`` had not taken; set at the fourth edge. A COMMIT cancelled during
       WAIT_COMMIT sets both bits
   * - STATUS.cmd_pending after a ``clk`` reset
     - Falls when the reset reaches ``hclk``
     - For a command in the crossing, stays high until both ERROR bits for the reset are decided
   * - ID (0x000)
     - 0x5344_0001
     - 0x5344_0002
   * - PARAM[31:24]
     - 0
     - ``KEPT_DEPTH`` (64)
   * - KEPT (0x014)
     - Unmapped, reads 0
     - RO. [6:0] lines waiting in the queues, [14:8] their peak and [15] a retire kept in the table
       because a queue was full, both of the current or last inbound migration (cleared when the
       next one opens, and by a ``clk`` reset). Renewed with STATUS
   * - Synchronizer stages
     - RVT first stages
     - Every stage LVT

A read of ERROR after a ``clk`` reset still shows both bits when its address phase is sampled at the
fourth ``hclk`` edge after ``rst_n`` falls or later, so software that waits four ``hclk`` cycles
needs no change. With ``clk`` stopped at the reset, the bits come no later than the fourth ``hclk``
edge after the second ``clk`` edge of the reset, and a reset within about five ``hclk`` cycles of
the previous one is reported up to five cycles later. Software that tells the two blocks apart reads
ID.
