Chitose-SDH design review
=========================

The architecture plan of Chitose-SDH was read against the requirements by reviewers who had no part in
it. They worked concrete cases through the pipeline, the fence table and the migration protocol, and
every finding below was then fixed in the plan and in *Chitose-SDH interface*. Findings R1 to R13 come
from the first review and S1 to S6 from the second. M1 to M4 are the gaps that the message model
found in the interface as first written (see *Chitose-SDH protocol models*), which the same review
rules apply to. The last column names the run of the test plan, the protocol model or the layout run
that covers each case. Every testbench run named here passes, and both protocol models pass.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A retire of L and a snoop to L at the ports in the same cycle. The retire was processed while
       the lookup's fence check still saw L, and the fenced lookup reached the replay queue after the
       retire, so it was never woken.
     - high
     - The fence check ignores the entry that a retire removes in the same cycle, and a retire in the
       cycle of queue entry still wakes the lookup.
     - ``+test=fence`` (replay part), pipeline model
   * - R2
     - The replay queue at 5 or 6 of 8 with fenced snoops every cycle. The ready rule counted only
       cycles 1 and 2 and ready is registered, so two lookups found no entry and were never answered.
     - high
     - The registered ready counts the occupancy, the lookups in cycles 0 to 2 and the one accepted
       while ready is still high.
     - ``+test=fence`` (replay part), pipeline model with the queue cut to 2
   * - R3
     - The last inbound beat lands in a full set and its dropped entry waits on ``bi_ready``. The
       cluster became resident at the last write, and a snoop to that line was filtered while the
       cluster still held it.
     - high
     - Residency waits for every back-invalidate to be accepted, for an empty row list and fence
       table, and later also for COMMIT (S1, S4). Cluster states are sampled in the lookup's cycle 1.
     - ``+test=backinv``, ``+test=closing``, message model
   * - R4
     - A lookup woken by a retire won the bank before the retire's conservative write and reported
       the resident cluster absent.
     - high
     - Residency waits for an empty fence table, and the retire's write goes through the row list.
       Kept entries (S2) close the remaining window.
     - ``+test=fence``, pipeline model
   * - R5
     - The queue hands on strictly in order, so a ready line waits behind a head that waits for its
       beat, which the released table never did. One drain is about 96 cycles with the snoops' share,
       and a fence stall at the merge head adds 10 to 20 lines, so 48 entries can fill, and a
       full queue brings back the released throttle.
     - medium
     - First answered with ``KEPT_DEPTH`` 64 in one queue. The directed ``fence-throttle-seed`` run
       (``workload``, seed 7, 833 ps) on that RTL still failed: the queue filled in cycle 6,648 and
       ``fn_throttle`` rose in cycle 6,792 with 16 transactions in flight and 16 kept lines. The
       review's split was then taken: a waiting queue of 32 for lines that wait for a beat of their
       set, and a ready queue of 32, served first, with a line of a set that has a line waiting sent
       to the waiting queue to keep the order. The same run then passes. The KEPT register gives the
       peak and a sticky bit for a full queue. The rule that a retire stays in the table while it holds
       kept lines is kept, because the table hands its kept lines on only while it sees the migration
       open, and gating that input by the cycle's retire would put the retire compare in front of the
       table's removal logic.
     - ``make fence-throttle-seed FILES=build/feco/src/files.f``; ``make feco-seed-regression``
       (peak of waiting lines)
   * - R6
     - After a start command was acknowledged, a reset of the ``clk`` domain alone cleared the
       acknowledge, and the crossing started the same command again in mid-stream.
     - high
     - Each domain's reset is synchronized into the other and holds both ends of every pair. A
       migration cut off by a reset sets a sticky error bit.
     - ``+test=reset_clk``, ``+test=reset_hclk``, message model
   * - R7
     - Ready stayed high for two or three cycles after ``rst_n`` fell, so transfers entered logic in
       reset. A write in the first ``hclk`` cycle after ``hresetn`` rose was lost.
     - high
     - The reset synchronizer asserts at once and forces the handshakes. The AHB slave uses
       ``hresetn`` directly as its synchronous reset.
     - ``+test=reset_clk``, ``+test=reset_hclk``
   * - R8
     - With another cluster holding three ways in every set, one line per back-invalidate limited the
       inbound stream to 1.33 entries per cycle.
     - medium
     - A back-invalidate carries one set, like the streams. The workload drops an entry on every beat.
     - ``+test=workload``
   * - R9
     - A way with a parity error read as state 0, was taken as free and rewritten, and another
       cluster's entry was lost.
     - medium
     - A way with a parity error is occupied and never rewritten until software invalidates the set.
     - ``+test=parity``
   * - R10
     - A registered ``mo_ready`` allowed a beat only every second cycle, exactly 2.0005 entries per
       cycle, so any lost slot missed the goal.
     - medium
     - ``mo_ready`` and ``bi_ready`` drive the enable of their output registers directly, with 420 ps
       after the input delay.
     - ``+test=workload`` (2.408 entries per cycle out). Port timing at SS passes in sign-off (run record *Scan port gates and the register file grid*)
   * - R11
     - M6 and M8 both run east to west and M7 carried only signals, so most M8 straps met no M6
       strap. The concern that each bank is fed through one thin M4 strip does not hold, because the
       bank has 110 M4 supply stripes.
     - medium
     - M7 straps join M6 to M8.
     - Static drop at the bumps, 2.98% worst (run record *Scan port gates and the register file grid*)
   * - R12
     - A beat is 140 bits, but the two buffer macros hold 128 bits per slot.
     - medium
     - Index and last flag go into a 64 x 12 register array beside the macros.
     - ``+test=migrate``
   * - R13
     - The registered throttle rises two cycles after the allocation that causes it, so only
       ``FENCE_DEPTH`` - 2 entries were usable.
     - medium
     - The table has ``FENCE_DEPTH`` + 2 entries and the throttle rises at ``FENCE_DEPTH``.
     - ``+test=throttle``, pipeline model. Fence loop timing at depth 48 passes at SS after routing
   * - S1
     - Under steady snoops the fence table never empties, because every lookup reports the migrating
       cluster present and every snoop allocates a fence. The cluster never became resident.
     - high
     - WAIT_COMMIT, then COMMIT with a drain time D. The closing step holds ``lk_req_ready`` low until
       the pipeline and queue are empty and the table has been empty for more than D cycles.
     - ``+test=closing``, message model
   * - S2
     - The last retire's conservative write joined the row list only after its read, so table and
       list were both empty for some cycles. Retires have no ready, so a queue of pending writes could
       overflow.
     - high
     - A retired entry stays in the table as kept until its write is done. Kept entries count for
       ``fn_throttle`` and for the empty condition.
     - ``+test=closing``, ``+test=throttle``, pipeline model
   * - S3
     - While a cluster woke, snoops relied on its filter before it had been refilled.
     - high
     - The waking cluster must treat a filter miss as a possible hit until it has accepted the beat
       with ``mo_last``. That beat is always sent, for set 2,047, even when empty.
     - ``+test=migrate`` for the last beat. The cluster's rule is an integration obligation.
   * - S4
     - An accepted back-invalidate does not show that dirty data has left the cluster before
       residency.
     - high
     - Residency also waits for COMMIT, which software writes once the cluster reports every
       back-invalidate complete and the home node has taken the dirty data.
     - ``+test=closing``, ``+test=regs``, message model
   * - S5
     - A buffered older beat with fewer cores present overwrote the conservative entry that a retire
       had written.
     - high
     - On a tag and cluster match the merge ORs the presence, keeps the higher state and sets fresh
       parity. An incoming entry with a parity error never matches and takes a free way as received.
     - ``+test=fence``, ``+test=parity``
   * - S6
     - The directory SRAMs were never cleared after power-up, so their random contents showed parity
       errors in 15 of 16 sets and defeated the filter.
     - high
     - After each ``clk`` reset every slice writes zeros to its 256 rows. Commands, and so
       ``mi_ready``, wait until that is done.
     - ``+test=reset_clk``

   * - M1
     - A cluster's own read, answered while it was AWAKE, could still be in flight after START_IN and
       residency, so the data reached a powered-down cluster.
     - high
     - The interface obliges the system to have no request of the cluster's own in flight at START_IN.
     - message model (obligation modelled); integration notes
   * - M2
     - A ``clk`` reset emptied the fence table while transactions to the migrating cluster were in
       flight, and a new START_IN could make the cluster resident before they completed.
     - high
     - After a reset that cuts a migration, every such transaction must complete before START_IN.
     - message model (variant fails without the rule); ``+test=reset_clk``
   * - M3
     - A kept-retire write dropped into a back-invalidate could be sent after software's check before
       COMMIT, so the cluster could power down with it not carried out.
     - medium
     - The cluster powers down only once it is RESIDENT, after completing every back-invalidate it
       accepted, including those after COMMIT.
     - message model (variant fails without the rule)
   * - M4
     - A ``clk`` reset during MIGRATING_OUT left the waking cluster's filter incomplete, and a later
       collapse streamed an image without a line it held modified.
     - medium
     - A cluster whose outbound migration was cut treats every filter miss as a possible hit until it
       has been collapsed and woken again.
     - message model (variant fails without the rule)

Closure review
--------------

Both signed-off layouts were read again with the fenced workload in mind: the home node fences every
snoop whose response names a core of the migrating cluster, and retires it 20 to 40 cycles later.
Findings C1 to C6 come from that read and its runs, C7 to C10 from the review of the kept-entry
writers that fixed C1, and C11 to C13 from the hand-off and the ECO. The RTL changes they call for are listed with their
commits in the specification, section RTL freeze. Row S2 above no longer holds as written: a kept
entry now counts for ``fn_throttle`` only until it is handed on to its bank, and the closing step
waits for the bank's write and for its back-invalidate (C1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Cluster 1 migrates in while the home node fences a snoop every other cycle. Every retire
       became a kept entry, written one at a time through the merge head behind every buffered beat,
       so kept entries arrived at 0.5 per cycle and left at about 0.01. ``fn_throttle`` was high in
       2,878 cycles of the streams.
     - serious
     - Each bank slice writes its own kept entries, handed on one per cycle from the table through a
       stage that checks the slice and the engine's rows (e297e43, 04670b8).
     - ``+test=workload`` (fenced); ``fn_throttle`` never rises there
   * - C2
     - The kept-entry writers added about 1,200 um2 at ``FENCE_DEPTH`` 48, and the floorplan stage,
       which still derived the outline, grew the die past the frozen 34,758 um2.
     - medium
     - ``FENCE_DEPTH`` back to the planned 32, and the floorplan places the frozen core
       (f62b896). The starting utilization is 54.4% against 53.0% at freeze.
     - goals (``die_area_um2``), ``make check-floorplan``
   * - C3
     - A snoop of a still-fenced line went to the replay queue, and its re-entry took the port cycle
       in which the next snoop came, so a snoop waited (cycle 4044 of the activity run).
     - medium
     - A woken lookup takes the port cycle after an accept, which a home node that snoops every
       other cycle leaves empty (49acc5e).
     - ``+test=workload`` (snoop accept ratio), ``+test=fence`` (with its replay part)
   * - C4
     - The mutant in which the merge head checks its front job again halves the merge rate, but the
       workload still met 2.0 entries per cycle, so no run failed.
     - low
     - The interface gives the merge rate (five beats in seven cycles with no lookup), and the bench
       asserts it. The design is unchanged.
     - ``+test=migrate`` (merge-rate phase); sign-off mutants, where the mutant is now caught
   * - C5
     - The reference for the equivalence proof reported x findings (queue reads through pointers wider
       than the queue, if-chains without a final branch), so the proof ran with the RTL's x free.
     - medium
     - Every queue read and held register has a defined value (efa66da), and the proof fails on any
       x finding (54090f2).
     - the equivalence proof in CI, with the RTL's x never free
   * - C6
     - ``scan_en`` drove 19 pins from the port after stitching, and 5.46 fF in the signed-off layout,
       a load that depended on which repair first saw the net's wire.
     - low
     - One held buffer at the port, and both repairs estimate with ``scan_en`` free (6e8c6eb).
     - final report (the port drives one pin), run record *Port buffer on scan_en*
   * - C7
     - Two kept entries of one set: the lower waited for the newest beat buffered at its retire, the
       higher, retired after its set's beat had merged, was handed on first.
     - medium
     - An entry of the same set that still waits takes the new entry's slot, so both are handed on
       together, lowest line first (49acc5e). The interface states the wait as it is built.
     - ``+test=backinv`` (kept-order part, both retire orders); pipeline model, variant
       ``no_set_behind``
   * - C8
     - A writer without a held row needed two free cycles of its bank in a row. Lookups of one bank in
       every other cycle held it off, and the read hold on its row stopped every engine read.
     - serious
     - The writer holds its merged row again (04670b8).
     - ``+test=one_bank`` (lookups of one bank in every other cycle, then in every cycle); pipeline
       model, variant ``no_claim``
   * - C9
     - Dropped kept entries drained through a one-entry register that refilled only when empty, with
       the lowest bank always first. A stream of retires into full sets raised ``fn_throttle`` with
       10 transactions in flight.
     - low
     - A queue of two places, and the banks taken in turn (04670b8). The interface limits the rate
       claim to kept entries that fit.
     - ``+test=backinv``
   * - C10
     - The interface gave the merge rate as five beats in six cycles. It is five in seven.
     - low
     - Interface corrected (04670b8).
     - ``+test=migrate`` (merge-rate phase)
   * - C11
     - No check held the ten macros in the ECO, which the requirements fix.
     - medium
     - ``make check-macros`` compares every macro's master, origin and orientation with the signed-off
       layout, on both layouts, and a bank moved by one site fails it (d23126f).
     - ``make eco-checks``
   * - C12
     - The timing views timed ``rst_n`` and ``hresetn`` as setup and hold to ``clk``, which the block
       bounds with ``set_max_delay`` only.
     - medium
     - The views' constraints cut ``rst_n`` and disable the ``clk`` synchronizer's check of
       ``hresetn`` (d23126f). The integration notes list the arcs that remain.
     - ``make check-views``, ``make check-views-cases``
   * - C13
     - The locked limits gained the die area, which the project's own configuration also held.
     - low
     - The lock is copied again and the project's goal dropped (1cc5e8a).
     - ``signoff run --only lock``

Release 1.1 review
------------------

Release 1.0 was read again as a hand-off, with the kept-entry writers under test and in the pipeline
model and with ``scan_en`` timed. No run and no model found a fault of the released RTL, so the RTL
and both released layouts are unchanged. The findings below were fixed in the documents, the
constraints and the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``scan_en`` was held by case analysis in both modes, so no path from it to the SE pins, the
       clock gates' test enables or the port gates was timed for setup or hold.
     - medium
     - The shift mode leaves ``scan_en`` free on its south-edge budget (98d8050). Both released
       layouts meet it (hold +22.6 and +25.6 ps at FF), so no ECO was needed. The integration notes
       state what the chip must give the port.
     - sign-off, slack (shift); the final report in shift mode
   * - D2
     - The interface still said that lookups of one bank in every other cycle hold off that bank's
       kept entries, which the held row of C8 had ended, and gave no merge rate for that case and no
       outcome for lookups in every cycle.
     - medium
     - Interface corrected: one beat in two cycles or faster for a stream in ascending set order, and
       what lookups in every cycle stop and when ``fn_throttle`` falls (27df730, c47aefc).
     - ``+test=one_bank``
   * - D3
     - The interface said that the banks write kept entries faster than one retire every other cycle,
       with no limit for one bank. Retires into one bank at one in two cycles fill the table, since a
       bank writes at most one kept entry in four cycles.
     - low
     - Interface states the per-bank rate, and that an entry waiting in the stage holds back the
       others (27df730).
     - ``+test=one_bank`` (fences every fourth snoop into one bank; the table fills with lookups in
       every cycle)
   * - D4
     - Two kept entries of one set: the interface's Fence table let an entry that may be written go
       ahead of a lower line that still waits, while Where requests meet asked for the lower line
       first whenever both were in the table. The design builds the first.
     - low
     - Both places now give the first rule (c47aefc), and the specification lists the model's other
       readings.
     - pipeline model (counterexample 7, variant ``literal_order``); ``+test=backinv`` (the
       counterexample's sequence, with and without lookups)
   * - D5
     - The interface did not say which bank holds a set, so a bench written from it could not aim
       lookups at one bank.
     - low
     - Interface states bank s[2:0] (c47aefc).
     - ``+test=one_bank``
   * - D6
     - The specification still described the writer as reading again when the cycle after its read
       was taken, as before C8.
     - low
     - Description brought up to the held row and the claim (c47aefc).
     - pipeline model, variant ``no_claim``
   * - D7
     - The landing checks and the build named the equivalence target after its tool.
     - low
     - The target is ``make equivalence``, with the tool's name kept in tools/ (407b710, cd4123e).
     - landing checks
   * - D8
     - The runs for C7 and C8 took the testbench to fourteen runs, and the sign-off takes twelve.
     - low
     - The kept-order runs are a part of ``+test=backinv`` and the replay run a part of
       ``+test=fence``, each started from a reset with its former seed.
     - sign-off, design (bench runs)

Derivative review
-----------------

The derivative ``chitose_sdh-d48`` builds the released RTL at ``FENCE_DEPTH`` 48 on the updated kit,
in an outline derived for it. Its first pass was read stage by stage against the released block.
The released RTL and both released layouts are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The table depth was a parameter of the top with a fixed default, and the sign-off runs the top
       and the bench with no parameter override, so no design description could set depth 48.
     - medium
     - The top takes its default from the define ``SDH_FENCE_DEPTH`` (32 when unset), which the
       derivative's design description sets for RTL and bench (64831ed). The released netlist and
       layouts rebuild byte-identical.
     - every bench run (stops when PARAM shows another depth than the build sets); the derivative's
       sign-off, design and bench
   * - E2
     - An outline derived from the synthesis report's area starts at 53.7%, because that report
       counts the macros at their Liberty area (11,466.2 um2) and the floorplan stage at their LEF
       area (11,704.0 um2).
     - low
     - The outline is derived from the floorplan stage's cell and macro areas, which the floorplan
       check also uses (1985b42, specification section Derivative outline).
     - ``make d48-check-floorplan`` (53.0%)
   * - E3
     - In the wider core the released M7 strap offset left the nearest VDD strap 2 um west of the
       register files, so only one of their M6 straps reached M7 and the placed static drop at them
       was 3.73% on VDD, over the 3% limit.
     - high
     - The derivative's M7 straps start 0.3 um from the core's west edge, so a strap of each rail
       crosses each register file with 13 vias, and the placed drop is 1.14%. The grid stage fails
       below eight vias a rail (1985b42; seen failing at the released offset with 0 vias).
     - grid stage; placed drop; sign-off, ir
   * - E4
     - The chains' hold repair of the released flow holds ``scan_en`` high ahead of the shift
       constraints, so it repairs no path from ``scan_en``, which sign-off times in shift.
     - low
     - The derivative's hold repair reads the shift constraints as they are (1985b42). The released
       flow keeps its order, so that its layouts rebuild byte-identical.
     - the derivative's shift-mode final report (hold from ``scan_en`` +16.2 ps at FF); sign-off,
       slack
   * - E5
     - No run placed kept entries above about position 20 of the table, so at depth 48 three mutants
       in entries 36, 39 and 41 (a slot bit, a slot clock enable and the marking of kept entries
       behind a beat) survived the derivative's draw (27 of 30).
     - medium
     - The ``throttle`` run ends with twelve kept probes at the top of a nearly full table during an
       inbound stream, in two rounds half a buffer apart, and with pairs of one set retired upper line
       first (a71f96e). The draw is unchanged.
     - ``+test=throttle``; sign-off, mutants (30 of 30 at both depths)

Release 1.2 review
------------------

Release 1.2 adds the derivative to the released databases. Its limits, release target and hand-off
were read against what a chip team receives with the two released databases, and the hand-off views
of all three were compared with the router's timing of each database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The derivative's limits held no die area goal, so its sign-off bounded no outline.
     - low
     - The locked limits hold ``die_area_um2`` at most 37,312 um2 (a4f1991).
     - sign-off, lock (seen failing on the limits without the goal) and goals
   * - F2
     - ``make d48-signoff`` ran the release target, the ECO on the signed-off layout included, in the
       derivative's build, and no target signed off the derivative at the release bars.
     - medium
     - The derivative has a release part of its own with no ECO, which ``make d48-signoff`` runs
       alone and ``make signoff`` runs with the two released parts, followed by the three sign-offs
       (ab3ffb2).
     - ``make signoff`` (run record *Release 1.2*)
   * - F3
     - The hand-off Liberty views modelled functional mode only, with ``scan_en`` held low, so they
       carried no arc on ``scan_en``, ``scan_in`` or ``scan_out`` and the chip could not time shift
       from them. The views check read no arc of a bus member, so it would not have seen one either.
     - medium
     - Each database gets shift-mode views, one corner a session, from the shift constraints. The
       views check compares their scan arcs with the integration notes and fails on a scan arc in a
       functional view (99e03cb, 76bafba).
     - ``make check-views`` (36 arcs on 17 pins in every shift view), ``make check-views-cases`` (a
       shift view without the setup arc of ``scan_en``, and a shift view given as functional, fail)
   * - F4
     - The model writer leaves the block's cell derates (1.05 late, 0.95 early) out of the
       clock-to-output and combinational arcs of every view, while its setup and hold arcs count
       them. At the chip level an output then reads up to 37 ps early for setup (``fn_throttle``,
       SS, functional view) and up to 25 ps on ``scan_out`` in shift.
     - medium
     - The views are left as written. The integration notes require a cell delay derate of 1.05 and
       0.95 on the block's Liberty cell, with which the arcs agree with the router's timing to 1 ps.
     - ``make check-views`` on each database: every arc of the functional and shift views at SS, TT
       and FF against the router's timing of its mode, within 1 ps with the derate (worst 0.85 ps);
       ``make check-views-cases`` (``fn_throttle`` 20 ps late in a functional view, ``scan_en`` to
       ``scan_out[2]`` 20 ps late in a shift view, functional figures given as shift ones, all fail)
   * - F5
     - A mutant that hangs the design is caught by a wait's time-out, but the message named only
       the wait ("timed out waiting for phase 3"), so a hang could not be diagnosed from the log. In
       the derivative's draw, the kills in fence entries 36 and 41 were such hangs, and 17 distinct
       mutants of the two draws are killed by a time-out alone.
     - low
     - Every time-out and the watchdog print the run and part, the cycles waited and what is still
       open in the bench's model, and the test plan lists the kills by time-out (4a5475d).
     - the mutant logs of the derivative's entries 41 and 36 (mutants 19 and 24); sign-off, mutants
       (30 of 30 at both depths)

Speed grade review
------------------

The plan of the speed grade ``chitose_sdh-1g2`` (specification, section Speed grade chitose_sdh-1g2)
was read against its locked limits and the released block. Rows G1 to G4 are the findings of that
review. Row H1 comes from a review of the plan's constraints before the first layout, rows H2 and
H3 from the first sign-off run and the tracing that followed it, row H4 from the settling
window that the plan asked for, and rows H5 to H8 from the bench's fix for H2 and the seed
regression that followed it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The released limit of 3% counts from the 0.70 V nominal supply, 21 mV, which is 3.3% of the
       0.63 V that the setup corner's timing assumes.
     - medium
     - The limit is 2.7% of 0.70 V, 18.9 mV on each rail, which is 3% of 0.63 V. The placement
       stage's own drop check was already set at 3% of 0.63 V.
     - sign-off, ir (13.5 mV on VSS and 9.2 mV on VDD)
   * - G2
     - The released outline cannot hold the speed grade at 53% starting utilization. Its netlist at
       833 ps has 6,422.6 um2 of cells, and the released core would start at 54.7%, outside the
       floorplan check's band of 1.5 points.
     - medium
     - The outline is derived from the speed grade's own netlist by the method of the frozen
       outline: core 226.206 by 151.200 um, die 35,851 um2 (67bb668).
     - floorplan stage (53.0%), ``make 1g2-check-floorplan``
   * - G3
     - 55% of 833 ps is 458.15 ps. Rounded down to 458 ps, the east inputs' external delay would give
       the block more than its share of the period.
     - low
     - The constraints round every external delay up and every bound down (459 ps in, 417 ps out
       on the streams, 416 ps on ``rst_n``), from the period (3dd21d7).
     - sign-off, sdc (against the locked 0.459 ns and 0.417 ns)
   * - G4
     - A faster clock brings LVT and SLVT cells, setup repair before the tree and more hold buffers,
       so hold must be shown at SS as well as FF, in both modes, and not only at FF in the functional
       mode.
     - medium
     - The flow repairs hold with both corners loaded, the chains' repair with ``scan_en`` free as
       in the derivative, and the final reports give both corners in both modes.
     - sign-off, slack (hold at SS and FF in func and shift), ``make 1g2-final`` reports
   * - H1
     - The released constraints gave the ``clk`` port budgets, the crossings' bound and the
       ``rst_n`` bound as numbers for 1,000 ps. A speed grade that reused them would keep 1,000 ps
       bounds on 833 ps crossings, kinder than the released share.
     - medium
     - Every ``clk`` budget and bound is a share of the mode's functional period. The speed grade's
       SDC sets 833 ps and sources the block's, and the released databases rebuild byte-identical
       (3dd21d7).
     - sign-off, sdc and constrained; byte-identical rebuild of the released DEFs
   * - H2
     - The bench's ``+test=reset_clk`` read ERROR as soon as ``rst_n`` rose and expected
       ``migration_aborted``. The clk reset reaches ``hclk`` through a two-flop synchronizer, so the
       bit is set at the third ``hclk`` edge after ``rst_n`` falls, and a ``rst_n`` pulse with no
       ``hclk`` edge in it was read one cycle early. The run failed at 833 ps, and also at 1.0 GHz with
       seeds 13, 16, 24, 26, 40 and 51. The interface gave no latency for ERROR.
     - medium
     - No RTL change. The interface gives each bit's latency (section Resets), and the bench counts
       ``hclk`` rising edges from the fall of ``rst_n`` and samples each ERROR read after a clk reset at
       that edge, or at the first that it can reach after a longer pulse; it fails if the bit is not
       shown by then (091241d). The other reads that follow a clk reset in the bench were read: the
       STATUS read 24 ``clk`` cycles into the 80-cycle pulse and the STATUS read after the ERROR clear
       come, by the bench's own waits, at the sixth and the seventh ``hclk`` edge or later at every
       period from 0.82 ns, past the third and fourth edges at which STATUS shows the reset; ``reset_hclk`` reads after ``hresetn``,
       whose first transfer the interface serves at once.
     - ``make reset-clk-sweep`` (seeds 1 to 40 at 0.82 to 1.1 ns: 63 of 240 runs failed before the fix,
       none after, 35 reads after a 2-cycle pulse with no ``hclk`` edge in it); ``make reset-latency``
       and its bad case; sign-off, bench (``reset_clk`` at 1.0 GHz and 833 ps)
   * - H3
     - A ``rst_n`` that falls within about 28 ns of a START_IN write can find the command executed and
       the migration open at the ports (``mi_ready`` high) while the ``hclk`` copy of STATUS still
       shows IDLE and the command is unreported. The crossing then reports ERROR.cmd_dropped, not
       migration_aborted, against the interface. The bench's smallest wait before the reset is 40
       cycles, 2 cycles clear of the window at 833 ps and 9 at 1.0 GHz.
     - medium
     - Open. It concerns the released RTL at every clock, so a fix is a functional ECO of the
       released block and not part of the speed grade.
     - scratch bench runs with the wait before the reset forced to 30 to 38 cycles (no committed run)
   * - H4
     - At 833 ps an RVT synchronizer into ``clk`` has 707 ps, 31 time constants of its first stage at
       SS, to resolve. At a 125 MHz toggle rate each of the four then fails about once in three
       years, and the seven together once in eight months (1.7e5 FIT), against 1,200 years at
       1.0 GHz.
     - high
     - The speed grade's 14 synchronizer stages are LVT (tau 13.3 ps against 23.0 ps), which gives
       the seven 2.8e10 years at the same rate, with no RTL change. The final timing report fails if
       a stage has another cell (ce07946).
     - ``make synchronizer-mtbf`` and its bad case; ``make 1g2-final`` (14 LVT stages), seen failing
       on the derivative's RVT stages
   * - H5
     - The latency that the interface gained for H2 named the third ``hclk`` edge after the fall of
       ``rst_n`` for both ERROR bits. The cancel of a waiting command is registered on ``hclk`` once the
       reset has arrived, so cmd_dropped is set at the fourth edge. The bench, reading at the third,
       failed every one of the 240 runs of the sweep.
     - low
     - No RTL change. The interface gives the fourth edge for cmd_dropped and tells software to wait
       four ``hclk`` cycles after the fall of ``rst_n`` before it reads ERROR; the bench reads
       cmd_dropped at the fourth edge (091241d).
     - ``make reset-latency`` (cmd_dropped absent at the third edge and present at the fourth);
       ``make reset-clk-sweep``
   * - H6
     - The sign-off runs each bench run once, with a fixed seed drawn from the run's name. That seed
       passed ``reset_clk`` at 1.0 GHz through three releases, while 5 of the seeds 1 to 40 failed it
       (H2), so a fault that only some draws reach can stay hidden.
     - medium
     - ``make seed-regression`` runs each of the twelve bench runs with seeds 1 to 20 on the RTL of the
       block at 1.0 ns, the derivative at ``FENCE_DEPTH`` 48 and the speed grade at 833 ps, lists every
       failure by configuration, run, seed and message, and fails on any. It runs before each release,
       with its result in the release's run record.
     - ``make seed-regression`` and its bad case (``make seed-regression-cases``)
   * - H7
     - The ``closing`` run places an allocation at each offset of the closing step from the COMMIT's
       latency, which it measured once, in its first round. At 833 ps ``clk`` is not a whole fraction
       of ``hclk``, so the COMMIT's crossing takes 11 or 12 cycles by the two clocks' phase. With seeds
       4 and 9 the first round took 11 and the later ones 12, every aim landed one cycle late, and the
       run failed with "D 0: allocation 2 cycles into the closing step could not be placed". A fault of
       the bench's stimulus, not of the design.
     - low
     - The next try aims with the last round's latency (6a8be2b). Only the aim changed.
     - ``closing`` with seeds 1 to 40 at 0.82, 0.833, 0.9 and 1.0 ns at ``FENCE_DEPTH`` 32 and 48: 320 of
       320 runs passed (scratch run of ``scripts/seed_regression.py``); ``make seed-regression``
   * - H8
     - With seed 7 at 833 ps the ``workload`` run fills the fence table near the end of the inbound
       stream: STATUS shows 31 entries, 16 of them active and the rest kept entries waiting for their
       beats to merge, and ``fn_throttle`` is high for 3 cycles in cycle 6,792, so one snoop waits 3
       cycles (3,044 of 3,045 snoops taken at once). Over seeds 1 to 20 the peak in STATUS is 24 to 30
       entries at 1.0 ns and 24 to 31 at 833 ps, at depth 32. The specification counted the about 20
       transactions in flight that the fenced workload holds as active entries, well inside the depth,
       but kept entries count too, and they leave one or two entries of margin. A fault of the
       released RTL at depth 32 against the workload's accept-ratio goal; the derivative at depth 48
       does not throttle.
     - medium
     - Open. The RTL does not change in this release; the functional ECO that follows it takes this
       row. The seed regression lists the run as a failure.
     - ``make seed-regression`` (``chitose_sdh-1g2``, ``+test=workload``, seed 7)

Revision design
---------------

The plan of the functional ECO ``chitose_sdh-feco`` was read against the requirements, the released
specification, interface and RTL, and the budgets. Rows E1 to E6 are its findings, which shaped the
plan. The detailed design (specification, section Revision chitose_sdh-feco, and the interface's and
integration notes' tables of the revision) was then read by a review that was given only the
requirements and those documents, before the RTL patch was written. Rows R1 to R8 are that
review's findings and how the design answered them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A second throttle bound on lines in flight plus waiting lines, sized from the waiting lines
       alone, throttles the ordinary workload. H8's own moment holds 16 in flight and 15 waiting,
       and the released table peaked at 24 to 30 entries at 1.0 GHz, so any bound from 16 to 30 is
       reached.
     - high
     - No second bound. The table and its throttle stay as released. A retire enters the queue
       only when it has room and the table holds no kept entry, and otherwise stays kept in the
       table as released.
     - ``make feco-seed-regression`` (no throttle in any draw, queue peak printed); bench run
       ``kept_queue``
   * - E2
     - A queue with its own throttle overflows by two under the registered throttle, and a lost line
       gets no conservative write: three legal allocations in cycles t, t+1 and t+2 whose retires
       need two entries more than the queue has.
     - high
     - A full queue leaves the retire kept in the table, which always has its entry.
     - bench run ``kept_queue``, which fills the queue, retires every line in flight and checks every
       conservative write and the throttle; ``make feco-model``
   * - E3
     - The reset report keyed on the command is wrong. A START_IN waiting during the directory
       clear, a rejected START_IN and an INVALIDATE_SET taken just before ``rst_n`` all reached
       ``clk`` with no migration open. A COMMIT cancelled during WAIT_COMMIT must set both bits.
       Evidence launched at the ``clk`` edge of the reset is lost to a register that the reset clears.
     - medium
     - Each bit from its own cause, the ``clk`` evidence held through the reset until ``hclk`` has
       it, latencies derived again, every synchronizer stage LVT.
     - ``make reset-report FILES=build/feco/src/files.f`` (each ``clk`` offset after each command, at
       1.0 ns and 833 ps); ``make feco-reset-latency``
   * - E4
     - Changing how the table removes a retire changes the placement and shift of every entry, so
       equivalence flags all 1,462 entry flops and 68 clock gates, about 11,500 cells, and the new
       flops had no clock tree or scan step.
     - medium
     - The table's logic stays as released and only its ``inbound_open`` input is gated. The new
       flops get clock gates and buffers of their own, are swapped to scan flops and stitched with
       the chains' balance kept. Placed timing of the new paths is judged before routing.
     - ``make feco-equivalence``; the ECO's list of changed instances; ``make feco-scan-flush``;
       placed and routed timing
   * - E5
     - Handing on the lowest line first from a separate store needs a second sorted selection, six
       dependent 34-bit compare-and-select levels, 0.9 to 1.2 ns at SS by estimate.
     - medium
     - The store is a queue, and lines of one set in it are written in the order of their retires.
     - ``make feco-model`` (order); bench run ``kept_queue`` (two retires of one set during a stream)
   * - E6
     - STATUS cannot carry the queue's count in one field.
     - low
     - A new read-only register word, KEPT.
     - bench run ``regs`` of the revision
   * - R1
     - ``rst`` rises asynchronously and reaches every ``clk`` register through an untimed tree, so
       the control's phase register and the evidence register can first see the reset at different
       edges. With IN_STREAM open, the phase is cleared at E1 while the capture fires at E2 and
       stores INIT, and migration_aborted is lost. With the opposite skew a START_IN taken at E1 is
       reported as cmd_dropped alone.
     - high
     - The control and the crossing's ``clk`` end take their reset from one register of ``rst``, and
       the evidence is read from their registers at the edge at which that register first shows the
       reset. All three then see the reset at one timed edge.
     - By construction (one register), and ``make feco-equivalence``. Not simulated: no run sweeps
       the arrival of ``rst`` at separate registers.
   * - R2
     - Two ``clk`` resets 12 ns apart: the second capture lands while the first report's request
       is high, and either overwrites the held bits inside the ``hclk`` decision window or is lost.
       The handshake takes six to eight ``hclk`` cycles, not the five first written.
     - medium
     - A capture during a report ORs into a pending pair, which is sent once the handshake is idle.
       ``hclk`` ORs every report into ERROR. The handshake time is corrected.
     - The bench's ``reset_clk`` run of the revision, whose second ``rst_n`` pulse follows the first by
       about eight ``hclk`` cycles. No run places two pulses within the five-cycle round trip.
   * - R3
     - At power-up or with both resets together, the evidence registers start unknown, and whether
       migration_aborted shows depends on the order of the resets.
     - medium
     - The evidence is cleared by the host reset, which has priority over a capture. The interface
       states the outcome, and the released rule that both clocks run while both resets are
       asserted clears it at power-up.
     - ``make feco-xcheck-rtl`` (power-up with both resets asserted). No run asserts the two resets
       apart during a migration.
   * - R4
     - With ``clk`` stopped at the reset, ``hclk`` cancels the command and cmd_pending falls, but no
       evidence is recorded, so neither bit is set.
     - medium
     - cmd_pending stays high for a command in the crossing until the report for the reset has
       been used. The interface gives the latency from the second ``clk`` edge of the reset.
     - Not simulated: no run stops ``clk``.
   * - R5
     - The queue hands on strictly in order, so a ready line waits behind a head that waits for its
       beat, which the released table never did. One drain is about 96 cycles with the snoops' share,
       and a fence stall at the merge head adds 10 to 20 lines, so 48 entries can fill, and a
       full queue brings back the released throttle.
     - medium
     - ``KEPT_DEPTH`` 64, and the KEPT register gives the peak and a sticky bit for a full queue. The
       rule that a retire stays in the table while it holds kept lines is kept, because the table
       hands its kept lines on only while it sees the migration open, and gating that input by the
       cycle's retire would put the retire compare in front of the table's removal logic. The
       proposed split into a ready queue and a waiting queue is not taken.
     - ``make feco-seed-regression`` (peak of waiting lines)
   * - R6
     - With the queue full, two lines of one set retire into the table, higher line first; the
       table hands on the lower line first, against the first draft's rule of retire order. A table
       line that waits for its beat goes after a clear queue head of its set, against "written ahead
       of the queue's lines".
     - low
     - Lines in the queue go in retire order, lines in the table by the released rule, and the
       order between a table line and a queue line of one set is free.
     - The interface's table; bench run ``kept_queue``
   * - R7
     - About 2,000 new flops with no plan for scan and the clock tree: left off the chains the block
       is no longer full scan, and stitched onto one chain that chain is 2.4 times the others.
     - medium
     - The ECO gives the new flops clock gates and buffers of their own and spreads them over the
       ``clk`` chains with the balance kept (specification, section Revision chitose_sdh-feco; run
       record *Functional ECO*).
     - ``make feco-check-scan``; ``make feco-scan-flush``
   * - R8
     - The first draft said STATUS has four free bits. It has eight (7, 15, 22, 23 and 28 to 31), none
       six in a row.
     - low
     - Text corrected.
     - The specification's text
