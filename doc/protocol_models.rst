Chitose-SDH protocol models
===========================

Two Murphi models check the snoop-to-directory handoff before the RTL of the lookup, fence and
migration units is written. ``model/messages.m`` follows the messages between the home node, the
unit and two clusters. ``model/pipeline.m`` follows the lookup pipeline, the fence table, the inbound
engine, the crossbar's queues and the kept-entry writers of two bank slices cycle by cycle. Both are
checked with Rumur. They are built from Chitose-SDH interface and Chitose-SDH microarchitecture, and
where those leave a choice the choice is listed at the end of this page.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``) and a C compiler. From the top of the repository, run::

   make model

It generates each checker, compiles it with ``-O2 -mcx16``, runs the five checks side by side with
three threads each and prints the state count, the wall time and PASS or FAIL. The whole target
takes under four minutes on a 15-core machine. The pipeline model is checked at four sizes, which
``model/Makefile`` sets by overriding constants of ``model/pipeline.m`` (list ``SIZES``). To run one
size alone, name it, for example ``make -C model pipeline_rows``. A model that finds an error, runs
past 300 seconds or cannot be built fails the target. Logs and generated checkers go to
``build/model`` (set ``BUILD`` to move them).

To see the counterexamples listed below again, run::

   make -C model variants

Each variant undoes one rule of a model, at the size given in ``VARIANTS``, and the target fails
unless every variant finds its error.

Message model
-------------

The message model has two clusters, an I/O agent at the home node, two lines that share one set, a
2-way set, ``FENCE_DEPTH`` 2 (four table entries) and a replay queue of 2. At most two transactions
are open at a time. One run offers four transactions, three migrations and one ``clk`` reset, and
a wake that a transaction asks for is always allowed on top of these. Every path therefore ends, and
a state with work left and no enabled rule is reported as a deadlock.

.. list-table::
   :header-rows: 1

   * - Part
     - What is modelled
   * - Home node
     - Read shared and read unique from a cluster, read and write from the I/O agent. Each
       transaction does a lookup, snoops every cluster that the response names and every powered
       cluster, waits for a wake where the response asks for one, then reads or writes memory and
       sends the data. A snoop or data sent to a migrating cluster gets a fence entry, which is
       retired when the snoop or the fill completes. The home node orders its own transactions on
       a line, except that the next one may start while fenced data is still in flight.
   * - Unit
     - Cluster states, the directory set, fence entries (ACTIVE, KEPT, BUSY), replay queue with
       wake on retire, the inbound phases up to CLOSING, the merge rule, back-invalidates, the
       outbound walk with ``mo_last``, and a ``clk`` reset with the losses that Chitose-SDH
       interface lists under Resets.
   * - Cluster
     - Line states I, S and M, its own snoop filter, the refill mode during wake-up, evictions,
       back-invalidates and the image, which is taken from its filter.

The lookup is taken as one step: the fence check, the cluster states of cycle 1 and the set read in
cycle 2 are sampled together. This is safe because the closing step empties the pipeline before a
cluster becomes RESIDENT, and the outbound walk cannot write a set between cycle 1 and cycle 2 of a
lookup that saw RESIDENT.

The model checks these properties:

- A lookup that reports a RESIDENT cluster absent is right: the cluster does not hold the line.
- Every line held by a RESIDENT cluster has a directory entry of that cluster.
- Memory is never read while another cluster holds the line modified, and a line is held by no
  other cluster after an invalidating snoop.
- A running cluster's filter covers its lines, and a snoop that misses the filter outside refill
  finds nothing in the cluster.
- No snoop, data or back-invalidate reaches a powered-down cluster, and no back-invalidate is
  outstanding when the cluster is collapsed.
- The replay queue and the fence table stay within their sizes, and every retire matches an ACTIVE
  entry.
- No deadlock: every accepted lookup is answered and every migration ends once the home node has
  retired its transactions.

The model leaves out presence bits (an entry is present or absent), directory states, parity
errors, INVALIDATE_SET, entries that name another cluster, more than one set, the timing of the
drain time D (it is taken as long enough, see below) and the ``hclk`` domain with its crossings.

Pipeline model
--------------

The pipeline model steps every register of the lookup path once per ``clk`` cycle: the request
register (cycle 1), the check stage (cycle 2), the result stage (cycle 3) and the response register
(cycle 4), the replay queue, the registered ``lk_req_ready``, the fence port registers, the sorted
fence table with its behind bits and slots, and the throttle. Behind the table it steps the kept
stage, one kept-entry writer per bank with its held row and claim, the inbound buffer and merge
head, the engine's read register, the crossbar's two-entry read and write queues with their pop
rule, the read return and the two merge stages, the engine's write register and row list, and the
back-invalidate side: the beats' drop queue, the two-place queue of dropped kept entries, the turn
between them, ``drop_turn`` and the port register. Each bank is granted in the order lookup, engine
write, engine read, kept access. The home node chooses every port input freely in every cycle,
within its obligations (``fn_throttle`` included), and so do the cluster (when it offers a beat)
and the receiver of back-invalidates (``bi_ready``).

The directory is cut down to two banks with one set each. Set 0 (bank 0) holds lines 0 and 1, set 1
(bank 1) holds line 2, and each set has two ways. This is the smallest size at which a kept write, an
inbound beat and a lookup meet on one set and one bank while another bank can hold the kept stage.
Two lines in one set are needed for two kept entries of one set, and two ways for a set that is
full only after a beat or a kept entry has taken its free way. A second bank is needed for an entry
that waits in the stage for its own bank while entries of the other bank wait behind it, for the
write queue holding two banks' writes, and for the turn between the banks' dropped entries. A second
row in a bank would only exercise the row compares of the claim and the stage, which are equality
compares, so it was left out.

The cluster's image has one beat per set: line 0 (state 3) and line 1 (state 1) in set 0, line 2
(state 2) in set 1. The model's sizes are given below. The first column is the size as written in
``model/pipeline.m``.

.. list-table::
   :header-rows: 1

   * - Size
     - ``pipeline``
     - ``pipeline_rows``, ``pipeline_rows_marked``
     - ``pipeline_lookups``
   * - Lookups per run
     - 1
     - 1
     - 3
   * - Allocations per run
     - 3, to lines 0 to 2
     - 2, to lines 0 to 2
     - 4, to lines 0 and 1
   * - Inbound beats
     - 2, set 1 first
     - 2, either order
     - none
   * - Start rows of set 0
     - one way of the other cluster
     - empty, one or two ways of the other cluster (``pipeline_rows``), or a way with a parity
       error or a way of the migrating cluster (``pipeline_rows_marked``)
     - empty, one or two ways of the other cluster
   * - Start rows of set 1
     - empty
     - both ways of the other cluster
     - empty
   * - What it is for
     - kept entries against beats, lookups and each other
     - the merge rule and drops over every start row
     - the lookup checks of the earlier model, with kept entries written in bank 0

Throughout, ``FENCE_DEPTH`` is 2 (four table entries) and the replay queue has 2 entries, with the
ready rule scaled to that size. Three allocations are the fewest at which two kept entries of one set
can wait in the table while a third holds the stage. Larger budgets did not finish in 300 seconds:
three lookups and four allocations with both beats exceeded 12 million states.

The model checks these properties:

- Every accepted lookup is answered exactly once, and unfenced lookups are answered in the order in
  which they were accepted.
- The fence check of a new lookup agrees with the port timing in Chitose-SDH interface, Fence table.
  An allocation in cycle t blocks a lookup accepted in cycle t+1 or later, and a retire in cycle t
  unblocks a lookup accepted in cycle t.
- No lookup misses the retire of its line: a queued lookup that is not woken, or a fenced lookup
  that is entering the queue, always has an ACTIVE entry of its line.
- The replay queue never overflows, and no accept collides with a re-entering lookup.
- No beat passes the merge head while an allocation of its set sent in an earlier cycle is not yet
  retired.
- The fence table never overflows while the home node keeps the throttle rule, and the crossbar's
  and the engine's queues never overflow.
- Data: no row is read for a write (by the engine or a writer) while an earlier read of it has not
  been written yet, and every engine write and kept write equals the merge rule applied, in the order
  of those reads, to the rows as they started.
- Order: a kept entry is read for its write only after every beat of its set taken at the port in an
  earlier cycle than its retire. A kept entry is not handed on while a lower line of its set waits in
  the table, unless that entry retired later and waits for a beat that the first need not wait for
  (see Decisions).
- Ownership: whenever the closing step could end (every beat written, the table, the stage and the
  writers empty, no back-invalidate pending), every line of the image and every line that has had a
  fenced transaction is listed in the directory for the migrating cluster, with presence 1111 for a
  fenced line, or its set has a way with a parity error, or a back-invalidate of the line has been
  accepted since its last retire.
- No deadlock, and the pipeline, the queues, the table, the stage, the writers and the
  back-invalidate side are empty within 32 cycles of the last port event. The clock then stops.

The model keeps the inbound migration open throughout, so every retire turns its entry KEPT. It
leaves out the closing step and its counter, the ``clk`` reset, the lookup's directory data and the
outbound engine. Parts of the design are abstracted as follows:

- A beat is written into the buffer in the cycle after it is taken and may pass the head in the
  next cycle. The head check is taken in the cycle of the pass, as the interface states it. The
  design spends two or three more cycles on the beat queue, the front register and the registered
  check.
- With one beat per set, the engine's row list never holds the head back, and the read queue's hold
  behind the second write entry never acts. Neither is checked.
- The engine's credits, its five-place write and back-invalidate queues and the readies of the
  crossbar's queues never fill with two beats, so they are not modelled beyond an overflow check.
- Presence is either the beat's or 1111, and a way's tag is its line. Parity is only the error flag
  of a start row.
- The writers, the stage and the back-invalidate queues are modelled with their states and stall
  conditions as Chitose-SDH microarchitecture gives them. The writer's MERGE step is computed at its
  read, and the held row is kept until the write.

Results
-------

The figures below are from ``make model`` with Rumur v2025.02.02, five checks side by side with three
threads each. The target took 3 minutes 27 seconds.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 7,947,097
     - 27,540,105
     - 101 s
     - no error
   * - ``pipeline``
     - 3,323,917
     - 10,356,521
     - 177 s
     - no error
   * - ``pipeline_rows``
     - 2,942,632
     - 8,241,023
     - 172 s
     - no error
   * - ``pipeline_rows_marked``
     - 1,872,685
     - 5,268,208
     - 118 s
     - no error
   * - ``pipeline_lookups``
     - 4,016,217
     - 15,066,099
     - 200 s
     - no error

The times were taken while other jobs shared the machine. These results hold only within the sizes
and budgets above. Rumur's own liveness check was tried on an earlier version of the message model
and did not finish in five minutes, so liveness is checked through the run budgets and deadlock
detection instead.

To show that the lookup checks can fail, each stall or bypass of the lookup path was taken out of a
copy of the earlier version of the model (one set, kept entries written at the merge head), one at a
time. Every copy failed, with the event sequence shown. These copies were edited by hand and are not
kept. Their parts of the model are unchanged.

.. list-table::
   :header-rows: 1

   * - Removed
     - Failed check
     - Events (cycle: port)
   * - Retire-to-check bypass
     - Fence check disagrees with the port timing
     - 0: allocate A. 1: lookup A and retire A.
   * - Retire-to-queue bypass
     - Queued lookup without an ACTIVE entry
     - 0: allocate A. 1: lookup A. 2: retire A.
   * - The extra lookup in the ready rule
     - Replay queue overflow
     - 0: allocate A. 1, 2, 3: lookup A.
   * - Ready low before a re-entry
     - Accept collides with a re-entry
     - 0: allocate A. 1: lookup A. 2: retire A. 4: lookup A.
   * - Allocation register in the head check
     - Job passes the head while its set is fenced
     - 0: allocate A while the beat is offered. 1: the beat passes the head.
   * - One of the two spare fence entries
     - Allocation into a full table
     - 0, 1, 2, 3: allocate A into an empty table.

The rules of the kept-entry path are variants of ``make -C model variants``. Each is listed below
with the check that fails and the events of its counterexample. Cycles are port cycles, and lines
are named by number. Unless noted, the runs use the size ``pipeline`` (set 1 streamed first, set 0
starting with one way of the other cluster).

.. list-table::
   :header-rows: 1

   * - Variant
     - Failed check
     - Events (cycle: ports and tables)
   * - ``no_claim`` (no read hold)
     - Row read while an earlier read of it is not yet written
     - 0: beat of set 1 taken. 1: allocate 2. 2: allocate 0, retire 2. 3: retire 0. 4: beat of set
       0 taken. 5: entry 0 is ready and handed on to the stage (entry 2 waits for set 1's beat). 6:
       the stage goes on to writer 0, and set 0's beat passes the head. 7: writer 0 reads the row,
       and the beat's read enters the read queue. 8: the writer waits in WRITE, and bank 0 takes the
       beat's read of the same row.
   * - ``stage_row_list`` (stage without the row-list test)
     - Row read while an earlier read of it is not yet written
     - 0: beat of set 1 taken. 1: allocate 1, beat of set 0 taken. 2: retire 1, which is behind
       set 0's beat. 4: set 0's beat passes the head. 8: its row returns, and entry 1 is ready. 9:
       entry 1 enters the stage. 10: the stage goes on to writer 0 while the beat's write is in the
       engine's write register. 11: the writer reads the row before that write.
   * - ``stage_write_queue`` (stage without the write-queue test, two lookups)
     - Row read while an earlier read of it is not yet written
     - 0: beat of set 1 taken. 1: allocate 1, beat of set 0 taken. 2: allocate 2, retire 1
       (behind set 0's beat). 3: lookup 2, which is fenced. 9: retire 2, which wakes the lookup,
       and entry 1 enters the stage. 10: lookup 2. 11: set 1's write at the head of the write queue
       is held by that lookup, and set 0's write enters behind it. 12: the woken lookup re-enters
       and holds bank 1 again, and the stage goes on to writer 0. 13: bank 0 is free, so the writer
       reads row 0 ahead of set 0's queued write.
   * - ``no_set_behind`` (retire does not restart its set's behind entries, set 0 streamed first)
     - Kept entry handed on ahead of a lower line of its set
     - 0: beat of set 0 taken. 4: allocate 0, beat of set 1 taken. 5: allocate 1, retire 0, which
       waits for set 1's beat (the newest) as set 0's row returns. 6: retire 1,
       which finds no beat of set 0 buffered and is ready at once. 8: entry 1 is handed on while
       entry 0 still waits (finding C7 of the design review).
   * - ``literal_order`` (order check as Where requests meet was first written)
     - Kept entry handed on ahead of a lower line of its set
     - See counterexample 7 below. The design hands the entries on in this order as specified.

Counterexamples
---------------

Each entry gives the events in order. Unless noted, the documents as written allow the sequence.
Numbers 1 to 4 and 7 are variants of ``make -C model variants``. Numbers 5 and 6 came from the first
version of the message model. They are covered by the rules added for numbers 1 and 2 and by the
home node's behaviour after a reset.

1. Own request outstanding at START_IN. Cluster 0 issues a read of line 1, and its lookup is
   answered while cluster 0 is AWAKE. START_IN 0 is accepted. The image, which has no entry for
   line 1, is merged, and the phase reaches WAIT_COMMIT. COMMIT is written. The closing step ends,
   because no fence has been allocated yet, and cluster 0 is RESIDENT and powered down. The home
   node then sends the data to cluster 0. If the cluster still takes it, it holds a line that the
   directory does not list, so a later lookup reports it absent. The drain time D does not help,
   because the lookup response came long before the closing step, and Chitose-SDH interface,
   Migration, does not ask for the cluster's own requests to be complete. The model adds the rule
   that START_IN waits until the cluster's own requests have completed.

2. Fence lost to a reset, then a new collapse. The I/O agent writes line 1. Its lookup is answered,
   cluster 0 is snooped, and START_IN 1 is accepted. The snoop to cluster 1 is sent with a fence.
   The ``clk`` domain is reset, which empties the fence table, and START_IN 1 is accepted again. The
   image is merged, COMMIT is written and the closing step ends, since the table is empty. The snoop
   then reaches cluster 1 after it has been powered down. Chitose-SDH interface, Resets, says that
   the table is emptied but not what becomes of the transactions still in flight. The model adds
   the rule that START_IN waits, after a ``clk`` reset, until every transaction whose fence the
   reset removed has completed.

3. Back-invalidate after WAIT_COMMIT. Cluster 0 reads line 0 unique and collapses with an entry for
   it. Cluster 1 reads line 1. The I/O agent's read of line 0 is answered with a wake for cluster 0
   and a snoop of cluster 1. START_IN 1 is accepted, and its image fills the second way. The snoop
   to cluster 1 is sent with a fence, and the phase reaches WAIT_COMMIT with that entry still
   ACTIVE. The snoop completes and is retired, and the entry is KEPT. Its conservative entry finds
   no way and is dropped into a back-invalidate. COMMIT is written (software found nothing
   outstanding), the back-invalidate is accepted, and the closing step ends. Cluster 1 is powered
   down with the back-invalidate not carried out. In this sequence cluster 1 does not hold line 0,
   so no ownership is lost, and with the rule of number 1 in place that holds in general. Without it, data
   sent to the collapsing cluster could be the line that the late back-invalidate names. Chitose-SDH
   interface, Migration, asks software to check the back-invalidates only before COMMIT. The model
   adds the rule that the closing step also waits until the cluster has completed every
   back-invalidate.

4. Reset during wake-up (not allowed in the base model). Cluster 0 reads line 0 unique and
   collapses. START_OUT 0 is accepted. The ``clk`` domain is reset before the walk, so cluster 0 is
   AWAKE, the directory is cleared and ``mo_last`` never comes. Its filter is still empty. START_IN 0
   is accepted, and its image, taken from the filter, is empty. The cluster becomes RESIDENT while
   holding line 0 modified with no directory entry, so the next lookup reports it absent and memory
   is read stale. Chitose-SDH interface, Resets, asks for a wake before a reset but does not say
   whether a cluster in MIGRATING_OUT counts as woken.

5. Fenced data in flight across a reset (first version). Cluster 0 reads line 1, START_IN 0 is
   accepted, and the data is sent to cluster 0 with a fence. Cluster 1 starts a read unique of line
   1, and the ``clk`` domain is reset. Cluster 1's lookup is no longer fenced and reports cluster 0
   AWAKE, so the home node snoops cluster 0, whose filter misses because the data has not arrived.
   Cluster 1 takes the line modified, then cluster 0 installs its shared copy. The line ends with
   a dirty holder and a second holder. With the I/O agent reading instead of cluster 1, memory is
   read while cluster 0 holds the line modified. The model's home node now holds back lookups of a
   line whose data is in flight without a fence.

6. Data in flight across a reset, then a new collapse (first version). Cluster 0 reads line 0
   unique. START_IN 0 is accepted and the image is taken without line 0. The data is sent with a
   fence, and the ``clk`` domain is reset. START_IN 0 is accepted again, the image is merged, and
   the data is installed without a fence, so no conservative entry is written. The phase passes
   WAIT_COMMIT and COMMIT, and the cluster becomes RESIDENT holding line 0 with no directory
   entry. The rule added for number 1 prevents it.

7. Kept entry handed on ahead of a lower line of its set (pipeline model). The home node allocates
   line 2 in cycle 0 and retires it in cycle 1, when set 1's beat is taken. Entry 2 enters the kept
   stage in cycle 3 and waits there until set 1's write has reached the SRAM (``stage_listed``, then
   the write queue). Line 1 is allocated in cycle 6 and retired in cycle 7, the cycle in which set
   0's beat is taken, so entry 1 need not wait for that beat. It is ready, but stays in the table
   behind the stage. Line 0 is allocated in cycle 9 and retired in cycle 10, so entry 0 waits behind
   set 0's beat. In cycle 12 the stage goes on to writer 1 and the table hands on entry 1, the lowest
   ready entry, while entry 0 of the same set still waits in the table. Entry 1 is therefore written
   before entry 0. Chitose-SDH interface, Where requests meet, said at first that of two kept
   entries of one set the lower line goes first when both wait in the table. Its section Fence
   table says that an entry that does not wait may be written at once and that the lowest of the
   entries that may be written is handed on, which is what the microarchitecture builds. The two
   rules disagreed in this sequence, and the order decides which entry is dropped when the set has
   one free way left. The interface now gives the Fence table reading in both places (lower line
   first when both may be written while they are in the table, otherwise in the order of their
   retires). The model checks that reading, and the variant ``literal_order`` checks the earlier
   wording.

The variants of the kept-entry path in the pipeline table are not allowed by the documents, which
require the read hold, both tests of the stage and the shared wait of a set's behind entries. The
lookup sequences in the pipeline table are cases of Chitose-SDH interface, Where requests meet.

Decisions and open points
-------------------------

The following readings were taken where the documents leave a choice.

- A fenced lookup enters the replay queue in its cycle 2. The retire processed in cycle 1 is
  excluded by the fence check, and the retire processed in cycle 2 wakes the entering lookup. This
  matches the lookups that the ready rule counts (cycles 0, 1 and 2).
- The ready rule is computed at the end of cycle t from the occupancy in cycle t, the lookup accepted
  in cycle t and the lookups in cycles 1 and 2. The extra one is the lookup that may be accepted in
  cycle t+1.
- A retire processed in cycle w lowers ``lk_req_ready`` in cycle w+1, and the woken lookup is in
  the request register in cycle w+2. Several woken lookups re-enter in consecutive cycles.
- Two kept entries of one set are judged on the table as it stood in the cycle of the hand-on. An
  entry may be handed on while a lower line of its set is KEPT, only if that lower entry is behind and
  retired after it. This is the reading that the interface's Fence table and the microarchitecture
  give (an entry that does not wait may be written at once), and which Where requests meet now
  states too (counterexample 7).
- The order of writes against which the data check is taken is the order of the row reads (the
  engine's read at its pop, the writer's READ grant). A kept entry that is dropped does not change
  the expected row.
- The throttle is registered from the table after its removal and placement, as the microarchitecture
  gives it. A kept entry leaves the count when it is handed on. The home node sends no allocation in
  a cycle that follows a cycle with the throttle high.
- A kept entry counts as owned from its write, or from the acceptance of its back-invalidate after the
  line's last retire. A way with a parity error in the set counts as coverage, because lookups then
  report every core of the cluster.
- In the message model the home node snoops every powered cluster whose response is empty, because
  an AWAKE cluster answers its own snoops. The home node must therefore know which clusters are
  powered, which a response cannot tell it (RESIDENT with no presence and AWAKE both report no
  cores).
- The home node fences a transaction when its target is MIGRATING_IN or MIGRATING_OUT at the time
  it is sent. The drain time D is taken as long enough: the closing step cannot end while a
  response still leads to an unsent transaction to the migrating cluster. The cycle count of D is
  not modelled.
- A cluster completes every snoop and back-invalidate that it has received while it is powered,
  and its filter is lost when it is powered down, while its L3 keeps its lines.
- While a beat's drops and a dropped kept entry both wait for the back-invalidate port, they take
  turns as the microarchitecture gives it. ``kb_take`` is high while fewer than two dropped kept
  entries wait, and the receiver may hold ``bi_ready`` low until the ports are done.

These points are open:

- The rules added for counterexamples 1, 2 and 3 are not in Chitose-SDH interface, and the message
  model needs all three to pass.
- A cluster that misses ``mo_last`` because of a reset stays in refill mode, and nothing says how it
  rebuilds its filter before it collapses again (counterexample 4).
- A cluster whose migration is aborted by a reset may still offer a beat. The next START_IN would
  take that stale beat, whose ``mi_last`` closes the stream early. The model assumes that the
  cluster withdraws the beat, and this was not checked.
- Retires with the inbound migration closed and the closing counter are not covered by the pipeline
  model. The ownership check stands in for the closing step: it holds whenever the step could end.
- The pipeline model checks the kept-entry path with one lookup and three allocations, and the lookup
  checks with three lookups, four allocations and no beats. Cases that need more of both at once,
  such as lookups to one bank in every cycle during a stream, are left to the testbench. The rate
  figures of the interface (Merge rate, one kept entry per bank in every four cycles) are not
  checked by the models.

Revision chitose_sdh-feco
-------------------------

The models of the revision are those in ``model/`` with ``eco/model.patch`` applied. The pipeline
model adds the two queues of waiting lines of ``sdh_kept_store`` between the fence table's hand-on and
the kept stage, and keeps every register and check of the released model. The message model takes
the revision's rule for WAIT_COMMIT. To check them, run::

   make feco-model
   make feco-model-variants

Both targets apply the patches to a copy in ``build/feco/src`` and write the checkers and logs to
``build/feco/model``. The checkers are compiled with ``-O3``, which runs them about a third faster
than ``-O2``. ``feco-model`` runs the six sizes side by side with three threads each, and a size
that runs past 300 seconds fails.

The waiting queue holds ``WAIT_DEPTH`` lines, each with its behind mark and the slot of the newest
beat buffered at its retire, and the ready queue holds ``READY_DEPTH`` lines. Each retire is
numbered, and the number travels with the line to its writer, together with whether a beat of its
set was taken at the port before the retire. Both are for the checks only. A retire leaves the table
for a queue when both queues have room and the table holds no kept entry at the start of the cycle,
and the line enters the waiting queue when a beat of its set is buffered and does not merge in the
same cycle, or when the waiting queue held a line of its set. The kept stage takes the table's
hand-on first, then the head of the ready queue, then the head of the waiting queue once its mark is
clear. The closing step waits until both queues are empty.

.. list-table::
   :header-rows: 1

   * - Size
     - ``WAIT_DEPTH``
     - ``READY_DEPTH``
     - What it is for
   * - ``pipeline``, ``pipeline_rows``, ``pipeline_rows_marked``, ``pipeline_lookups``
     - 2
     - 2
     - a full waiting queue, and a ready line beside a younger waiting line of its set
   * - ``pipeline_queues_one``
     - 1
     - 1
     - a full ready queue, and two kept entries of one set in the table

With three allocations the ready queue of two never fills while a retire waits in the table,
because that takes a fourth retire, so ``pipeline_queues_one`` has one entry in each queue. With one
entry a ready line fills the ready queue and every later retire stays in the table, so the rule that
the ready queue goes first is exercised only with two entries.

The model checks these properties in addition to those of the released model:

- Every retire is read by exactly one writer, and every retire has been read whenever the closing
  step could end. A dropped entry counts as read.
- A line from either queue is read only after every beat of its set taken at the port before its
  retire.
- A line leaves a queue only while no earlier retire of its set is in either queue, and a writer
  reads a line from a queue only while no earlier retire of its set waits in the table, a queue or
  the stage. A line kept in the table follows the released rule and may pass a queue line of its
  set.
- The marks of the waiting queue rise from its head.
- The table holds a kept entry only after a retire has found a queue full since the table last held
  none, and until then the fence count equals the transactions in flight.
- A retire that finds a queue full stays in the table, and nothing deadlocks.

In the message model of the revision the phase moves from IN_DRAIN to WAIT_COMMIT once the beat with
``mi_last`` has been merged and the back-invalidate of its drops has been accepted. Kept entries may
then still wait for their write, a dropped kept entry's back-invalidate may still wait for the port,
and retires go on making kept entries. The model marks each back-invalidate that the cluster accepts
before WAIT_COMMIT (``bi_early``), and COMMIT waits until the cluster has completed the marked ones.
The closing step is that of the released model: it ends only once the table is empty, no kept entry
waits or is being written and the cluster has completed every back-invalidate, including those
accepted after WAIT_COMMIT (``CLOSE_WAITS_FOR_BI``).

The closing step's wait, not the check before COMMIT, is what keeps the model correct. With COMMIT's
condition taken out, the message model passes, and so does the released one. The beat's part of the
WAIT_COMMIT rule is needed, because the model's closing step counts the back-invalidate of a dropped
kept entry but not that of a beat: with WAIT_COMMIT on IN_DRAIN alone the model fails "resident
cluster covered by the directory". These two trials were copies edited by hand and are not kept as
variants. The budgets are finite, so the model cannot show that the released rule waits for as long
as the home node snoops, nor that the revision's rule does not. The testbench's drain runs show both
(*Chitose-SDH verification*, section Revision chitose_sdh-feco).

In the revision, ``late_back_invalidate`` fails earlier in the drain (one thread). Cluster 0 reads
line 0 shared, and the I/O agent starts a read of line 1. START_IN 1 is accepted, and the snoop of
cluster 1 is fenced and retired, so line 0 is KEPT. The empty image is merged, the conservative
entry for line 0 takes a way, and cluster 1 becomes RESIDENT. The I/O agent's lookup snoops cluster
0, START_IN 0 is accepted, and that snoop is fenced and retired, so line 1 is KEPT. Cluster 0's image
fills the second way, so the conservative entry for line 1 is dropped into a back-invalidate. The
phase reaches WAIT_COMMIT while that transfer waits for the port. It is accepted, COMMIT is written,
since no back-invalidate accepted before WAIT_COMMIT is outstanding, and the closing step ends.
Cluster 0 is powered down with the back-invalidate not carried out. Cluster 0 does not hold line 1,
so no ownership is lost.

These figures were taken with two sizes side by side, three threads each (4 minutes 19 seconds for
all six):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``messages.m``
     - 8,035,337
     - 28,423,261
     - 55 s
   * - ``pipeline``
     - 3,360,503
     - 10,345,578
     - 83 s
   * - ``pipeline_rows``
     - 2,805,613
     - 7,846,961
     - 69 s
   * - ``pipeline_rows_marked``
     - 1,785,875
     - 5,018,614
     - 44 s
   * - ``pipeline_lookups``
     - 3,888,933
     - 14,955,405
     - 91 s
   * - ``pipeline_queues_one``
     - 4,184,246
     - 11,996,516
     - 96 s

Every variant below, and every released one, finds its error (3 minutes 38 seconds, two at a time).
With several threads the trace of a variant, and for ``close_without_store`` the check that fails
first, can differ between runs. Cycles are port cycles, and the size is ``pipeline`` unless noted.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failed check
     - Events (cycle: ports and queues)
   * - ``no_store`` (no queue)
     - The table holds a kept entry only after a retire found a queue full
     - 0: allocate 2, beat of set 1 taken. 1: retire 2, which stays kept in the table.
   * - ``full_drop`` (a retire that finds a queue full is dropped)
     - Every retire written once the closing step could end
     - 1, 2: both beats taken. 5: retire 2 and 6: retire 0 fill the waiting queue behind the
       beats. 8: the next retire of line 0 finds it full and is lost.
   * - ``full_waiting_to_ready`` (a full waiting queue sends a line of another set to the ready
       queue, ``WAIT_DEPTH`` 1)
     - A kept entry written before a beat of its set taken ahead of its retire
     - 1: allocate 2, beat of set 1 taken. 2: allocate 0, retire 2, which fills the waiting queue,
       beat of set 0 taken. 3: retire 0, behind set 0's beat, into the ready queue. 4: allocate 0,
       which holds the beat at the merge head. 7: writer 0 reads the row.
   * - ``store_past_kept`` (a retire passes the table's kept entries, 1/1)
     - A kept write ahead of an earlier retire of its set
     - 2: retire 0 fills the ready queue. 3: retire 2 stays in the table behind set 1's beat. 9:
       retire 2 again goes to the ready queue and is read at 14 while the first waits in the stage.
   * - ``ready_past_waiting`` (a line of a set with a line waiting goes to the ready queue)
     - A line leaves a queue ahead of an earlier retire of its set
     - 1: beat of set 1 taken. 5: retire 2, which waits as set 1's row returns. 6: retire 2 in the
       cycle that row merges, not behind, into the ready queue. 8: it is handed on first.
   * - ``waiting_first`` (the waiting queue's head goes before the ready queue's)
     - A line leaves a queue ahead of an earlier retire of its set
     - 0: allocate 2, beat of set 1 taken. 1: retire 2, which waits. 6: retire 0, ready, beat of set
       0 taken. 8: line 2 enters the stage and waits while set 1 is on the row list. 10: retire 0,
       behind set 0's beat, and lookup 2, which holds set 1's write a cycle more. 13: the stage
       takes the second retire of line 0 ahead of the first.
   * - ``store_no_mark`` (the waiting queue ignores its mark)
     - A kept entry written before a beat of its set taken ahead of its retire
     - 0: allocate 2, beat of set 1 taken. 1: retire 2, behind the beat. 2: allocate 2, which holds
       the beat at the head. 5: writer 1 reads the row.
   * - ``store_first_ready`` (the waiting queue hands on its first clear line)
     - A line leaves a queue ahead of an earlier retire of its set
     - 4: beat of set 0 taken. 5: retire 2, which waits for set 0's beat. 6: retire 2, behind it
       with a clear mark. 8: the second is handed on first.
   * - ``close_without_store`` (the closing step ignores the queues)
     - A line of the migrating cluster listed or back-invalidated once the closing step could end
     - 10: allocate 0 after both beats are written. 11: retire 0. 12: line 0 is in the ready queue
       and unlisted while everything else is empty.
   * - ``all_writes_in_order`` (table lines held to retire order against queue lines)
     - A kept write ahead of an earlier retire of its set
     - 5: retire 2 and 7: retire 0 fill the waiting queue. 8: retire 2 stays in the table, ready,
       and is handed on at 10 ahead of the first retire of line 2. The design allows this.
   * - ``retire_order`` (two table lines of one set in retire order, 1/1)
     - A kept entry handed on ahead of an earlier retire of its set
     - 2: retire 2 fills the waiting queue. 3: retire 1 and 8: retire 0 stay in the table. 9: line
       0, the lower, is handed on first. The design allows this.

``no_set_behind`` and ``literal_order`` run at one entry each, because with two entries the queues
take the retires that they need in the table. ``stage_write_queue`` runs with two lookups and two
allocations, which its trace needs: with three allocations it took 690 seconds on the released
model, over the time limit. The model leaves out the ``clk`` reset, retires with the inbound
migration closed, STATUS.fence_count and the KEPT register. Its queues shift their entries where the
RTL moves pointers, and each bank has one set, so the set compare is an equality of sets. Cases at
the revision's depths of 32 and 32 are left to the testbench and the seed regression.
