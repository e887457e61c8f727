Chitose-SDH verification
========================

The top-level testbench ``chitose_sdh_tb`` drives Chitose-SDH only at its ports and checks every output
in every ``clk`` cycle against a transaction-level reference model, the package ``sdh_ref_pkg``. Both are
written from the Chitose-SDH interface document alone, so a disagreement between them and the design
points to a design fault or to a gap in that document. The block stands once, as instance ``dut``, with
its default parameters.

Running the bench
-----------------

You run all runs with ``tb/run.sh`` from the repository root. The script builds the bench with
Verilator 5 (``--binary --timing``, at most four compile jobs) into ``build/tb/`` and runs each run the way
the sign-off does, with ``+period_ns=1`` appended. It prints one line per run with the verdict, the
processor time and the figures, and exits with status 1 when any run fails or anything is missing.

The RTL instantiates two kit cells (``ICGx1_ASAP7_75t_R`` and ``DFFASRHQNx1_ASAP7_75t_R``). The kit's own
Verilog models do not build in Verilator, so you must point ``KIT_MODELS`` at a file with models of these
two cells written from their Liberty functions (the default is ``build/tb/kit_cells.v``). These models are
not part of the project, since the sign-off supplies the kit cells itself.

To repeat one run by hand, you start ``build/tb/obj/bench +test=NAME +period_ns=1``. A run accepts
``+seed=N``; without it each test uses a fixed seed of its own. A run passes when its last line is
``BENCH PASS``. Every mismatch is printed as a line starting with ``ERROR cycle N``, and the run ends with
``BENCH FAIL`` after 40 of them or at the end of the test.

How the bench works
-------------------

``clk`` is generated from ``+period_ns`` and ``hclk`` runs at 4.0 ns with its first edge at 1.37 ns, so
the two clocks never share an edge. The bench drives ``clk`` inputs one tenth of a period after the rising
edge and samples every output 0.05 of a period before the next one. On ``hclk`` it drives 0.3 ns after the
edge and samples 0.2 ns before. While a valid is low, the data inputs that go with it carry random
values.

The home node, the cluster and the AHB-Lite master are simple models inside the bench. The home node
offers lookups with unique transaction IDs and holds each one until it is accepted, sends allocations and
retires at planned cycles, and sends no allocation in a cycle that follows a cycle in which
``fn_throttle`` was high. The cluster offers inbound beats and holds each one until it is taken, and its
outbound and back-invalidate sinks are always ready, ready at random (60%) or held off, as a test needs.
The AHB master issues single transfers, and in the ``regs`` and ``reset_hclk`` runs also transfers in
consecutive cycles.

The reference model steps once per ``clk`` cycle with every port value of that cycle. It holds the
directory, the cluster states, the fence table, the lookups in flight, the inbound beats at the merge, and
the expected back-invalidates and outbound beats. The table lists what it checks.

.. list-table::
   :header-rows: 1

   * - Output
     - Check in every cycle
   * - ``lk_req_ready``
     - Low and high as the rules below require. Judged eight cycles late, when the fate of each lookup
       around the cycle is known.
   * - ``lk_rsp_*``
     - Every accepted lookup is answered exactly once. An unfenced lookup is answered exactly four
       cycles after it was accepted, a fenced one only after its line has been cleared. Every field is
       compared. While ``lk_rsp_valid`` is low the fields hold the last response, or zero after a reset.
   * - ``fn_throttle``
     - Exactly as the rule below, high in reset.
   * - ``mi_ready``
     - Low while no inbound stream is open, in reset and from the cycle after the beat with ``mi_last``.
   * - ``mo_*``
     - The exact sequence of beats. A valid beat stays valid with the same data until it is taken, and
       the data hold the last beat taken (zero after a reset) while ``mo_valid`` is low.
   * - ``bi_*``
     - The exact sequence of back-invalidates, held in the same way. None may come before the beat that
       drops its entries could have merged.
   * - ``ahb_readyout``, ``ahb_resp``
     - OKAY with no wait state, or the two-cycle ERROR response. Outside transfers, and in reset, HREADYOUT
       is high and HRESP is OKAY.
   * - ``ahb_rdata``
     - Compared in the data phase of every read.

``scan_out`` is not checked, and ``scan_en`` and ``scan_in`` are held low.

Where the interface leaves the timing free, the model checks outcomes and bounds instead of cycles. A
cluster state that changes after a command or after the last outbound beat, and a directory row that a
merge, a walk or INVALIDATE_SET writes, may be seen old or new by a lookup until the change is known to
be done. The change is known to be done once STATUS shows it, once ``mi_ready`` rises after START_IN, or
three cycles after the first outbound beat or after the last outbound beat is taken. Rows written by
inbound beats are settled when STATUS reads WAIT_COMMIT.

Rules that the bench applies
----------------------------

These rules follow from the Chitose-SDH interface document, in places where it can be read in more than
one way. The bench tests them as stated here.

- A lookup is counted by the ready rule from its acceptance until the cycle after its cycle 2, and a
  fenced one until the cycle after the cycle 2 of its last pass. Every lookup in cycles 0, 1 and 2 is
  counted, fenced or not. ``lk_req_ready`` is high in cycle t+1 exactly when at most seven lookups are
  counted in cycle t, no woken lookup may be re-entering, no closing step is under way and the ``clk``
  domain is out of reset.
- A woken lookup may lower ``lk_req_ready`` in any cycle from its wake until its response.
- ``fn_throttle`` in cycle t+1 is high exactly when ``FENCE_DEPTH`` or more entries are held at the end
  of cycle t, after the retire processed in cycle t has taken its entry out and the allocation from the
  port in cycle t-1 has been placed.
- An allocation sent in a cycle that follows a cycle with ``fn_throttle`` low always finds room. Any
  other allocation is dropped when the table is full as the cycle of its placement begins.
- Kept entries are written lowest line address first. The model writes the lowest one no sooner than four
  cycles after the previous write, and only once no beat of its set waits at the merge head. A kept entry
  that finds no free way and no match is expected in a back-invalidate of its own and stays in the table
  until that transfer is taken. A written entry is taken as freed 32 cycles after it became the oldest
  written one, and the count restarts in every cycle in which a fenced line lies in its set or an inbound
  beat waits at the merge head. The throttle is judged against the count with and without the kept
  entries, and STATUS.fence_count only while none is kept.
- After ``rst_n`` rises in cycle k, the ports stay forced in cycles k to k+2, and in cycle k+3 they carry
  their first registered values. The sticky bits of STATUS are cleared by the reset.
- An inbound beat taken in cycle a is held by every fence of its set that was allocated at the port in
  cycle a or before, and by the beats ahead of it. A back-invalidate for it may come no earlier than the
  cycle after the last of these fences is retired.
- The closing step ends no earlier than D cycles after the last response and the last retire, counting
  one cycle of slack, and no later than 200 cycles after that.
- A fence entry counts for the closing step from the cycle after the one in which it is placed, as it does
  for lookups. When ``lk_req_ready`` rises in cycle t+1 with no lookup in flight, no entry may be held in
  cycle t, and the table must have been empty in each of the last max(D + 1, 4) cycles up to t.
- The first transfer after ``hresetn`` rises is driven in the same cycle as the rising ``hresetn``, and
  its effect is read back by a transfer that starts after it has completed.
- STATUS.phase may read IN_STREAM or IN_DRAIN between the beat with ``mi_last`` and WAIT_COMMIT, since
  the interface does not say when IN_STREAM ends.
- Reserved STATUS bits read zero.

Runs
----

Each run is one plusargs entry, ``+test=NAME``. Every run starts both resets together, waits for
STATUS.init_done and reads ``FENCE_DEPTH`` from PARAM. The last column names the sections of the
Chitose-SDH interface document that the run covers, and the cases of its section Where requests meet.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - What it covers
   * - ``workload``
     - Cluster 0 streams one entry into every set and is made RESIDENT. Cluster 1 then streams four
       entries into every set with a beat offered every cycle, the sink always ready and a snoop offered
       every other cycle, is committed, and streams out under the same snoops.
     - Lookup, Cluster states, Migration (inbound, outbound, merge rule), and the figures.
   * - ``latency``
     - Single lookups with nothing else in flight, with every cluster awake, migrating in, resident and
       migrating out, including a line held by two clusters and an entry with no presence bit.
     - Lookup (normal operation), Cluster states, the latency figure.
   * - ``fence``
     - Allocations one cycle either side of lookups of their line, retires from two cycles before to three
       after a lookup, a second retire at one to seven cycles after the first for a replayed lookup, an
       allocation and a retire of one line in one cycle, two allocations of one line, and inbound beats
       that reach the merge head after an allocation in their set.
     - Fence table, Lookup (fenced lookups). Cases: lookup and allocation, lookup and retire, retire one
       to three cycles after a fenced lookup, inbound beat and allocation, allocation and retire in one
       cycle, two allocations of one line.
   * - ``replay``
     - The replay queue filled to 5, 6 and 7, unfenced lookups back to back against it, fenced lookups
       offered every cycle until the queue is full, then retires under fresh lookups.
     - Lookup (fenced lookups, ``lk_req_ready``). Exactly eight fenced lookups are accepted while
       nothing retires.
   * - ``throttle``
     - ``FENCE_DEPTH`` - 1 allocations, then allocations every cycle until the home node sees the
       throttle, one allocation into the full table, every retire, and an allocation and a retire in every
       cycle at ``FENCE_DEPTH`` - 1 entries. Then, for each of the 34 bits of the line address, the table
       is filled up to its spare entries with one line, and the last allocation is a line that first
       differs from it in that bit, once higher and once lower, with equal and with opposite bits below
       it. Every occupied entry then compares the same pair. After every entry has been retired, lookups
       of both lines must be answered unfenced.
     - Fence table (ascending order, throttle, spare entries, overflow), Registers (fence_count,
       fence_overflow, retire_miss). Case: two allocations of one line.
   * - ``parity``
     - An entry with a parity error streamed into a set held by clusters 0 and 2, a merge into that set
       with the same tag and one entry too many, a bad copy of a good entry, lookups, a walk, and
       INVALIDATE_SET of both sets.
     - Directory entry, Lookup (parity errors), Migration (merge rule, outbound, other commands).
   * - ``backinv``
     - A last beat into a full set shared with clusters 0 and 2, with the back-invalidate sink held off
       for 1,000 cycles, lookups of that row in every cycle around its write, and COMMIT tried while the
       back-invalidate waits. Then a kept entry retired into a full set with no match while ``FENCE_DEPTH``
       entries are held and the sink is held off for 300 cycles. STATUS.fence_count and ``fn_throttle``
       must stay up until the transfer is taken, and fall within 40 cycles after it. Last, three beats that
       each drop one entry and a kept entry that finds its set full, with the sink held off, so that the
       kept entry's transfer waits behind three others. Its fence entry must stay while the transfers
       wait and leave the table once they have been taken.
     - Migration (inbound steps 3 to 5), Fence table (kept entries), Registers (phase, fence_count).
       Case: lookup and inbound merge of the same set.
   * - ``closing``
     - COMMIT with a drain time of 40 cycles while snoops arrive every other cycle and the home node
       fences every line that they name and retires it 3 to 12 cycles later. The kept entries fill the
       table, so the home node is throttled. Then, for D of 0, 1 and 5, one fence allocated at every
       offset from the start of the closing step to two cycles past its end, held two to five cycles,
       with a lookup waiting for ``lk_req_ready``. These migrations run back to back through all three
       clusters, each START_IN written as soon as STATUS shows the previous cluster RESIDENT, and STATUS
       must read IN_STREAM until the new stream's last beat.
     - Migration (inbound steps 2 and 6), Fence table (kept entries), Lookup (``lk_req_ready``).
   * - ``migrate``
     - A beat offered before START_IN, sets in any order, entries of another cluster, a repeated tag in
       one beat, retires during the inbound migration with and without a beat for their line, a retire
       that matches no entry, the last beat behind others, an outbound walk under back-pressure with
       retires, and an empty image followed by a walk. Then 68 pairs of kept lines that first differ in
       one bit, two pairs for each of the 34 bits, one differing in that bit alone and one with opposite
       bits below it, allocated in both orders and retired higher first while the write of line 0 is under
       way. A pair in one set with one free way must leave the lower line in the set and the higher one
       in a back-invalidate, and a pair in two full sets must give both back-invalidates, lower first.
     - Migration (inbound, outbound, merge rule), Fence table (kept entries). Cases: beat while no
       inbound migration is open, inbound beat already past the head, two writes to one set.
   * - ``regs``
     - Reads and writes of every register, unmapped and read-only words, bad sizes and unaligned
       addresses, two commands back to back, W1C of ERROR, IDLE, BUSY and unselected cycles, SEQ reads
       in consecutive cycles, an address phase held while another slave keeps HREADY low, a transfer
       right after an ERROR response, and every command that must be rejected. Then commands written as
       soon as ``cmd_pending`` falls, zero to three ``hclk`` cycles later: INVALIDATE_SET of 22 sets that
       give every argument bit both values, each with a neighbour one bit away that must keep its entry,
       and START_IN, a rejected START_OUT, CLEAR_ERRORS and COMMIT with D of 0, 4, 7, 8, 16, 32, 64, 128,
       255, 170 and 85. Every closing step must last max(D + 1, 4) cycles plus the same constant.
     - Registers, Migration (other commands). Cases: second START_IN or START_OUT, COMMIT before
       WAIT_COMMIT.
   * - ``reset_clk``
     - ``rst_n`` at random phases during two inbound migrations and one outbound walk under snoops and
       fences, once for 80 cycles with a STATUS read inside, a lookup offered in the first cycle after
       ``rst_n`` rises, snoops in every cycle while the directory clears, and a command written while the
       directory clears and then cancelled by a second reset. Each round ends with an empty image and a
       walk of both clusters, which shows that nothing of the old directory survived.
     - Resets (``rst_n`` alone), Clocks and resets. Case: command while the directory is being
       cleared.
   * - ``reset_hclk``
     - ``hresetn`` zero to five ``hclk`` cycles after a START_IN or START_OUT is written, and twice after it
       has been taken, with the first transfer in the first cycle after ``hresetn`` rises and snoops all
       along.
     - Resets (``hresetn`` alone), Registers.

Figures
-------

The runs print these figures, which the sign-off reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Goal
   * - ``migrate_in_entries_per_cycle``
     - ``workload``
     - Entries taken by cluster 1's stream (four per beat), over the cycles from its first to its last
       beat
     - at least 2.0
   * - ``migrate_out_entries_per_cycle``
     - ``workload``
     - Entries in the outbound beats, over the cycles from the first to the last beat
     - at least 2.0
   * - ``snoop_accept_ratio``
     - ``workload``
     - Snoops accepted in the cycle in which they were first offered, over snoops offered during both
       streams
     - 1.0
   * - ``lookup_latency_cycles``
     - ``latency``
     - Longest cycle count from acceptance to response of an unfenced lookup
     - at most 5

Mutants
-------

The sign-off command plants 30 mutants in the whole RTL and 20 in its control logic, and every run
above must kill them. Three mutants of the control draw survive. None of them was removed from the
draw, and the design was not changed for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - Reset value of the settle counter in the control, 0 changed to 2
     - Equivalent. The counter is read only in the inbound, drain and invalidate phases, and every
       entry into them passes through IDLE, which loads it with 4. After a reset the phase stays in INIT
       for at least the 256 cycles of the directory clear, so the reset value is overwritten before it
       is read.
   * - Command payload loaded while the synchronized request is low, rather than when it is high
     - Equivalent. The hold register is written only at a launch and holds its value until well after
       the command is taken, and the request's synchronizer is reset with the ``clk`` end of the
       crossing, so the payload is loaded with the same value one edge earlier. The payload is used
       only with ``cmd_valid``. All twelve runs pass on a copy of the RTL with this change.
   * - Merge head always checks its front job again
     - Not equivalent, but only slower. The head then passes one job every second cycle, and the
       workload's inbound rate falls from 2.769 to 2.060 entries per cycle, which still meets the goal of
       2.0. No other rule at the ports changes, and the interface sets no merge rate beyond that goal,
       so no run can fail on it without a tighter requirement.

Open items
----------

A run that fails on a design fault stays in place and is listed in the pending list with its reason,
until the fault is mended. None is listed now.

Known limits of the bench:

- The reference model takes a written kept entry as freed about 32 cycles after it becomes the
  oldest written one. A full inbound stream can delay kept writes for longer. A trial run in which
  the home node fences snoops during such a stream made the model flag ``fn_throttle`` high as an
  error on the design, so the model and not the design is wrong there. No run drives that case now,
  and a run that adds it needs a model that follows the kept writes themselves.
- The branch of ``sdh_migrate_in`` that guards against a pointer past the last entry (lines 488 to
  490) is never taken, so branch coverage stays at 98.9%.
