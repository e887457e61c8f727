Chitose-SDH microarchitecture
=============================

This page defines the units inside ``chitose_sdh`` and the signals between them. It is the contract
for the RTL. The behaviour at the ports is given in the interface description, which wins where the
two differ.

Every ``clk`` control register is reset synchronously by ``rst``, the active-high output of the
reset synchronizer ``sdh_reset_sync``. ``rst`` rises asynchronously with ``rst_n`` and falls two
``clk`` edges after ``rst_n`` rises. Port handshake outputs are forced by ``rst`` directly (an AND
after the port register), so that no port accepts a transfer while its logic is in reset. Payload
registers whose contents are qualified by a valid bit have no reset, and neither do the crossing's
hold registers and the stages of the synchronizers that carry a reset between the domains.

Inputs go straight into port registers and outputs come straight from them, with three
exceptions. ``lk_req_valid`` selects between two limits in front of the ``lk_req_ready`` register,
because the ready rule counts the lookup accepted in the same cycle. ``mi_valid`` and ``mi_last``
reach the ``mi_ready`` register through a gate, so that ready is low in the cycle after the last
beat. ``mo_ready`` and ``bi_ready`` drive the enables of their output registers and queue pointers.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Place
     - Job
   * - ``sdh_lookup``
     - west
     - Port registers, request register, replay queue (8), ready rule, response merge
   * - ``sdh_fence``
     - west
     - ``FENCE_DEPTH`` + 2 sorted entries, its port registers, the lookup and head checks, kept
       entry hand-on, throttle
   * - ``sdh_xbar``
     - south band
     - Lookup broadcast, result OR, engine operation queues, read return, kept stage, dropped kept
       entry select
   * - ``sdh_bank`` (eight, parameter ``BANK``)
     - north channels
     - Bank arbiter, SRAM, four-way compare, parity, result register, clear after reset, kept-entry
       writer
   * - ``sdh_migrate_in``
     - east
     - Port registers, inbound buffer (two ``sdh_rf_64x64`` and a 64 x 12 sideband array), head check,
       row list, merge, back-invalidate queue, retire compare, kept back-invalidate register, set
       invalidation
   * - ``sdh_migrate_out``
     - east
     - Directory walk, row list, beat assembly, write-back, outbound port registers
   * - ``sdh_control``
     - middle
     - Cluster states, phase, command execution, closing counter, ``clk``-side sticky errors
   * - ``sdh_cdc``
     - south
     - Command and status crossings, reset crossings
   * - ``sdh_ahb_regs``
     - south
     - AHB-Lite slave and registers on ``hclk``
   * - ``sdh_sram_256x128``, ``sdh_rf_64x64``, ``sdh_clock_gate``, ``sdh_sync``, ``sdh_reset_sync``
     - wrappers
     - fakeram_256x128, fakeregfile_64x64, ICGx1_ASAP7_75t_R, two-flop synchronizer,
       two DFFASRHQNx1_ASAP7_75t_R

Each of ``sdh_fence``, ``sdh_lookup`` (replay queue), ``sdh_xbar`` (kept stage), ``sdh_bank``,
``sdh_migrate_in`` and ``sdh_migrate_out`` gates the clock of its wide registers through
``sdh_clock_gate``, with the test enable on ``scan_en``. Control registers (valid bits, counters,
state) stay on the free clock.

Lookup path
-----------

Cycle numbers are those of the interface description: cycle 0 is the accept cycle at the port.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``fc_valid``, ``fc_line[33:0]``
     - lookup to fence
     - The request register in cycle 1 (a new or a replayed lookup).
   * - ``fc_fenced``
     - fence to lookup
     - Combinational in cycle 1: an ACTIVE entry equals ``fc_line``, not counting the entry that
       this cycle's retire takes out.
   * - ``rt_valid``, ``rt_line[33:0]``
     - fence to lookup
     - A retire is processed in this cycle and takes out an ACTIVE entry of ``rt_line``. The lookup
       wakes every queued lookup of that line and the one entering the queue in this cycle.
       ``rt_line[10:0]`` also goes to the inbound engine (see Kept entries).
   * - ``bl_valid``, ``bl_bank[2:0]``, ``bl_row[7:0]``, ``bl_tag[22:0]``
     - lookup to all slices (through the crossbar, wires only)
     - The request register in cycle 1: bank L[2:0], row L[10:3], tag L[33:11]. Sent whether or not
       the lookup is fenced.
   * - ``br_valid``, ``br_mask[11:0]``, ``br_perr``
     - crossbar to lookup
     - Cycle 3: the OR of the eight slices' result registers. The mask holds the presence of every
       matching way by cluster; ``br_perr`` is set when any of the four ways has a parity error.
   * - ``cluster_state[5:0]``
     - control to lookup
     - Two bits per cluster, coded as in STATUS. Sampled into the lookup in cycle 1.
   * - ``hold``
     - control to lookup
     - Closing step: ``lk_req_ready`` is held low.
   * - ``idle``
     - lookup to control
     - No lookup in cycles 1 to 3, none in the replay queue and no response in this cycle.

The slice grants a lookup whenever ``bl_valid`` is high and ``bl_bank`` is its own. Lookups always
win, so their latency never changes. The SRAM samples the row at the end of cycle 1. In cycle 2 the
slice compares the four ways with the tag held from cycle 1 and registers the result at the end of
cycle 2. The lookup merges the result with the cluster states in cycle 3 and registers the response,
which is valid in cycle 4.

Fence table
-----------

Entries are kept in ascending line order in positions 0 to ``FENCE_DEPTH`` + 1, with the FREE
entries at the top. Each entry holds a state (FREE, ACTIVE or KEPT), its line, a behind bit and a
6-bit slot. The behind bit and the slot have a meaning only while the entry is KEPT.

- ``fn_alloc_*`` and ``fn_retire_*`` are registered at the port. A registered allocation is placed in
  the next cycle by one magnitude compare against every entry and a shift, built from parallel
  comparators and a one-hot position. A registered retire is found by equality (the lowest ACTIVE
  entry of its line) in the same cycle. One insertion and one removal can happen in one cycle.
- A retire while ``inbound_open`` is high turns the entry KEPT. Otherwise it is removed. A retire
  that matches nothing raises ``retire_miss`` for one cycle.
- ``hd_valid``, ``hd_index[10:0]`` (engine to fence) and ``hd_fenced`` (combinational back): an
  ACTIVE entry, or the allocation register, has a line whose bits 10 to 0 equal ``hd_index``.
  KEPT entries block nothing.
- ``count`` is the number of entries that are not FREE, plus one when the allocation register is
  full. ``empty`` (``table_empty`` at the top) is ``count`` equal to zero. A kept entry that has
  been handed on is no longer in the table and counts toward neither.
- ``fn_throttle`` is registered from the number of entries that are not FREE at the end of the
  cycle (after its removal and placement) reaching ``FENCE_DEPTH``. It resets to 1 and is forced
  high by ``rst``.
- An allocation is dropped when the table is full at the start of its cycle, even if an entry
  leaves in that cycle. ``overflow`` pulses when an allocation finds no FREE entry.

Kept entries
~~~~~~~~~~~~

A kept entry must reach the directory after every inbound beat of its set that was taken at the port
in an earlier cycle than its retire. Those beats are in the inbound buffer when the retire is
processed. When the retire turns an entry KEPT, the entry stores ``retire_behind`` as its behind bit
and ``retire_slot`` as its slot. The rows of the beats return for the merge in buffer order, so the
newest buffered beat is the last of them. An entry with a buffered beat of its set therefore waits for
every beat buffered before its retire, of any set. The behind bit of every entry whose slot equals
``merged_slot`` is cleared in a cycle with ``merged_valid``. If the row of the beat in ``retire_slot``
returns in the cycle of the retire, the entry starts with its behind bit clear. When the retire turns
an entry KEPT, every other KEPT entry of the same set that is still behind takes the new entry's
behind bit and slot too (``set_behind``, an 11-bit compare of each entry's set with the retire's), so
that entries of one set become ready together and are handed on lowest line first. An entry is ready
when it is KEPT and its behind bit is clear. The kept stage then keeps the entry behind the write of that
row (see Kept-entry writes).

While ``inbound_open`` is high, the table offers its lowest ready entry on ``kw_valid`` and
``kw_line``. When ``kw_take`` is high in the same cycle, the entry is handed on. It leaves the
table in that cycle, and the entries above it shift down as they do for a removal by a retire. A
retire removes an entry only while ``inbound_open`` is low, so at most one entry leaves the table
in a cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``rt_line[10:0]`` (``rt_index`` at the engine)
     - fence to inbound engine
     - Set index of the retire processed in this cycle.
   * - ``retire_behind``
     - inbound engine to fence
     - Combinational. A beat of set ``rt_index`` is in the inbound buffer, and its row has not yet
       returned for the merge.
   * - ``retire_slot[5:0]``
     - inbound engine to fence
     - Buffer slot of the newest buffered beat (the write pointer less one).
   * - ``merged_valid``, ``merged_slot[5:0]``
     - inbound engine to fence
     - The row of the beat in ``merged_slot`` returns for its merge in this cycle.
   * - ``kw_valid``, ``kw_line[33:0]``
     - fence to crossbar
     - The lowest ready KEPT entry, while ``inbound_open`` is high.
   * - ``kw_take``
     - crossbar to fence
     - Combinational. The kept stage loads ``kw_line`` at the end of this cycle if ``kw_valid`` is
       high. High while the stage is empty or its entry goes on in this cycle.
   * - ``kept_any``
     - fence to top
     - At least one entry is KEPT, ready or behind.

Engine row ports
----------------

Each engine has a read port (``rd_valid``, ``rd_index[10:0]``, ``rd_ready``) and a write port
(``wr_valid``, ``wr_index[10:0]``, ``wr_data[127:0]``, ``wr_ready``), valid/ready with a registered
ready. Only one engine is active at a time; ``out_select`` from the control picks the outbound
engine.

The crossbar keeps a two-entry queue for reads and a two-entry queue for writes. The head of each
queue is shown to every slice. A slice takes the head that addresses its bank when no lookup takes
it, in the order lookup, write, read. The crossbar pops its queues by the same rule, computed from
``bl_*``. A write at a queue head can be held by lookups to its bank while a read of the same row
in the other queue is free to go, so the read at the head also waits while the second write entry
has its set index. A write of a row therefore always reaches the SRAM before a later read of that
row. The read at the head also waits while a slice's kept-entry writer claims its row (see
Kept-entry writes). Both engine readies stay low until ``init_done``.

At most one read is performed in a cycle (there is one read queue), so read data never collide. In
the cycle after a slice performs an engine read, the crossbar selects that slice's SRAM output and
registers it with its set index. ``rdata_valid``, ``rdata_index`` and ``rdata`` are that register.
A read accepted in cycle t returns in cycle t+3 at the earliest (queue pop in t+1, SRAM data in
t+2, return register in t+3). An engine must accept read data in every cycle.

Set index s maps to bank s[2:0] and row s[10:3].

Each slice clears its 256 rows to zero after reset, one row in every cycle that no lookup takes its
bank. A lookup during the clear returns an empty mask and no parity error. Every cluster is AWAKE
then, so this is not seen at the ports. The parity errors of the four ways of a slice reach the
crossbar separately, and the crossbar ORs them into ``br_perr``. ``init_done`` is the AND of the
eight slices' done flags. No engine operation and no kept entry is issued before it, because the
control holds commands until then.

Kept-entry writes
-----------------

A kept entry goes from the fence table through a one-entry stage in the crossbar to the bank slice
of its set, and that slice writes it. Each slice has one kept-entry writer, and the eight writers
work in parallel.

Kept stage
~~~~~~~~~~

The stage is ``stage_valid`` and ``stage_line[33:0]``. It loads ``kw_line`` when ``kw_valid`` and
``kw_take`` are both high. Its entry goes on to slice ``stage_line[2:0]`` (``stage_go``) when all
of these hold:

- the writer of that slice is IDLE (``kept_free``),
- ``stage_listed`` is low, so the set is not on the inbound engine's row list,
- no entry of the crossbar's write queue has the set index ``stage_line[10:0]``.

``stage_go`` raises ``kept_load`` at that slice, which takes the tag and row from ``stage_line``.
``kw_take`` is ``stage_go`` or an empty stage, so the table hands on one entry in a cycle at most
and the stage never holds two. The conditions keep every engine write of the row that was read
before the entry went on ahead of the kept write.

Read hold. A writer claims its row from the cycle after ``kept_load`` until it writes the row
(states READ, MERGE and WRITE, ``kept_claim`` with ``kept_row``). A read at the head of the read queue
whose bank and row are claimed is not offered to the slices until the claim ends. A beat that
reads the row after the kept entry went on therefore merges into the written row, and its
write-back cannot undo the kept write.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``stage_index[10:0]``
     - crossbar to inbound engine
     - ``stage_line[10:0]``.
   * - ``stage_listed``
     - inbound engine to crossbar
     - Combinational. A valid entry of the row list equals ``stage_index``.
   * - ``kept_busy``
     - crossbar to top
     - The stage is full, or a writer is not IDLE.

Writer in the slice
~~~~~~~~~~~~~~~~~~~

The SRAM port of a slice is granted in the order lookup, engine write, engine read, kept-entry
access, clear. A kept-entry access therefore takes only a cycle that no lookup and no engine
operation wants for the bank, and the writer never takes the port from either. The writer and the
clear never meet, because no kept entry exists before ``init_done``.

On ``kept_load`` the writer holds the tag (line bits 33 to 11) and the row (bits 10 to 3). From them
it builds the conservative entry ``kept_entry``: the tag, state 3, the migrating cluster
(``mig_cluster``), presence 1111 and even parity.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next
   * - IDLE
     - ``kept_free`` is high.
     - READ on ``kept_load``.
   * - READ
     - Asks for the port to read ``kept_row``.
     - MERGE when granted.
   * - MERGE
     - The SRAM output holds the row. The target way is the lowest good way of the migrating
       cluster with a state other than 0 and the same tag, or else the lowest good way with state 0.
       A good way has even parity. The writer holds the row with the target way replaced by
       ``kept_entry`` (128 bits).
     - WRITE with a target, DROP without.
   * - WRITE
     - Asks for the port to write the held row to ``kept_row``.
     - IDLE when granted.
   * - DROP
     - ``kept_drop`` is high with ``kept_entry`` and ``kept_row``. The row is not claimed.
     - IDLE on ``kept_dropped``.

Replacing a matching way with the conservative entry gives the result of the merge rule, because
the OR of any presence with 1111 is 1111 and state 3 is the highest. A way with a parity error is
neither matching nor free, so the writer never rewrites it.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``kept_cluster[1:0]``
     - crossbar to slice
     - ``mig_cluster``.
   * - ``kept_load``, ``kept_line[33:0]``
     - crossbar to slice
     - Take the staged entry. ``kept_line`` is ``stage_line``.
   * - ``kept_free``
     - slice to crossbar
     - The writer is IDLE.
   * - ``kept_claim``, ``kept_row[7:0]``
     - slice to crossbar
     - The writer is in READ, MERGE or WRITE on row ``kept_row``.
   * - ``kept_drop``, ``kept_entry[31:0]``
     - slice to crossbar
     - The writer is in DROP with this conservative entry.
   * - ``kept_dropped``
     - crossbar to slice
     - The inbound engine has taken this slice's dropped entry.

Dropped kept entries
~~~~~~~~~~~~~~~~~~~~

The crossbar passes the dropped entry of one bank in DROP to the inbound engine, on ``kb_valid``,
``kb_index[10:0]`` (``kept_row`` and the bank) and ``kb_entry[31:0]``. The banks are taken in turn:
the first bank in DROP at or after ``drop_turn`` is passed, and ``drop_turn`` moves past it in a
cycle with ``kb_take``. In that cycle ``kept_dropped`` returns the bank's writer to IDLE. Other banks
in DROP wait.

Engines
-------

Both engines keep a row list: the set indices that they have read and not yet written. An operation
on a set that is on the list waits. The entry leaves the list when the write is accepted by the
crossbar (``wr_valid`` and ``wr_ready``), or when the engine decides that the row needs no write.

``sdh_migrate_in`` takes inbound beats and set invalidations (``inv_start`` with ``inv_index``) as
jobs. Kept fence entries are not jobs of the engine. A beat reaches the head of the merge from the
inbound buffer and waits there while ``hd_fenced`` is high for its set. An invalidation writes zeros
with no read. Dropped entries go to a back-invalidate queue in front of ``bi_*``. ``bi_ready``
drives the enable of the output registers directly, so a transfer can move in every cycle.

Retire compare. Each of the 64 buffer slots has a held bit (``slot_held``), set when a beat is
written into the slot and cleared when its row returns for the merge. ``retire_behind`` compares
``rt_index`` with the sideband index of every held slot. ``retire_slot`` is the buffer's write
pointer less one, ``merged_valid`` is the row return and ``merged_slot`` the merge pointer.
``stage_listed`` compares ``stage_index`` with every valid entry of the row list.

Kept back-invalidates. The engine takes dropped kept entries into a queue of two places of their
own, with ``kb_take`` high while fewer than two wait, so the take never depends on ``bi_ready``. From there the entry is sent as a transfer of its
own, in slot 0 with the other slots zero, at ``kb_index``. When the kept queue and a beat's
drops (from the queue or straight from the merge) both wait for the port register, they take turns.
A beat's drops that lose the turn go into the queue, which the engine's credits have kept room
for.

- ``start`` (pulse) opens the stream for ``cluster``. ``mi_ready`` rises only while the stream is
  open and the buffer has room for every beat that may still arrive.
- ``written`` is high once the beat with ``mi_last`` has been written and stays high until the next
  ``start``.
- ``idle`` is high when no job is queued or in flight, the row list is empty, the back-invalidate
  queue, the kept register and the port register are empty, and ``kept_open`` is low.
- ``entry_error`` pulses when an inbound entry names another cluster.
- ``bi_busy`` is high while the port register, the kept register or the queue holds a transfer.

``sdh_migrate_out`` walks the 2,048 sets for ``cluster`` after ``start``, as the interface
description states, and raises ``done`` for one cycle once the beat with ``mo_last`` has been
accepted. ``mo_ready`` drives the enable of its output registers directly. ``idle`` is high when it
has nothing in flight.

Control
-------

``sdh_control`` holds the cluster states and the phase, executes commands and keeps the
``clk``-side sticky errors. The top derives two signals for it and the inbound engine.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
     - Use
   * - ``kept_open``
     - ``kept_any`` or ``kept_busy``
     - Holds the inbound engine's ``idle`` low while a kept entry is in the table, the stage or a
       writer.
   * - ``fence_empty``
     - ``table_empty``, and ``kept_busy`` and ``bi_busy`` both low
     - The closing count. No entry is in the table, no kept entry is staged or being written and no
       back-invalidate is pending.

- ``cmd_valid`` with ``cmd_code``, ``cmd_cluster`` and ``cmd_arg`` is a command waiting in the
  crossing. ``cmd_take`` pulses when the control takes it, which it does only once ``init_done`` is
  high. A command that is not legal is taken and sets cmd_rejected.
- ``inbound_open`` is high from START_IN until the cluster becomes RESIDENT.
- Phase IN_STREAM moves to IN_DRAIN when ``in_written`` is high. IN_DRAIN moves to WAIT_COMMIT
  when ``in_written`` and ``in_idle`` are both high. ACTIVE entries may remain then, but no kept
  entry in the table, the stage or a writer, and no back-invalidate.
- COMMIT moves to CLOSING with D. CLOSING raises ``lk_hold`` and counts cycles in which ``lk_idle``
  and ``fence_empty`` are both high. Any other cycle restarts the count. When the count exceeds D,
  and is at least 4, the cluster becomes RESIDENT and the phase IDLE. Retires during CLOSING still
  make kept entries, and ``fence_empty`` holds the count until each is written, or dropped and its
  back-invalidate accepted, so that a dropped entry reaches the cluster before it is RESIDENT.
- ``status[21:0]`` is STATUS bits 21 to 0.

Crossings
---------

``sdh_cdc`` moves one command at a time from ``hclk`` to ``clk`` as a four-phase request and
acknowledge pair with its payload held stable, and moves ``status`` back the same way, renewed
continuously. ``rst`` is synchronized into ``hclk`` (``h_clk_reset``) and ``hresetn`` into ``clk``.
Both ends of each pair are held in reset while either domain is in reset, so a reset of one side
never creates or repeats a command. ``h_cmd_cancel`` pulses when a pending command is lost to a
reset of the ``clk`` domain. Every synchronizer is an ``sdh_sync``.

``sdh_ahb_regs`` issues ``cmd_valid`` (one ``hclk`` pulse, with the payload) on a write to COMMAND
when ``cmd_busy`` is low. ``cmd_busy`` is high from that pulse until the command has been taken or
cancelled. It keeps ERROR and sets migration_aborted when ``clk_reset`` rises while the last status
showed a phase other than IDLE or INIT.
