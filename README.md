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

**Status: signed off.** The whole sign-off gives SIGNOFF PASS on the layout of commit cf7f7e1 (run at b8e2cff with `--record`, figures in `runs/signoff.csv`, run record *Kept-entry writers for the fenced workload* in [runs/](runs/)). After the kit update, the ECO database also gives SIGNOFF PASS on the updated kit (see *Kit update* below). The RTL was frozen at b834b1f and changed after it for the reasons that the specification lists (section RTL freeze).

## Targets

Measured on the signed-off layout of commit cf7f7e1 by the run named in the last column (records in [runs/](runs/)). Every target is met.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Interconnect clock, SS, func | 1.0 GHz | setup +50.4 ps, hold +12.7 ps (FF) | whole sign-off |
| Fabric clock, SS, func | 250 MHz | met (+1.77 ns in the flow's final report) | whole sign-off |
| Scan shift, SS | 100 MHz | setup +775 ps, hold +12.5 ps (FF) | whole sign-off |
| SLVT share of cells | at most 32% | 1.4% of 55,739 | `make slvt-share-final` |
| Static IR drop per rail | at most 3% | 2.61% (VSS, at the upper register file), 2.05% (VDD) | whole sign-off, ir |
| Lookup latency, uncontended | at most 5 cycles | 4 | `+test=latency` |
| Fence blocks next-cycle lookup and insert | next cycle | asserted, passes | `+test=fence`, pipeline model |
| Migration in, every snoop fenced | at least 2.0 entries/cycle | 2.325 | `+test=workload` |
| Migration out, every snoop fenced | at least 2.0 entries/cycle | 2.410 | `+test=workload` |
| Snoop accept ratio during streams | 1.0 | 1.000, `fn_throttle` never high | `+test=workload` |
| Slew, capacitance, fanout | Liberty limits | met, worst slew 0.2662 ns against 0.32 ns | whole sign-off, electrical |
| Die area (locked limit) | at most 34,758 um2 | 34,757 um2 (226.64 x 153.36 um; core 222.32 x 149.04 um) | goals |
| Starting utilization, 3:2 | 53% | 54.4% at the frozen outline (53.0% at freeze) | floorplan stage, `make check-floorplan` |
| Cells | planned 50,000 | 40,514 synthesized, 55,739 placed (FENCE_DEPTH 32) | synthesis, layout summary |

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

## Open points

Nothing is on the pending list. These are known and left open:

- The kept-entry writers raised the starting utilization at the frozen outline to 54.4%, inside the floorplan check's band of 1.5 points around 53%, and brought `FENCE_DEPTH` back to its planned 32. The design has 40,514 synthesized cells against the planned 50,000.
- The pipeline protocol model still writes kept entries at the merge head, so it does not cover the kept-entry writers. Their cases were worked by a review and are checked by the bench's reference model.
- No bench run drives lookups of one bank in every other cycle during a migration, nor the order case of two kept entries of one set that the review found (see the design review, C7 and C8).
- Three mutants of the control draw survive, each shown equivalent in the verification plan (section Mutants).
- The hand-off Liberty views have no arcs on `scan_en`, and `hresetn`'s bound into the `clk` synchronizer is left to the chip (integration notes, section Resets).
- Sign-off's DRC checks a sample of 74 of the die's 368 windows in each run.

## Using the project

| Command | What it does |
|---|---|
| `make ci` | The landing checks that CI runs (`.ci/run` installs what they need and calls this) |
| `make bench` | The twelve testbench runs, built and judged by the sign-off command |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, layout through GDS |
| `make signoff` | Rebuild every result from a clean checkout to GDS, the ECO included, and run both sign-offs and the own checks |
| `make kit-update`, `make eco`, `make eco-checks` | The updated platform, the ECO on the signed-off database, and the own checks on its layout |
| `make handoff`, `make eco-handoff` | The hand-off views of the signed-off and the ECO database |
| `make model` | The two Murphi protocol models (outside CI; needs the `rumur` package) |

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off,
and the tools listed in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and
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
