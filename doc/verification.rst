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
Verilog models take their inputs through the timing checks' delayed nets, which Verilator leaves
undriven, so the script takes ``KIT_MODELS``, a file with models of these two cells written from their
Liberty functions, by default ``tests/models/kit_cells.v``. The same models serve the other runs
outside the sign-off (``make seed-regression``, ``make reset-clk-sweep``, ``make reset-latency``); the
sign-off supplies the kit cells itself. To build the bench against a
copy of the RTL, point ``RTL_LIST`` at the copy's file list (the default is ``rtl/files.f``) and
``BUILD_DIR`` at a folder of its own.

The sign-off runs each run once, with its fixed seed. ``make seed-regression`` runs each of the twelve
runs with seeds 1 to 20 on the RTL of the block at 1.0 ns, the derivative at ``FENCE_DEPTH`` 48 and
the speed grade at 833 ps, built from their design descriptions as the sign-off builds the bench. It
lists every failure by configuration, run, seed, period and first message in
``build/seeds/regression/report.txt`` and fails on any. It runs before each release (design review,
row H6).

To repeat one run by hand, you start ``build/tb/obj/bench +test=NAME +period_ns=1``. A run accepts
``+seed=N``. Without it each run uses a fixed seed of its own, and the second part of a run (see Runs)
a fixed seed of the part's name. A run passes when its last line is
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
``fn_throttle`` was high. In the ``workload`` run it also fences every snoop of the migrating cluster and
holds back its next snoop while it cannot allocate. The cluster offers inbound beats and holds each one
until it is taken, and its outbound and back-invalidate sinks are always ready, ready at random (60%) or
held off, as a test needs.
The AHB master issues single transfers, and in the ``regs`` and ``reset_hclk`` runs also transfers in
consecutive cycles.

The reference model steps once per ``clk`` cycle with every port value of that cycle. It holds the
directory, the cluster states, the fence table, the lookups in flight, the inbound beats at the merge head,
the writes into each set in every order that the interface allows, and the expected outbound beats. The
table lists what it checks.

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
     - Within the bounds of the rule below, high in reset.
   * - ``mi_ready``
     - Low while no inbound stream is open, in reset and from the cycle after the beat with ``mi_last``.
   * - ``mo_*``
     - The exact sequence of beats, with the slots of a set as one of its remaining orders of writes
       leaves them. A valid beat stays valid with the same data until it is taken, and the data hold the
       last beat taken (zero after a reset) while ``mo_valid`` is low.
   * - ``bi_*``
     - Every transfer, in the order that the rules below allow, held in the same way. None may come
       before the write that drops its entries could have been done.
   * - ``ahb_readyout``, ``ahb_resp``
     - OKAY with no wait state, or the two-cycle ERROR response. Outside transfers, and in reset, HREADYOUT
       is high and HRESP is OKAY.
   * - ``ahb_rdata``
     - Compared in the data phase of every read, and zero in every ``hclk`` cycle after an edge that
       finds ``hresetn`` low. Between reads, and after ``hresetn`` rises until the first read, it is not
       checked, since the interface gives it no value there. ``make bench-cases`` builds the bench on a
       copy of the RTL whose HRDATA register resets to 1 and fails unless every run fails on this check.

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
  port in cycle t-1 has been placed. Since the bench cannot see a kept entry being handed on, it must be
  high when the active entries and the kept entries that surely wait reach ``FENCE_DEPTH``, and low when
  the active entries and every kept entry not yet shown to have left stay below it.
- An allocation sent in a cycle that follows a cycle with ``fn_throttle`` low always finds room. Any
  other allocation is dropped when the table is full as the cycle of its placement begins.
- A kept entry surely waits while a beat of its set that was taken before the retire has not passed the
  merge head. It then also waits for every beat of any set taken before the retire, and so do the other
  kept entries of its set that surely wait. A kept entry has surely left the table once its own
  back-invalidate has appeared, once STATUS shows WAIT_COMMIT from a copy taken after the retire, and at
  the end of the closing step. A STATUS copy is taken as at most 48 cycles (12 ``hclk`` cycles) old, and
  STATUS.fence_count must lie between the bounds of the throttle over those cycles.
- The writes into a set are its beats and the conservative entries of its kept fence entries. Beats are
  merged in the order in which they were taken, and a kept entry after every beat of its set taken in an
  earlier cycle than its retire, in either order against later beats. Of two kept entries of one set,
  the one retired first goes first when its line is lower. The lower one goes first when the one retired
  first still surely waits at the later retire. Any other pair may come in either order. For such a
  pair the interface puts the lower line first only when the entry retired first was still in the table
  once the other one could be written. The ports do not show when the table hands an entry on, so the
  bench accepts both orders.
- The model follows every order of the writes into a set that these rules allow, and drops an order as
  soon as a back-invalidate, an outbound beat or STATUS.phase disagrees with it. Lookups may read the row
  of any remaining order. Orders that leave the same row and owe the same back-invalidates are merged
  when the migration closes.
- The back-invalidates of one set come in the order of its writes. Those of beats come in the order of
  the beats whatever their sets, and those of kept entries in any order against other sets. A beat's
  transfer may come once the beat has passed the merge head, and a kept entry's once it has been retired
  and every beat that it waits for has passed the merge head.
- After ``rst_n`` rises in cycle k, the ports stay forced in cycles k to k+2, and in cycle k+3 they carry
  their first registered values. The sticky bits of STATUS are cleared by the reset.
- An inbound beat taken in cycle a is held by every fence of its set that was allocated at the port in
  cycle a or before, and by the beats ahead of it. A back-invalidate for it may come no earlier than the
  cycle after the last of these fences is retired.
- The closing step ends no earlier than D cycles after the last response and the last retire, counting
  one cycle of slack. It must end within 200 cycles after that, after the last cycle in which a kept
  entry surely waited and after the last back-invalidate was taken, plus four cycles for each kept entry
  not yet shown to have left the table, since a bank writes at most one kept entry in four cycles.
- A fence entry counts for the closing step from the cycle after the one in which it is placed, as it does
  for lookups, and a kept entry while it surely waits. When ``lk_req_ready`` rises in cycle t+1 with no
  lookup in flight, no entry may be held in cycle t, and the table must have been empty, and no
  back-invalidate may have waited, in each of the last max(D + 1, 4) cycles up to t. Every
  back-invalidate must have been sent by then.
- The first transfer after ``hresetn`` rises is driven in the same cycle as the rising ``hresetn``, and
  its effect is read back by a transfer that starts after it has completed.
- STATUS.phase may read IN_STREAM or IN_DRAIN between the beat with ``mi_last`` and WAIT_COMMIT, since
  the interface does not say when IN_STREAM ends.
- Reserved STATUS bits read zero.
- The merge rate of one beat in two cycles under lookups of one bank in every other cycle is counted
  at ``mi_ready`` over every 1,000 cycles from the first cycle in which the full buffer holds a beat back
  up to the last beat, with one beat of slack. A shorter stretch counts as one window. The home node
  then retires into that bank at most once in four cycles.
- The interface gives no time for the merge, the kept writes and ``fn_throttle`` to recover once the
  lookups leave a bank a free cycle again. The bench allows 4,000 cycles for ``fn_throttle`` to fall and
  as much for the rest of the stream, and treats a longer wait as a deadlock.

Runs
----

Each run is one plusargs entry, ``+test=NAME``. Every run starts both resets together, waits for
STATUS.init_done and reads ``FENCE_DEPTH`` from PARAM, and stops when PARAM shows another depth than
the build sets (``SDH_FENCE_DEPTH``, 32 when unset, 48 in the derivative's design description). Every
run passes at both depths. The ``fence`` and ``backinv`` runs have a second
part each, ``replay`` and ``kept_order``, which starts in the same way and draws from a seed of its own
name, so that a change to the first part leaves its stimulus alone. A run prints one ``BENCH PASS`` or
``BENCH FAIL`` line for both parts. The last column names the sections of the Chitose-SDH interface
document that the run covers, and the cases of its section Where requests meet.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - What it covers
   * - ``workload``
     - Cluster 0 streams one entry into every set and is made RESIDENT. Cluster 1 then streams four
       entries into every set with a beat offered every cycle, the sink always ready and a snoop offered
       every other cycle, is committed, and streams out under the same snoops. During both streams the
       home node fences every snoop in the cycle after its response and retires the fence 20 to 40 cycles
       later, and STATUS is read all along. The run fails when ``fn_throttle`` rises after
       initialization, when a snoop waits or when either stream stays below 2.0 entries per cycle.
     - Lookup, Cluster states, Fence table (kept entries, throttle), Migration (inbound, outbound, merge
       rule), and the figures.
   * - ``latency``
     - Single lookups with nothing else in flight, with every cluster awake, migrating in, resident and
       migrating out, including a line held by two clusters and an entry with no presence bit.
     - Lookup (normal operation), Cluster states, the latency figure.
   * - ``fence``
     - Allocations one cycle either side of lookups of their line, retires from two cycles before to three
       after a lookup, a second retire at one to seven cycles after the first for a replayed lookup, an
       allocation and a retire of one line in one cycle, two allocations of one line, and inbound beats
       that reach the merge head after an allocation in their set. The ``replay`` part then fills the
       replay queue to 5, 6 and 7, offers unfenced lookups back to back against it and fenced lookups in
       every cycle until the queue is full, and retires under fresh lookups. Exactly eight fenced
       lookups must be accepted while nothing retires.
     - Fence table, Lookup (fenced lookups, ``lk_req_ready``). Cases: lookup and allocation, lookup and
       retire, retire one to three cycles after a fenced lookup, inbound beat and allocation, allocation
       and retire in one cycle, two allocations of one line.
   * - ``throttle``
     - ``FENCE_DEPTH`` - 1 allocations, then allocations every cycle until the home node sees the
       throttle, one allocation into the full table, every retire, and an allocation and a retire in every
       cycle at ``FENCE_DEPTH`` - 1 entries. Then, for each of the 34 bits of the line address, the table
       is filled up to its spare entries with one line, and the last allocation is a line that first
       differs from it in that bit, once higher and once lower, with equal and with opposite bits below
       it. Every occupied entry then compares the same pair. After every entry has been retired, lookups
       of both lines must be answered unfenced.

       Last, cluster 1 migrates in while the table holds ``FENCE_DEPTH`` - 1 entries, with a blocking
       line at the bottom, filler lines and twelve probe lines at the top. The beat of the blocking
       line's set holds the merge while 32 beats and a full beat of each probe's set are buffered, and
       each probe is retired in the cycle after its beat is taken. Every probe must be written after its
       beat and dropped into a back-invalidate of its own. The probe sixth from the top is retired first,
       so that it leaves the table while the probes above it still wait and move down past its place.
       This runs twice. The first round takes 96 beats, so the second finds the 64-beat buffer half its
       size further on, and its probes take slots in the other half. After the stream the table is
       filled again with pairs of neighbouring lines that share a set, and the upper line of each pair
       is retired first, from the top down. STATUS.fence_count must fall to the fillers after each round
       and to zero after the pairs, and the walk of cluster 1 then shows every set.
     - Fence table (ascending order, throttle, spare entries, overflow, kept entries), Migration
       (inbound), Registers (fence_count, fence_overflow, retire_miss). Cases: two allocations of one
       line, kept-retire write and inbound beats of the same set, two kept entries of one set.
   * - ``parity``
     - An entry with a parity error streamed into a set held by clusters 0 and 2, a merge into that set
       with the same tag and one entry too many, a bad copy of a good entry, lookups, a walk, and
       INVALIDATE_SET of both sets.
     - Directory entry, Lookup (parity errors), Migration (merge rule, outbound, other commands).
   * - ``backinv``
     - A last beat into a full set shared with clusters 0 and 2, with the back-invalidate sink held off
       for 1,000 cycles, lookups of that row in every cycle around its write, and COMMIT tried while the
       back-invalidate waits. Then a kept entry retired into a full set with no match while ``FENCE_DEPTH``
       entries are held and the sink is held off for 300 cycles. The entry has left the table once its
       transfer is at the port, so STATUS.fence_count must read ``FENCE_DEPTH`` - 1 and ``fn_throttle``
       must be low while the transfer waits. Last, three beats that each drop one entry and a kept entry
       that finds its set full, with the sink held off, so that four transfers wait in any order. The kept
       entry must have left the table once they have been taken. Then a kept entry that finds its set
       full is retired as the closing step starts, and the sink is held off for 200 cycles, through which
       the cluster must stay MIGRATING_IN.

       The ``kept_order`` part places two kept lines in each of four sets whose beat leaves one way
       free, so that the entry written second is dropped into a back-invalidate of its own. The lower or
       the higher line is retired first. In two sets the beat of the set merges between the retires
       while a beat of another set, held at the merge head by a fence, keeps the first entry waiting. In
       the other two sets both entries wait for the beat of their set. Both entries may be written
       together in every case, so the higher line must be the one dropped, and after COMMIT the lower
       line must read all four cores and the higher one none.

       Last, it plays counterexample 7 of the pipeline model (Chitose-SDH protocol models), with lines
       0 to 2 in ascending order, lines 0 and 1 in set a and line 2 in set b of another bank. Line 2 is
       retired in the cycle in which the beat of set b is taken, line 1 in the cycle in which the beat
       of set a is taken, and line 0 three cycles later while that beat is still buffered. The beat of
       set a leaves one way free. A kept line of a third set in the bank of set b is retired one cycle
       before line 2, so that the bank's writer is busy while line 2 enters the kept stage and line 2
       then waits there for the write of set b. The sequence runs once as it is and once with lookups of
       the bank of set b in every cycle until 31 cycles after line 0 is retired. Either line 0 or line 1
       may be dropped, and after COMMIT the other one, line 2 and the third line must read all four
       cores.
     - Migration (inbound steps 3 to 6), Fence table (kept entries), Registers (phase, fence_count).
       Cases: lookup and inbound merge of the same set, two kept entries of one set, kept-retire write
       and inbound beats of the same set.
   * - ``closing``
     - COMMIT with a drain time of 40 cycles while snoops arrive every other cycle and the home node
       fences every line that they name and retires it 3 to 12 cycles later, so that kept entries are
       still being written when the closing step starts. Then, for D of 0, 1 and 5, one fence allocated
       at every offset from the start of the closing step to two cycles past its end, held two to five
       cycles, with a lookup waiting for ``lk_req_ready``. These migrations run back to back through all
       three clusters, each START_IN written as soon as STATUS shows the previous cluster RESIDENT, and
       STATUS must read IN_STREAM until the new stream's last beat.
     - Migration (inbound steps 2 and 6), Fence table (kept entries), Lookup (``lk_req_ready``).
   * - ``migrate``
     - A beat offered before START_IN, sets in any order, entries of another cluster, a repeated tag in
       one beat, retires during the inbound migration with and without a beat for their line, a retire
       that matches no entry, the last beat behind others, an outbound walk under back-pressure with
       retires, and an empty image followed by a walk. Then 68 pairs of kept lines that first differ in
       one bit, two pairs for each of the 34 bits, one differing in that bit alone and one with opposite
       bits below it, allocated in both orders and retired higher first while a beat of each of their
       sets waits at the merge head behind the pair's own fences. A pair in one set with one free way must
       leave the lower line in the set and the higher one in a back-invalidate, and a pair in two full
       sets must give both back-invalidates. Last, cluster 2 streams 2,048 beats into empty sets, offered
       one in every cycle, with no lookup or fence and the sink always ready. At least 190 beats must be
       taken in consecutive cycles, and once the buffer has filled at least five in every seven cycles.
     - Migration (inbound, outbound, merge rule, merge rate), Fence table (kept entries). Cases: beat
       while no inbound migration is open, inbound beat already past the head, two writes to one set, two
       kept entries of one set, kept entries of different sets.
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
       directory clears and then cancelled by a second reset. ERROR is read at the ``hclk`` edge after
       the fall of ``rst_n`` that the interface gives for each bit (third for migration_aborted, fourth
       for cmd_dropped), or at the first edge that the read can reach after a longer pulse. Each
       round ends with an empty image and a walk of both clusters, which shows that nothing of the old
       directory survived.
     - Resets (``rst_n`` alone), Clocks and resets. Case: command while the directory is being
       cleared.
   * - ``reset_hclk``
     - ``hresetn`` zero to five ``hclk`` cycles after a START_IN or START_OUT is written, and twice after it
       has been taken, with the first transfer in the first cycle after ``hresetn`` rises and snoops all
       along.
     - Resets (``hresetn`` alone), Registers.
   * - ``one_bank``
     - Three inbound migrations, each streaming one entry into every set from 0 to 1023 in ascending
       order, while the home node snoops lines of one bank and fences every fourth snoop, retired 20 to
       40 cycles later and at least four cycles after the previous retire. Cluster 0 streams with a beat
       offered every cycle under snoops every other cycle to sets above 1023. The run fails when
       ``fn_throttle`` rises, or when fewer than one beat in two cycles is taken over any 1,000 cycles
       from the first cycle in which the buffer holds a beat back to the last beat. Cluster 1 streams
       under snoops every other cycle from 32 sets behind the last beat taken to 24 ahead. In the upper
       half of its stream 16 sets each get a fence that retires from two cycles before to two cycles
       after the set's beat is offered, with the buffer drained first. Cluster 2 streams under a snoop
       in every cycle until ``fn_throttle`` rises and for 100 cycles more. ``fn_throttle`` must then
       fall, and the stream must end, each within 4,000 cycles. After each COMMIT every fenced line must
       read all four cores of its cluster, and the three clusters are walked out at the end.
     - Fence table (kept entries, throttle), Migration (merge rate). Cases: lookups of one bank in every
       other cycle and in every cycle during an inbound migration, kept-retire write and inbound beats of
       the same set.

Figures
-------

The runs print these figures, which the sign-off reads. The ``workload`` figures are taken with every
snoop of cluster 1 fenced, and the run also prints the highest STATUS.fence_count that it read, the
highest number of active entries and the cycles in which ``fn_throttle`` was high.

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
     - Snoops accepted in the cycle in which they were due, over snoops due during both streams. A snoop
       that the home node holds back while it cannot allocate is not accepted in that cycle
     - 1.0
   * - ``lookup_latency_cycles``
     - ``latency``
     - Longest cycle count from acceptance to response of an unfenced lookup
     - at most 5

Mutants
-------

The sign-off command plants 30 mutants in the whole RTL and 20 in its control logic, and every run
above must kill them. Three mutants of the control draw can survive, and all three are equivalent. None
was removed from the draw, and the design was not changed for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - Reset value of the settle counter in the control, 0 changed to 2
     - Equivalent. The counter is read only in the inbound, drain and invalidate phases, and every
       command that enters them loads it with 4. From any other value it counts down to zero, so after a
       reset it reaches zero two cycles later, while the phase stays in INIT for at least the 256 cycles
       of the directory clear.
   * - Command payload loaded while the synchronized request is low, rather than when it is high
     - Equivalent. The hold register is written only at a launch and holds its value until well after
       the command is taken, and the request's synchronizer is reset with the ``clk`` end of the
       crossing, so the payload is loaded with the same value one edge earlier. The payload is used
       only with ``cmd_valid``. All twelve runs pass on a copy of the RTL with this change.
   * - Queued back-invalidates left out of the inbound engine's busy flag (``bi_count != 0`` stuck at 0)
     - Equivalent. The port register loads from the queue in every cycle in which it is free, and the
       queue only takes a transfer in a cycle in which the register holds or takes one, so the queue
       never holds a transfer while the register is empty and the flag is already high through it. The
       sign-off proves this itself when the proof ends within its time limit, which it did in one of
       three runs.

The derivative's draw at ``FENCE_DEPTH`` 48 planted three mutants in table entries above position 33,
which only the deeper table has. They survived until the ``throttle`` run placed kept entries at the
top of the table, and that run now kills all three at depth 48.

.. list-table::
   :header-rows: 1

   * - Mutant
     - How the ``throttle`` run fails
   * - Bit 5 of the slot of entry 39 stuck at 0
     - The probe in entry 39 waits for the beat 32 slots older than its own, so it is written before
       the full beat of its set. That beat then drops its last entry, and the back-invalidate differs
       from the kept line's. This happens in the round in which the probe's slot has bit 5 set.
   * - Slot clock enable of entry 41 with ``move`` inverted
     - A waiting entry that moves into entry 41 keeps the slot of the probe that has just left it, whose
       beat has already merged. The probes above never leave the table, and the wait for
       STATUS.fence_count to fall to the fillers times out.
   * - ``retire_keep & kept & behind`` stuck at 1 in ``set_behind`` of entry 36
     - The retire of the upper line of the pair in entries 36 and 37 makes its kept entry wait for the
       newest buffered beat, although no beat of its set is buffered. After the stream no beat merges
       again, so the entry never leaves the table and the wait for STATUS.fence_count to fall to zero
       times out.

The mutant that makes the merge head always check its front job again survived until the interface set
a merge rate. It halves the rate, so the stream at the end of the ``migrate`` run is taken in consecutive
cycles for only 120 beats instead of 204, and then at one beat in every two cycles instead of five in
seven. The run fails on both, and the ``workload`` run fails as well, with an inbound stream of 1.934
entries per cycle.

Kills by time-out
~~~~~~~~~~~~~~~~~

A mutant that stops the design from answering is killed by a hang. The sign-off counts a run that fails
or hangs as a kill, and the bench turns a hang into a failure. Every wait of the bench has a limit (in
cycles, or in STATUS reads for a wait on STATUS), and the watchdog stops any run at 1,000,000 ns. A run
that reaches a limit prints one ``ERROR cycle N`` line and then its usual ``BENCH FAIL`` line, for
example::

   ERROR cycle 21085: test latency timed out after 20001 cycles waiting for the outbound walk: 3 outbound beats of cluster 0 not taken: set 0, set 100, set 2047

The line names the run (and its part), the cycles waited and what the bench waited for. It then lists
what the bench still holds open, leaving out what is empty:

- the last STATUS read, with its phase, cluster states, fence_count and cmd_pending, and the mask and
  value wanted when the wait is on STATUS
- the last command written, with its cluster and argument
- the open lookups by transaction ID and line, fenced or not
- the queued allocations and retires with their lines and cycles
- the fence table entries by line, as active, waiting kept or other kept entries, with their place in
  the table (a range when a kept entry below may have been handed on)
- the inbound beats not yet taken and the beats before the merge head, with the fences that hold them
- the back-invalidates still owed by set, and the outbound beats still owed

Each list stops at eight items and gives the count of the rest. The watchdog prints the same line
before its ``BENCH FAIL watchdog`` line.

The table lists the mutants that the bench of 4a5475d kills by a time-out alone, from
``signoff run signoff/chitose_sdh_d48.toml --only design,bench,mutants -j 4`` and
``signoff run signoff/chitose_sdh.toml --only design,bench,mutants -j 4``. Both keep 30 of 30 in the
whole-RTL draw, with 17 of 20 in the control draw at ``FENCE_DEPTH`` 48 and 18 of 20 at 32. A dash
means that the mutant is not in that draw.

.. list-table::
   :header-rows: 1

   * - Mutant at 48
     - Mutant at 32
     - Change
     - Run
     - Wait that times out
   * - 5
     - 5
     - ``cmd_cluster[1]`` of the registers stuck at 1
     - ``latency``
     - cluster 0 MIGRATING_IN
   * - 8
     - 8
     - Reset of the command acknowledge synchronizer stuck at 1
     - ``latency``
     - command crossing to empty
   * - 17
     - 16
     - ``mo_ready_seen & last_shown`` of the outbound engine stuck at 0
     - ``latency``
     - cluster 0 AWAKE
   * - 18
     - 17
     - Condition that frees a row of the inbound engine stuck at 0
     - ``latency``
     - phase WAIT_COMMIT
   * - 19
     - \-
     - Slot clock enable of fence entry 41 with ``move`` inverted
     - ``throttle``
     - kept probes to leave the fence table
   * - 20
     - 19
     - ``row_free[2]`` of the inbound engine stuck at 1
     - ``latency``
     - phase WAIT_COMMIT
   * - 23
     - 21
     - Bit 1 of the inbound engine's second write slot stuck at 0
     - ``one_bank``
     - phase WAIT_COMMIT
   * - 24
     - \-
     - ``set_behind`` of fence entry 36 stuck at 1
     - ``throttle``
     - kept pairs to leave the fence table
   * - 91
     - 91
     - ``done`` of the outbound engine stuck at 1
     - ``latency``
     - cluster 0 MIGRATING_OUT
   * - 94
     - 94
     - ``clear_active`` of bank 6 stuck at 1
     - ``latency``
     - init_done
   * - 95
     - 95
     - ``take_toggle`` of the crossing inverted
     - ``reset_hclk``
     - command crossing to empty
   * - 98
     - 98
     - ``~rst`` in ``clear_grant`` of bank 1 inverted
     - ``latency``
     - init_done
   * - 102
     - 102
     - Return of the walked cluster to AWAKE stuck at 0
     - ``latency``
     - cluster 0 AWAKE
   * - 103
     - 103
     - ``clear_grant`` of bank 6 inverted
     - ``latency``
     - init_done
   * - 104
     - 104
     - End of OUT_WALK (``walk_done & out_idle``) stuck at 1
     - ``latency``
     - outbound walk
   * - 108
     - 108
     - ``take_beat`` of the inbound engine stuck at 0
     - ``latency``
     - phase WAIT_COMMIT
   * - \-
     - 110
     - ``cmd_valid`` of the registers stuck at 0
     - ``latency``
     - cluster 0 MIGRATING_IN

Some other mutants first give a mismatch and then stop in a wait as well. These are 7, 12, 13, 21, 25,
27, 97 and 109 at 48, and 7, 12, 13, 18, 22, 23, 30 and 97 at 32. For entry 41 the message shows five
probes that never left, with five back-invalidates owed and STATUS.fence_count at 39 against the 34
fillers. For entry 36 it shows STATUS.fence_count at 3 against zero. The bench cannot tell which of
its kept entries these three are, since every pair was written without a back-invalidate.

When more than one run fails on a mutant, the run that the sign-off records can change from one
sign-off run to the next. Mutants 10, 16 and 109 at 48 were recorded against different runs in two
runs of the same bench.

Open items
----------

A run that fails on a design fault stays in place and is listed in the pending list with its reason,
until the fault is mended. None is listed now.

Known limits of the bench:

- A kept-entry writer holds the row that it writes, and the merge waits for it, only for a few cycles.
  The ``one_bank`` run reaches that wait only with a beat taken in the cycle of its set's retire, which
  its timed sets give three times. Fences on snoops alone never reached it.
- The order of two kept entries of one set is accepted both ways when the higher one was retired first
  and did not surely wait at the later retire, since it depends on a hand-on that the ports do not show.
  The ``kept_order`` part reaches both orders only through the present pipeline timing, which its last
  sequence was tuned to, while its checks use the interface alone. The design drops line 0 without the
  lookups, in the order of the retires as in the counterexample, and line 1 with them, lower line
  first. A design with other pipeline depths can pass the sequence without reaching the wait in the
  kept stage, and the bench would not notice.
- The bench cannot see a kept entry being handed on. Until an entry is shown to have left the table, a
  high ``fn_throttle`` and a high STATUS.fence_count are accepted, so a design that holds written
  entries too long is caught only by the ``workload`` run's throttle check, by WAIT_COMMIT and by the
  end of the closing step.
- Orders of the writes into a set that leave the same back-invalidates but put entries in other ways
  stay open until the outbound walk shows the set. The model follows at most 720 orders for one set and
  fails the run as a case that it does not model beyond that.
- The branches of ``sdh_migrate_in`` that guard against a pointer past the last entry (lines 440 and
  441) and the default branch of the kept writer's state machine in ``sdh_bank`` (lines 203 and 204)
  are never taken, so line coverage stays at 99.8% and branch coverage at 99.3%.
- The ``reset_clk`` run read ERROR as soon as ``rst_n`` rose, before a short pulse could reach the
  ``hclk`` side, and its default seed passed at 1.0 GHz (design review, rows H2 and H6). It now reads
  each bit at the interface's latency, counted in ``hclk`` edges from the fall of ``rst_n``. Its rounds
  draw the pulse length, so whether a pulse holds an ``hclk`` edge depends on the seed: ``make
  reset-clk-sweep`` shows, over 40 seeds at six periods, which cases the draws reached, and ``make
  reset-latency`` reads each latency at the edge before it and at it in a directed bench.
- No run puts ``rst_n`` within about 28 ns of a START_IN write, where the design reports
  ERROR.cmd_dropped in place of migration_aborted (design review, row H3). The ``reset_clk`` run waits
  at least 40 cycles.

Revision chitose_sdh-feco
-------------------------

The revision's bench is the bench above with the patch in ``eco/``, and ``make feco-bench`` runs its
twelve runs. Any read of KEPT in it fails the run if it shows more lines waiting than their peak. These directed benches in ``tests/`` run on the revision's RTL (``make
feco-directed``), and ``make feco-directed-cases`` shows each failing on its bad input.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Bad input
   * - ``reset-report``
     - Each ERROR bit after a ``clk`` reset from its own cause, 2,058 cases at 1.0 ns and 833 ps
     - The released RTL
   * - ``fence-throttle``
     - ``fn_throttle`` stays low with 16 transactions in flight and 16 waiting lines
     - The released RTL
   * - ``drain-progress``, ``full_rate``
     - A lookup offered in every cycle from START_IN on, each a fenced transaction (``fn_alloc`` one
       or two cycles after the response, never after a cycle of ``fn_throttle``, ``fn_retire`` 20 to
       40 cycles later), 21 beats, ``bi_ready`` high. WAIT_COMMIT must be read within 20,000 cycles
       while the lookups go on, and the closing step must end within a bound that the bench derives
     - The released RTL
   * - ``drain-progress``, ``rated_rate``
     - A lookup every other cycle into 24 sets that another cluster fills, so every kept entry is
       dropped into a back-invalidate, ``bi_ready`` high in 30% of the cycles, one beat 400 cycles
       after START_IN. The same limits
     - The released RTL
   * - ``drain-progress``, ``kept_peak``
     - Retires into two banks in growing bursts at a random phase of the STATUS copy, KEPT read back
       to back. Every read has a peak at least its count, a count of at most 64, and a peak that
       never falls
     - A copy of the revision whose peak is the peak register alone (``lagging_peak``)
   * - ``drain-progress``, ``kept_open``
     - Clusters 0 and 1 are made resident, then each in turn is woken and collapsed again, 40 times.
       Before each START_IN, lookups take one bank in every cycle and three INVALIDATE_SET commands
       go to that bank, so START_IN waits in the crossing until the lookups stop 60 to 200 cycles
       later. STATUS is read until cmd_pending falls and KEPT in the next transfer. Every KEPT read
       after a STATUS read that shows the new migration open must read 0 until its first retire. Each
       migration retires one line, and every fourth also fills a queue with 36 lines of one bank, so
       KEPT must read 0x0000_0100 or 0x0000_A000 after RESIDENT
     - The revision before the opening clear was moved to the opening edge

``drain-progress`` builds the bench at ``FENCE_DEPTH`` 32 and 48 and runs ``full_rate`` and
``rated_rate`` at both depths with seeds 1 to 3, ``kept_peak`` at 32 with seeds 1 to 8, and
``kept_open`` at both depths with ``clk`` at 1.0 ns and 833 ps (``+period_ns``) and seeds 1 to 8. A new
record of the count lasts only a few cycles against a STATUS copy renewed every 24 to 28 cycles, so
a seed catches a lagging peak only when a copy falls in it: four of the eight seeds did on the
revision before its mend. A stale KEPT shows in few of the openings of a ``kept_open`` run, and in
none for some seeds, so that run takes eight seeds at each depth and period. The ``full_rate`` and
``rated_rate`` loads are above the specified snoop rate, so ``fn_throttle`` may rise in them, and
the runs report how long it was high.
