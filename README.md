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

**Status: signed off.** The whole sign-off gives SIGNOFF PASS on the layout of commit 95736b7 (record in `runs/signoff.csv`, run record *First sign-off* in [runs/](runs/)). RTL is frozen at commit b834b1f; later RTL changes need a reason from a report, a review or a failing test. After the kit update, the ECO database also gives SIGNOFF PASS on the updated kit (see *Kit update* below).

## Targets

Measured on the signed-off layout of commit 95736b7 (rebuilt byte-identical at every later commit) by the run named in the last column (records in [runs/](runs/)). Every target is met.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Interconnect clock, SS, func | 1.0 GHz | setup +42.1 ps, hold +13.4 ps (FF) | whole sign-off, *First sign-off* |
| Fabric clock, SS, func | 250 MHz | met (+1.73 ns in the flow's final report) | whole sign-off |
| Scan shift, SS | 100 MHz | setup +743 ps, hold +13.4 ps (FF) | whole sign-off |
| SLVT share of cells | at most 32% | 1.9% of 45,771 | `make slvt-share-final` |
| Static IR drop per rail | at most 3% | 2.62% (VSS, at the upper register file) | whole sign-off, ir |
| Lookup latency, uncontended | at most 5 cycles | 4 | `+test=latency` |
| Fence blocks next-cycle lookup and insert | next cycle | asserted, passes | `+test=fence`, pipeline model |
| Migration in | at least 2.0 entries/cycle | 2.769 | `+test=workload` |
| Migration out | at least 2.0 entries/cycle | 2.408 | `+test=workload` |
| Snoop accept ratio during streams | 1.0 | 1.000 | `+test=workload` |
| Slew, capacitance, fanout | Liberty limits | met, worst slew 0.2349 ns against 0.32 ns | whole sign-off, electrical |
| Die area at 53% starting utilization, 3:2 | 34,757 um2 (derived, a goal) | 34,757 um2 (226.64 x 153.36 um; core 222.32 x 149.04 um) | floorplan stage, goals |
| Cells | planned 50,000 | 37,829 synthesized, 45,771 placed (FENCE_DEPTH 48, the largest allowed) | synthesis, layout summary |

## Kit update

A late kit update bans SLVT sequential cells and four-input AOI and OAI cells and raises wire
capacitance by 8% on M1 to M4 and 5% on M5 to M7. The block was re-closed by an ECO on the signed-off
database with its outline, pins and macros fixed (`make eco`, run record *Kit update ECO* in
[runs/](runs/)).

| Figure | Signed-off layout, installed kit (95736b7) | ECO layout, updated kit (1cd28d7) |
|---|---|---|
| Banned instances | 634 | 0 (`make check-banned`) |
| Setup, func, SS | +42.1 ps | +37.8 ps |
| Hold, FF | +13.4 ps | +16.4 ps |
| Static IR drop, worst rail | 2.62% | 2.62% |
| Standard cells | 45,771 | 47,798 |
| Instances changed | | 3,555: 96 swapped to LVT, 538 remapped to two cells each, 348 resized, 1,489 hold buffers, 8 moved |

The hand-off views of both databases, and the list of changed instances with their slack before
and after, are built by `make handoff` and `make eco-handoff` (see [doc/integration.rst](doc/integration.rst)).

## Open points

Nothing is on the pending list. These are known and left open:

- The design has 37,829 synthesized cells against the planned 50,000, at the largest allowed `FENCE_DEPTH` (48). The specification corrects the size.
- One mutant of the control logic survives because it only slows inbound merges, which still meet their goal (see the verification plan, section Mutants).
- The testbench's reference model mistimes kept fence entries under a full inbound stream with fenced snoops. No run drives that case.
- The hand-off Liberty views time `rst_n` and `hresetn` as setup and hold to a clock, which is tighter than the block's own constraints.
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
