Chitose-SDH protocol models
===========================

Two Murphi models check the snoop-to-directory handoff before the RTL of the lookup, fence and
migration units is written. ``model/messages.m`` follows the messages between the home node, the
unit and two clusters. ``model/pipeline.m`` follows the lookup pipeline, the fence table and the merge
head cycle by cycle. Both are checked with Rumur. They are built from Chitose-SDH interface and
Chitose-SDH microarchitecture, and where those leave a choice the choice is listed at the end of this
page.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``) and a C compiler. From the top of the repository, run::

   make -C model

It generates each checker, compiles it with ``-O2 -mcx16``, runs it with four threads and prints the
state count, the wall time and PASS or FAIL. A model that finds an error, runs past 300 seconds or
cannot be built fails the target. Logs and generated checkers go to ``build/model`` (set ``BUILD`` to
move them).

To see the counterexamples listed below again, run::

   make -C model variants

Each variant undoes one rule of a model, and the target fails unless every variant finds its error.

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
(cycle 4), the replay queue, the registered ``lk_req_ready``, the fence port registers, the table
counts by line and state, the throttle and the merge engine with its head, two read stages, the
write, the row list and the back-invalidate register. Every port input is chosen freely in every
cycle, within the rules that the home node keeps.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Lines
     - 2, in one set of 2 ways
   * - ``FENCE_DEPTH``
     - 2 (four entries)
   * - Replay queue
     - 2 entries, with the ready rule scaled to that size
   * - Lookups per run
     - 3
   * - Allocations per run
     - 4, each retired at the port one cycle or more after it was sent
   * - Inbound beat
     - one beat with the migrating cluster's entries for both lines
   * - Start rows
     - empty, one or two ways of the other cluster, a way with a parity error, or a way of the
       migrating cluster

The model checks these properties:

- Every accepted lookup is answered exactly once, and unfenced lookups are answered in the order in
  which they were accepted.
- The fence check of a new lookup agrees with the port timing in Chitose-SDH interface, Fence table.
  An allocation in cycle t blocks a lookup accepted in cycle t+1 or later, and a retire in cycle t
  unblocks a lookup accepted in cycle t.
- No lookup misses the retire of its line: a queued lookup that is not woken, or a fenced lookup
  that is entering the queue, always has an ACTIVE entry of its line.
- The replay queue never overflows, and no accept collides with a re-entering lookup.
- No job passes the merge head while an allocation sent in an earlier cycle is not yet retired.
- The fence table never overflows while the home node keeps the throttle rule.
- Once the ports have been quiet for 24 cycles, the pipeline, the queue, the fence table and the
  engine are empty and the directory set equals the merge rule applied to the jobs in the order in
  which they passed the merge head.

The model keeps the inbound migration open throughout, so every retire turns its entry KEPT. It
leaves out the closing step, the ``clk`` reset, more than one set and the lookup's directory data.

Results
-------

The figures below are from ``make -C model`` with Rumur v2025.02.02 and four threads.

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
     - 60 s
     - no error
   * - ``pipeline.m``
     - 8,819,028
     - 76,197,061
     - 134 s
     - no error

These results hold only within the sizes and budgets above. Rumur's own liveness check was tried on
an earlier version of the message model and did not finish in five minutes, so liveness is checked
through the run budgets and deadlock detection instead.

To show that the pipeline checks can fail, each stall or bypass was taken out of a copy of the
model, one at a time. Every copy failed, with the event sequence shown. Only the row-list copy is
part of ``make -C model variants``. The others were edited by hand and are not kept.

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
   * - Row list
     - Back-invalidate register busy (a second job read the row before the first wrote it)
     - Row full of the other cluster. 0: allocate A. 1: retire A. 2: the beat is offered.

Counterexamples
---------------

Each entry gives the events in order. Unless noted, the documents as written allow the sequence.
Numbers 1 to 4 are variants of ``make -C model variants``. Numbers 5 and 6 came from the first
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

The row-list variant in the pipeline table is not allowed by the documents, which require the row
list. The other pipeline sequences are cases of Chitose-SDH interface, Where requests meet.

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
- Kept-retire jobs wait at the merge head like beats, one at a time, as the design wrote them when
  the model was built. The design now writes kept entries in the bank slices (Chitose-SDH
  microarchitecture, Kept-entry writes), which the model does not follow.
- The throttle counts the allocation register. The home node sends no allocation in a cycle that
  follows a cycle with the throttle high. Four allocations in consecutive cycles then fill exactly
  ``FENCE_DEPTH`` + 2 entries.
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
- The engine lets no job pass the head while the back-invalidate register is full. The
  microarchitecture has a back-invalidate queue instead, which was not modelled.

These points are open:

- The rules added for counterexamples 1, 2 and 3 are not in Chitose-SDH interface, and the message
  model needs all three to pass.
- A cluster that misses ``mo_last`` because of a reset stays in refill mode, and nothing says how it
  rebuilds its filter before it collapses again (counterexample 4).
- A cluster whose migration is aborted by a reset may still offer a beat. The next START_IN would
  take that stale beat, whose ``mi_last`` closes the stream early. The model assumes that the
  cluster withdraws the beat, and this was not checked.
- Retires with the inbound migration closed and the closing counter are not covered by the pipeline
  model, and neither are the kept-entry writers of the bank slices, their stage in the crossbar and
  the read hold on a row that a writer claims. Their cases were worked in the closure review
  (Chitose-SDH design review, C1 and C7 to C9) and are judged by the testbench's reference model.
