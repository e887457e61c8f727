# Chitose-SDH

Chitose-SDH is the snoop-to-directory handoff unit of a mobile processor's home node. When a CPU
cluster power-collapses with its L3 retained, its snoop filter streams into the unit's directory
(2,048 sets of four ways in eight 256x128 SRAMs), and the home node's snoops to that cluster are
filtered here without waking it. When the cluster wakes, the entries stream back. A sorted fence
table holds the transactions in flight to a migrating cluster, and the block answers a lookup in
four cycles at 1.0 GHz. It is implemented flat in ASAP7.

![Routed layout](doc/images/chitose_sdh_routed.png)

The eight banks stand in a row along the north edge as four facing pairs with their slices in the
channels, the two inbound buffer macros in the north-east corner, and the logic in the band below.

**Status: release 1.3 (commit 6a8be2b), with the functional ECO `chitose_sdh-feco` built from its mended RTL; its whole sign-off with `--record` gave SIGNOFF OPEN (28 checks passed, cells_added on the pending list); release 1.4 is not yet made.** The revision's own sign-off and its checks are given below (section Revision chitose_sdh-feco). `make signoff` has not yet gained the revision as a fifth part, and no release run from a clean clone has been made for it, so the four released databases are as release 1.3 gave them. From a clean clone of that commit, `make signoff` rebuilt the four databases and gave SIGNOFF PASS under `signoff run --release` for the signed-off database on the installed kit (`chitose_sdh`), the ECO database on the updated kit (`chitose_sdh-eco`), the derivative at `FENCE_DEPTH` 48 (`chitose_sdh-d48`) and the 1.2 GHz speed grade (`chitose_sdh-1g2`), both on the updated kit and each in an outline of its own, with nothing on the pending list and every own check passing (run record *Release 1.3* in [runs/](runs/)). The four final DEFs rebuilt byte-identical to their records (`82bd7541…`, `dd232418…`, `893a5fc3…`, `31a22534…`). Release 1.3 adds the speed grade with its locked die area goal, the bench's ERROR reads after `rst_n` at the latency that the interface gives (design review, rows H2 and H5), a directed check of those latencies (`make reset-latency`), and a seed regression of the twelve bench runs on all three RTL configurations (`make seed-regression`, row H6), which lists one failure of the RTL (row H8, under Open points). The RTL was frozen at b834b1f and changed after it for the reasons that the specification lists (section RTL freeze); it did not change in release 1.3.

## Targets

Measured by the release run of commit 1ee028e (release 1.1) on the signed-off database on the
installed kit and on the ECO database on the updated kit. Releases 1.2 and 1.3 rebuilt both
byte-identical, and their release runs at 304effc and 6a8be2b gave the same sign-off figures. Every
target is met in both by the sign-off's bench runs; the seed regression finds one draw of the
speed grade that misses the accept ratio (Open points). The last column names the check or run
(records in [runs/](runs/)).

| Target | Limit | Signed-off database | ECO database | Check or run |
|---|---|---|---|---|
| Interconnect clock, func | 1.0 GHz | setup +50.4 ps (SS), hold +12.7 ps (FF) | setup +41.8 ps (SS), hold +16.6 ps (FF) | sign-off, slack |
| Fabric clock, func | 250 MHz | met, +1.77 ns in the flow's final report | met, +1.76 ns in the flow's final report | sign-off, slack |
| Scan shift | 100 MHz | setup +280.1 ps (SS, the `rst_n` bound), hold +12.5 ps (FF) | setup +274.0 ps (SS), hold +12.7 ps (FF) | sign-off, slack |
| `scan_en` in shift, 1.6 ns budget | settles in the cycle, holds at FF | setup +6.23 ns, hold +22.6 ps | setup +6.21 ns, hold +25.6 ps | sign-off parasitics, run record *scan_en timed in shift mode* |
| SLVT share of cells | at most 32% | 1.4% of 55,739 | 1.2% of 58,729 | `make slvt-share-final`, `make eco-checks` |
| Static IR drop per rail | at most 3% | 2.61% VSS, 2.05% VDD | 2.61% VSS, 2.05% VDD | sign-off, ir |
| Lookup latency, uncontended | at most 5 cycles | 4 | 4 | `+test=latency` |
| Fence blocks next-cycle lookup and insert | next cycle | asserted, passes | asserted, passes | `+test=fence`, pipeline model |
| Migration in, every snoop fenced | at least 2.0 entries/cycle | 2.325 | 2.325 | `+test=workload` |
| Migration out, every snoop fenced | at least 2.0 entries/cycle | 2.410 | 2.410 | `+test=workload` |
| Snoop accept ratio during streams | 1.0 | 1.000, `fn_throttle` never high | 1.000 | `+test=workload` |
| Slew, capacitance, fanout | Liberty limits | worst slew 0.2662 ns of 0.32 | worst slew 0.2732 ns of 0.32 | sign-off, electrical |
| Die area (locked limit) | at most 34,758 um2 | 34,757 um2 (226.64 x 153.36 um) | 34,757 um2, outline frozen | sign-off, goals and frozen |
| Starting utilization, 3:2 | 53% | 54.4% at the frozen outline (53.0% at freeze) | | floorplan stage, `make check-floorplan` |
| Banned cells after the kit update | none | 1,466 | 0 | `make check-banned` |
| Cells | planned 50,000 | 40,514 synthesized, 55,739 placed (FENCE_DEPTH 32) | 58,729 placed | synthesis, layout summary |

## Kit update

A late kit update bans SLVT sequential cells and four-input AOI and OAI cells and raises wire
capacitance by 8% on M1 to M4 and 5% on M5 to M7. The block was re-closed by an ECO on the signed-off
database with its outline, pins and macros fixed (`make eco`, run record *Kit update ECO* in
[runs/](runs/)).

| Figure | Signed-off layout, installed kit (cf7f7e1) | ECO layout, updated kit (cf7f7e1) |
|---|---|---|
| Banned instances | 1,466 | 0 (`make check-banned`) |
| Setup, func, SS | +50.4 ps | +41.8 ps |
| Hold, FF, worst of both modes | +12.5 ps | +12.7 ps |
| Static IR drop, worst rail | 2.61% | 2.61% |
| Standard cells | 55,739 | 58,729 |
| Macros | | at the signed-off origins and orientations (`make check-macros`) |
| Instances changed | | 6,157: 67 swapped to LVT, 1,400 remapped to two cells each, 299 resized, 4,390 added, 1 moved (excerpt in [runs/](runs/)) |

The hand-off views of both databases, and the list of changed instances with their slack before
and after, are built by `make handoff` and `make eco-handoff` (see [doc/integration.rst](doc/integration.rst)).

## Derivative at FENCE_DEPTH 48

`chitose_sdh-d48` is the same RTL at `FENCE_DEPTH` 48, built on the updated kit in an outline derived
from its own netlist (specification, section Derivative outline), with no banned cell. Its layout is
that of its first pass (d6cfe3d), which release 1.2 rebuilt byte-identical (final DEF `893a5fc3…`,
synthesized netlist `ec9edb1e…`), and its figures in `runs/signoff.csv` are those of a whole run with
`--record` on that layout (run record *Derivative FENCE_DEPTH 48, first pass*). Its hand-off views
and integration notes ship with the release (integration notes, section Derivative chitose_sdh-d48).

Measured by the release run of commit 304effc on the derivative rebuilt from that commit, unless the
last column names another run. The release run of 6a8be2b rebuilt it byte-identical and gave the
same sign-off figures.

| Target | Limit | Derivative | Check or run |
|---|---|---|---|
| Interconnect clock, func | 1.0 GHz | setup +44.4 ps (SS), hold +12.0 ps (FF) | sign-off, slack |
| Scan shift | 100 MHz | setup +255.4 ps (SS), hold +12.0 ps (FF) | sign-off, slack |
| `scan_en` in shift, 1.6 ns budget | settles in the cycle, holds at FF | setup +6.22 ns, hold +16.2 ps | flow's final shift report, `make d48-final` |
| Static IR drop per rail | at most 3% | 2.79% VSS, 2.63% VDD | sign-off, ir |
| SLVT share of cells | at most 32% | 8.5% of 48,298 synthesized, 2.0% of 64,676 routed | `make slvt-share` in the derivative's release part |
| Banned cells of the updated kit | none | 0 in both netlists | `check-banned-synth`, `check-banned-final` in the release part |
| Lookup latency, uncontended | at most 5 cycles | 4 | `+test=latency` at depth 48 |
| Migration in and out, every snoop fenced | at least 2.0 entries/cycle | 2.325 in, 2.410 out, accept ratio 1.000 | `+test=workload` at depth 48 |
| Mutants, whole RTL and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off, mutants |
| Placed timing, clk at SS | within 50 ps of the period | -3.0 ps | placement stage of the first pass (d6cfe3d), which `make signoff` does not run |
| Die area (locked goal) | at most 37,312 um2 | 37,311.5 um2 (236.628 x 157.680 um) | sign-off, goals |
| Starting utilization, 3:2 | 53% | 53.0%, core 1.515:1 | floorplan stage, `make d48-check-floorplan` |
| Cells | | 48,298 synthesized, 64,676 routed | synthesis, layout summary |

![Derivative, routed](doc/images/chitose_sdh_d48_routed.png)

Closed in release 1.2: the derivative's die area goal is locked and met, `make signoff` rebuilds,
checks, hands off and signs off the derivative beside the two released databases, and
`make d48-signoff` runs the derivative's part alone with no ECO.

## Speed grade at 1.2 GHz

`chitose_sdh-1g2` is the released RTL at `FENCE_DEPTH` 32 with `clk` at 1.2 GHz (833 ps), built
from synthesis on the updated kit in an outline derived from its own netlist (specification, section
Speed grade chitose_sdh-1g2), and part of release 1.3. The RTL is unchanged. Its own changes are in
the layout: setup repair before the clock tree, LVT synchronizer stages, M7 straps over the register
files and M8 straps on a 6.4 um pitch. Its layout is that of its first pass (ce07946, final DEF
`31a22534…`), which the release run rebuilt byte-identical, and its figures in `runs/signoff.csv` are
those of a whole run with `--record` on that layout at 6a8be2b (run record *Release 1.3*). Its
hand-off views and integration notes ship with the release (integration notes, section Speed grade chitose_sdh-1g2).

Measured by the release run of commit 6a8be2b on the speed grade rebuilt from that commit, unless the
last column names another run.

| Target | Limit | Speed grade | Check or run |
|---|---|---|---|
| Interconnect clock, func | 1.2 GHz | setup +29.9 ps (SS), hold +35.8 ps (SS), +12.6 ps (FF) | sign-off, slack |
| Scan shift | 100 MHz | setup +314.8 ps (SS), hold +12.6 ps (FF) | sign-off, slack |
| `scan_en` in shift, 1.6 ns budget | settles in the cycle, holds at FF | setup +6.24 ns, hold +27.3 ps | flow's final shift report, `make 1g2-final` |
| Placed timing, clk at SS | within 42 ps of the period | +26.6 ps | `make 1g2-place` at ce07946, which `make signoff` does not judge |
| Static IR drop per rail | at most 2.7% (18.9 mV) | 1.94% VSS (13.5 mV), 1.35% VDD | sign-off, ir |
| SLVT share of cells | at most 32%, no SLVT sequential cell | 11.2% of 42,978 synthesized, 6.9% of 59,148 routed, none sequential | `make slvt-share` in the speed grade's release part, specification |
| Banned cells of the updated kit | none | 0 in both netlists | `check-banned-synth`, `check-banned-final` in the release part |
| Synchronizers into `clk` at SS | plan: the seven at least 1e6 years | 2.8e10 years with LVT stages at 125 MHz toggling (0.68 years with RVT stages) | `make synchronizer-mtbf` in the release part (ngspice runs of the kit's cells against the specification's table, section Synchronizers at 833 ps) |
| Lookup latency, uncontended | at most 5 cycles | 4 | `+test=latency` at 833 ps |
| Migration in and out, every snoop fenced | at least 2.0 entries/cycle | 2.479 in, 2.409 out, accept ratio 1.000 | `+test=workload` at 833 ps; seed 7 of the seed regression takes 3,044 of 3,045 snoops at once (Open points) |
| Bench runs | all twelve pass | twelve pass, and the 24 gate-level runs | sign-off, bench and gatesim |
| Mutants, whole RTL and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; the survivors are two of the released configuration's three equivalent ones, and the sign-off proved the third (`bi_count`) equivalent in this run (17 of 20 in the whole and `--record` runs) | sign-off, mutants |
| Coverage, lines and branches | at least 90% each | 99.8% and 99.3%, as released | sign-off, coverage |
| Die area (locked goal) | at most 35,852 um2 | 35,851 um2 (230.526 x 155.520 um) | sign-off, goals |
| Starting utilization, 3:2 | 53% | 53.0%, core 1.496:1 | floorplan stage |
| Hand-off set | views check | passes: every arc of both modes within 1 ps of the router (worst 0.80 ps, TT, in both), pin spans as the notes | `make 1g2-handoff 1g2-check-views-cases` in the release part |
| Cells | | 42,978 synthesized, 59,148 routed | synthesis, layout summary |

![Speed grade, routed](doc/images/chitose_sdh_1g2_routed.png)

Closed in release 1.3: the speed grade signs off under `--release` with its die area goal, which is
now locked; the bench's ERROR reads follow the interface's latency; `make signoff` rebuilds, checks,
hands off and signs off the speed grade as its fourth part, and `make 1g2-signoff` runs that part
alone.

## Revision chitose_sdh-feco (functional ECO)

`chitose_sdh-feco` fixes the released RTL's two known faults and makes every synchronizer stage LVT,
by a functional ECO on the routed ECO database with its outline, pins, pin order and macros held
(specification, section Revision chitose_sdh-feco; run record *Functional ECO chitose_sdh-feco* in
[runs/](runs/)). The released RTL, bench and scripts are unchanged: the revision's RTL, bench, model
and directed-bench changes are patches in [eco/](eco/), which `make feco-src` applies to a copy in
`build/feco/src`. `make feco` lays the revision out in two rounds: the first takes the patches of
its earlier layout onto the routed ECO database (`build/feco_base`), and the second takes the whole
revision onto the first round's routed database and repairs only its own cells.

- **H8, the throttle.** Two queues of 32 waiting lines (`sdh_kept_store`) sit between the fence
  table's hand-on and the kept stage. During an inbound migration a retire leaves the table at once
  while both queues have room and the table holds no kept entry, so `fn_throttle` counts
  transactions in flight. A full queue leaves the retire kept in the table as released, so no
  conservative write is lost. The table's own logic is unchanged; only its `inbound_open` input is
  gated.
- **H3, the reset report.** migration_aborted comes from the control's phase at its reset edge and
  cmd_dropped from a command that `clk` never acknowledged, carried by an evidence handshake of its
  own that outlives the clk reset. Both bits are set at the fourth `hclk` edge after `rst_n` falls.
- **Inbound drain.** An inbound migration reaches WAIT_COMMIT once its beats are written and their
  back-invalidates accepted, also while the home node goes on snooping. Kept entries and their
  back-invalidates are left to the closing step, which holds the lookups and waits for them.
  Software checks before COMMIT the back-invalidates that the cluster accepted before it read
  WAIT_COMMIT (interface, section Revision chitose_sdh-feco).
- **Registers.** ID reads 0x5344_0002, PARAM[31:24] gives `KEPT_DEPTH` (64), and the new KEPT word
  (0x014) gives the lines waiting, their peak (never below the count read with it) and a full-queue
  bit. The peak and the bit clear at the edge that opens the next inbound migration, so the status
  copy that first shows it open shows them cleared.

The design was reviewed before its RTL was written (design review, section Revision design, rows E1
to E6 and R1 to R8). A single queue of 64 in retire order, the first design, filled in the workload
at 833 ps, so the lines were split into a waiting and a ready queue (row R5).

The layout is the second round's (run record *Revision chitose_sdh-feco: KEPT at the opening of an
inbound migration*, final DEF `fc968172…`), on the first round's DEF `6d33e80f…` (record *Revision
chitose_sdh-feco: inbound drain and KEPT peak*), which `make feco` rebuilds byte-identical. The
revision's first layout (DEF `1f05667f…`) is rebuilt by `make feco` at commit 38432b6. Measured on
the final DEF `fc968172…` by the whole sign-off with `--record` at commit 395fc70 (SIGNOFF OPEN, 28
checks passed, cells_added on the pending list), unless the last column names another run. Closed in
the revision: H3, H8, the inbound drain under steady snoops, the KEPT peak and KEPT at an opening.
Open: the ECO's cell count over its bound (pending), the revision's hand-off views and release run
(not made).

| Target or check | Limit | Revision | Check or run |
|---|---|---|---|
| Interconnect clock, func | 1.0 GHz | setup +34.7 ps (SS), hold +17.5 ps (FF) | sign-off, slack |
| Clock slew | Liberty and sign-off limits | passes, worst clock slew 37.5 ps at TT | sign-off, clocks |
| H8: throttle only beyond `FENCE_DEPTH` in flight | `fn_throttle` low below 32 in flight | 16 in flight with 16 waiting lines: low (released RTL: high in cycle 624); workload seed 7 at 833 ps passes | `make feco-directed` and `-cases` on the RTL of 41703c3; `make feco-seed-regression` on that RTL, whose draws include the workload, seed 7, at 833 ps |
| H3: each ERROR bit from its own cause, fourth `hclk` edge | the interface's rule | 2,058 of 2,058 cases at 1.0 ns and at 833 ps (released RTL: 543 and 664 differ) | `make feco-directed` (`reset-report`) and `-cases` on the RTL of 41703c3 |
| Reset latencies | fourth edge for both bits | pass; three bad inputs fail | `make feco-reset-latency`, `-cases` on the RTL of 41703c3 |
| Inbound drain under steady fenced snoops | WAIT_COMMIT within 20,000 cycles while the lookups go on | 12 of 12 at depths 32 and 48 (a lookup each cycle, or every other cycle with `bi_ready` at 30%); WAIT_COMMIT 256 cycles after START_IN in `full_rate`, depth 32, seed 1 (the released RTL and the revision before its mend stay in IN_DRAIN) | `make drain-progress` at 6ac68c0 (before the mend) and 17b9f3a; `make feco-directed` and `-cases` on the RTL of 41703c3 |
| KEPT peak | never below the count | 8 of 8 `kept_peak` seeds and every KEPT read of the other drain runs and of the bench (before the mend 4 of 8 seeds read count = peak + 1) | `make drain-progress` as above; sign-off bench |
| KEPT at an opening | 0 in the copy that shows the new inbound migration open, until its first retire | 32 of 32 `kept_open` runs (42 openings each, 40 behind set invalidations; depths 32 and 48, 1.0 ns and 833 ps, seeds 1 to 8); before the mend 16 of 32 read the last migration's peak or full bit | `make drain-progress` at 957548f (before the mend) and on the RTL of 41703c3; `make feco-directed-cases` (copy that clears one edge late) |
| Bench runs | all twelve pass | twelve pass (the throttle run with its `kept_queue` part), and the 24 gate-level runs | sign-off, bench and gatesim |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | 30 of 30 and 18 of 20 (survivors 93 and 108 of the control draw, neither proved equivalent); 99.4% of lines and 99.2% of branches | sign-off, mutants and coverage |
| Seed regression | no failure | 720 of 720 (the twelve runs with seeds 1 to 20 at 1.0 ns, depth 48 and 833 ps, 17.1 minutes with five side by side); the workload's peaks are 16 lines waiting, with the full-queue bit never set, and 20 transactions in flight | `make feco-seed-regression` on the RTL of 41703c3 |
| Protocol models | every size passes, every variant fails | 6 sizes pass, every variant fails, the message model with the revision's WAIT_COMMIT rule (the models hold no KEPT word) | `make feco-model`, `make feco-model-variants` at 7fc6e89 (1.9 and 1.7 minutes) |
| Equivalence of the ECO netlist with the patched RTL | exit 0 | EQUIVALENT (exit 0) | `make feco-equivalence` on DEF fc968172 (patches of 41703c3); sign-off, equiv and rtl |
| Outline, ports, pins, macros | as the ECO database | held | sign-off, frozen; `make feco-checks` |
| Scan chains and reset state of the final netlist | every chain flushes; every output known after reset | 8 chains, 0 bits wrong (1,762 to 1,764 flops in chains 0 to 6, 117 in chain 7); 410 cycles known | `make feco-scan-flush`, `make feco-xcheck-final` on DEF fc968172 at 395fc70 |
| ECO's changed instances | removed at most 476, added at most 10,220, moved at most 587 | 476 removed, 10,344 added (431 of them clock buffers of the first round; over the bound: pending row), 53 moved by the sign-off's count; the first round resized 698 and swapped 1,167 to another Vt, the second added 9 and took out 16 of the first round's | sign-off, goals; `build/feco_base/reports/feco_changes.csv`, `build/feco/reports/feco_changes.csv` |
| Synchronizers | every stage LVT | nine, all 18 stages LVT in the final netlist; 7.2e15 years at 1.0 GHz and 125 MHz (939 years with RVT first stages) | `make feco-synchronizer-mtbf` at 395fc70; stage masters read from the final netlist |
| Static IR drop, die area | at most 3%; at most 34,758 um2 | 2.61% (18.3 mV); 34,757 um2 | sign-off, ir and goals |

![Revision, routed (DEF fc968172)](doc/images/chitose_sdh_feco_routed.png)

The ECO'd area, where the first round's registers, clock gates and their repair buffers were placed
and the second round's nine cells lie (x 36 to 143 um, y 0 to 92 um): ![ECO'd area](doc/images/chitose_sdh_feco_area.png)

H3, H8, the inbound drain, the KEPT peak and KEPT at an opening are closed in the revision. The released databases, the
signed-off database `chitose_sdh`, the ECO database `chitose_sdh-eco`, the derivative
`chitose_sdh-d48` and the speed grade `chitose_sdh-1g2`, keep the released RTL, with H3, H8 and the
inbound drain fault (Open points) as their known faults.

## Open points

The pending list holds one row: the revision's ECO added more cells than the bound set from its
two rounds' patches (section Revision chitose_sdh-feco). Three faults of the released RTL are known. They
are closed in the revision `chitose_sdh-feco` and stay open in the four released databases
(`chitose_sdh`, `chitose_sdh-eco`, `chitose_sdh-d48` and `chitose_sdh-1g2`), whose RTL did not
change:

- Design review, row H3: a `rst_n` within about 28 ns of a START_IN write can report ERROR.cmd_dropped in place of migration_aborted, against the interface. It concerns the released RTL at every clock. It was found by scratch bench runs with the wait before the reset forced to 30 to 38 cycles; no committed run reaches it, since the `reset_clk` run waits at least 40 cycles.
- Design review, row H8: at depth 32 the fenced workload leaves the fence table one or two entries short of full, since kept entries waiting for their beats count towards it. `make seed-regression` lists one failure: `chitose_sdh-1g2`, `+test=workload`, seed 7, "workload: fn_throttle rose after initialization, with 16 active fence entries and 1180 kept entries not known to be written" (`fn_throttle` high for 3 cycles, 3,044 of 3,045 snoops taken at once, against the accept ratio of 1.0). The sign-off's default seeds pass, so the goal passes there. The derivative at depth 48 does not throttle.
- Inbound drain: WAIT_COMMIT waits until no kept entry is left and no back-invalidate waits. Every fenced retire during the migration makes a kept entry and the lookups are held only after COMMIT, so with a fenced lookup in every cycle, or with dropped kept entries arriving faster than `bi_ready` takes them, the migration stays in IN_DRAIN until the snoops stop, and software waits at step 4 of the inbound sequence. `make drain-progress` on the released RTL: 12 of 12 `full_rate` and `rated_rate` runs at depths 32 and 48 fail (run record *Revision chitose_sdh-feco: inbound drain and KEPT peak*). The specified workload, with a lookup every other cycle and `bi_ready` high, reaches WAIT_COMMIT.

The seed regression of the release commit (`make seed-regression` at 6a8be2b, run record *Release
1.3*) made 720 runs, the twelve runs with seeds 1 to 20 on each of the three RTL configurations, in
2.9 minutes with six side by side and the bench builds already made (about 19 minutes with both
builds). 719 passed; the one failure is that of row H8. Its other two failures at the first run
were the `closing` run's aim at 833 ps, a fault of the bench that was fixed (row H7).

These are known and left open too:

- The released databases' synchronizers have RVT first stages (`DFFHQNx1_ASAP7_75t_R`). At 1.0 GHz at SS the seven give 1,200 years (97 FIT) with every crossing at the bound toggle rate of 125 MHz, against the speed grade's planning figure of 1e6 years (specification, section Synchronizers at 833 ps). At the rates that the specification expects, the status acknowledge at 83.3 MHz alone gives 7,046 years; with the command request at a command each microsecond and the two reset crossings at a reset each millisecond (assumed rates), the four into `clk` give 6,880 years (16.6 FIT) (`make synchronizer-mtbf`, report section at the toggle rates of each crossing). The speed grade's LVT stages give 2.8e10 years at the bound.
- The hand-off Liberty views leave the block's cell derates (1.05 late, 0.95 early) out of their clock-to-output and combinational arcs, while their setup and hold arcs count them. The chip must derate the block's cell, or an output reads up to 37 ps early for setup (`fn_throttle`, SS). The views check of every database compares each arc of the functional and shift views at SS, TT and FF with the router's timing of its mode, with that derate, and fails beyond 1 ps; the worst difference was 0.85 ps in both modes, so a wider spread in a later layout will fail it (design review, row F4; integration notes, section Hand-off views).
- In shift the chip must bring `hclk` to the block's registers with `clk`, because the `hclk` chain takes `scan_en` on the `clk` budget. `hresetn`'s bound into the `clk` synchronizer is left to the chip (integration notes, sections Scan and Resets).
- The derivative's static drop on VSS is 19.5 mV. It passes its locked limit, which the sign-off takes as 3% of the 0.70 V supply (2.79%). Read as 3% of the 0.63 V of the setup corner (18.9 mV, the reading that the speed grade's limit follows), it is a miss of 0.6 mV (3.1%). The released block (18.3 mV) stays within 18.9 mV.
- The kept-entry writers raised the starting utilization of the released block at its frozen outline to 54.4%, inside the floorplan check's band of 1.5 points around 53%. The released design has 40,514 synthesized cells against the planned 50,000.
- The pipeline protocol model covers the kept-entry writers at two banks of one set each, with one lookup and three allocations alongside the beats, or three lookups with no beats. Cases that need more of both, and the rate figures, are left to the testbench.
- The order of two kept entries of one set depends, in one case, on when an entry is handed on, which the ports do not show. The bench then accepts either order (test plan, Known limits).
- The sign-off takes twelve bench runs at most, so the replay run is a part of `+test=fence` and the kept-order runs a part of `+test=backinv`. It runs each with one fixed seed; the seed regression, outside CI, covers other draws before each release (design review, row H6).
- Up to three mutants of the control draw survive, and the verification plan shows each one equivalent (section Mutants); the speed grade's draw at 833 ps leaves the same three. Seventeen mutants of the two draws are killed by a time-out alone. The time-out messages name what the run waited for, but for the derivative's entry 36 the bench can say how many kept entries are stuck, not which (test plan, Kills by time-out).
- Sign-off's DRC checks a sample of the die's windows in each run (74 of 368 in the released outline, 77 of 384 in the speed grade's).
- The synchronizers' T0 is fitted at offsets of 1e-4 to 1e-3 ps from the balance point, where clock-to-output has not yet reached the latch's divergence slope, and is 17 to 33% larger a decade higher; tau itself moves by 0.7% at most with its window (run record *Speed grade chitose_sdh-1g2, first pass*, section Synchronizers).

## Using the project

| Command | What it does |
|---|---|
| `make ci` | The landing checks that CI runs (`.ci/run` installs what they need and calls this) |
| `make bench` | The twelve testbench runs, built and judged by the sign-off command |
| `make bench-cases` | The twelve runs on a copy of the RTL whose HRDATA resets to 1, which every run must fail on the bench's HRDATA reset check (about seven minutes with four compile jobs) |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, layout through GDS |
| `make equivalence` | Equivalence of a netlist (`EQ_NETLIST`, the synthesized one by default) with the RTL |
| `make signoff` | Rebuild the four databases from a clean checkout to GDS, the ECO included, run the own checks on each layout, build and check the four hand-off sets, hold the speed grade's synchronizers to the specification and run the four sign-offs at the release bars |
| `make kit-update`, `make eco`, `make eco-checks` | The updated platform, the ECO on the signed-off database, and the own checks on its layout (macro placement among them) |
| `make handoff`, `make eco-handoff`, `make d48-handoff` | The hand-off views of the signed-off, the ECO and the derivative's database, functional and shift mode |
| `make 1g2-TARGET`, `make 1g2-signoff`, `make 1g2-pass`, `make eco-retime` | Any target for the 1.2 GHz speed grade, in `build/1g2` on the updated kit; its release part alone with its sign-off at the release bars; its layout with the own checks and one sign-off run; the ECO database timed against the speed grade's constraints |
| `make d48-TARGET`, `make d48-signoff`, `make d48-pass` | Any target for the FENCE_DEPTH 48 derivative, in `build/d48` on the updated kit; its release part alone with its sign-off at the release bars; its layout with the own checks and one sign-off run at the working bars |
| `make seed-regression` | The twelve bench runs with seeds 1 to 20 on the RTL of the block, the derivative and the speed grade, every failure listed (outside CI, about 20 minutes with 12 runs side by side); `make reset-clk-sweep` repeats the `reset_clk` sweep of design review row H2 |
| `make reset-latency` | The `hclk`-side latencies of a clk reset, read at the edge before each and at it, against the interface |
| `make synchronizer-mtbf` | The synchronizers' time constants and failure rates at SS from ngspice runs of the kit's flops, held to the specification's table (about four minutes) |
| `make model` | The two Murphi protocol models, five checks side by side (outside CI; needs the `rumur` package; under four minutes on 15 cores) |
| `make feco-src`, `make feco`, `make feco-equivalence` | The revision's patched sources in `build/feco/src`; its synthesis, patch measures and ECO in two rounds (`make feco-base` for the first, on the routed ECO database; the second on the first's routed database) through GDS with its checks; the proof of its netlist against the patched RTL |
| `make feco-directed`, `make feco-reset-latency`, `make feco-bench`, `make feco-seed-regression`, `make feco-model` | The revision's directed runs of the reset report, the throttle, the inbound drain and KEPT (`make drain-progress`, at depths 32 and 48), and with `-cases` their bad inputs; its bench runs at seed 1, its seed regression at 1.0 ns, depth 48 and 833 ps, its protocol models |

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off,
and the tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator, ngspice and
the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME`). Build results go to `build/`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The specification: function, floorplan, clocking, timing plan, sizes |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the outcome wherever requests meet |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | Units and the signals between them |
| [doc/protocol_models.rst](doc/protocol_models.rst) | The Murphi models and what they found |
| [doc/verification.rst](doc/verification.rst) | The test plan |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration and the hand-off views |
| [signoff/pending](signoff/pending) | What is not yet met, with its figure |
