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

**Status: release 1.1, commit 1ee028e.** From a clean clone of that commit, `make signoff` rebuilt both databases, byte-identical to release 1.0, and gave SIGNOFF PASS under `signoff run --release` for the signed-off database on the installed kit (`chitose_sdh`) and for the ECO database on the updated kit (`chitose_sdh-eco`), with nothing on the pending list and every own check passing; `make model` passed in the same clone (run record *Release 1.1* in [runs/](runs/)). The figures in `runs/signoff.csv` were recorded by whole runs on the same layouts. Release 1.1 times `scan_en` in shift mode and adds the bench runs and the pipeline model of the kept-entry writers; none found a fault of the RTL, so there is no functional ECO. The RTL was frozen at b834b1f and changed after it for the reasons that the specification lists (section RTL freeze).

## Targets

Measured by the release run of commit 1ee028e on the signed-off database on the installed kit and
on the ECO database on the updated kit, both rebuilt from the release commit. Every target is met in
both. The last column names the check or run (records in [runs/](runs/)).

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

## Derivative at FENCE_DEPTH 48 (work in progress)

`chitose_sdh-d48` is the same RTL at `FENCE_DEPTH` 48, built on the updated kit in an outline derived
from its own netlist (specification, section Derivative outline). Release 1.1's netlist and layouts
rebuild byte-identical beside it. Its first pass went to GDS at commit d6cfe3d. A whole sign-off run
passed every check but the record, which had no row for the new configuration yet, and a second
whole run with `--record` on the same layout gave SIGNOFF PASS. A third whole run at a71f96e, with the bench's new kept-entry part,
compared with the record and gave SIGNOFF PASS (run record *Derivative FENCE_DEPTH 48, first pass* in
[runs/](runs/)).

Measured on the first-pass layout of d6cfe3d. The sign-off figures are those of the whole run at
a71f96e, which equal the ones that the `--record` run wrote (committed in 33f9fae).

| Target | Limit | Derivative, first pass | Check or run |
|---|---|---|---|
| Interconnect clock, func | 1.0 GHz | setup +44.4 ps (SS), hold +12.0 ps (FF) | sign-off, slack (a71f96e) |
| Scan shift | 100 MHz | setup +255.4 ps (SS), hold +12.0 ps (FF) | sign-off, slack (a71f96e) |
| Static IR drop, worst rail | at most 3% | 2.79% | sign-off, ir (a71f96e) |
| SLVT share of cells | at most 32% | 8.5% of 48,298 synthesized, 2.0% of 64,676 routed | `make d48-slvt-share` (d6cfe3d) |
| Banned cells of the updated kit | none | 0 in both netlists | `make d48-check-banned-synth d48-check-banned-final` (d6cfe3d) |
| Lookup latency, uncontended | at most 5 cycles | 4 | `+test=latency` at depth 48 (a71f96e) |
| Migration in and out, every snoop fenced | at least 2.0 entries/cycle | 2.325 in, 2.410 out, accept ratio 1.000 | `+test=workload` at depth 48 (a71f96e) |
| Mutants, whole RTL and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off, mutants (a71f96e) |
| Placed timing, clk at SS | within 50 ps of the period | -3.0 ps | placement stage (d6cfe3d) |
| Die | no goal yet | 236.628 x 157.680 um, 37,312 um2, 53.0% starting utilization | floorplan stage, `make d48-check-floorplan` (d6cfe3d) |

Closed in this pass: the netlist at depth 48 on the updated kit, the outline, the layout to GDS and a
whole sign-off with SIGNOFF PASS. Open: the die area goal is not locked, and there is no release run
of the derivative.

![Derivative, routed](doc/images/chitose_sdh_d48_routed.png)

The bench gained two checks for it, which run at depth 32 as well: every run compares PARAM with the
depth that the build sets, and `+test=throttle` ends with kept entries at the top of a nearly full
table (design review, rows E1 and E5). Its hand-off views build with `make d48-handoff` and pass their
own check, outside the sign-off.

## Open points

Nothing is on the pending list. No bench run and no protocol model found a fault of the released RTL
(design review, rows D1 to D8), so there is no functional ECO and no third database. These are known
and left open:

- The kept-entry writers raised the starting utilization at the frozen outline to 54.4%, inside the floorplan check's band of 1.5 points around 53%, and brought `FENCE_DEPTH` back to its planned 32. The design has 40,514 synthesized cells against the planned 50,000.
- The pipeline protocol model covers the kept-entry writers at two banks of one set each, with one lookup and three allocations alongside the beats, or three lookups with no beats. Cases that need more of both, and the rate figures, are left to the testbench.
- The order of two kept entries of one set depends, in one case, on when an entry is handed on, which the ports do not show. The bench then accepts either order (test plan, Known limits).
- The sign-off takes twelve bench runs at most, so the replay run is a part of `+test=fence` and the kept-order runs a part of `+test=backinv`.
- Up to three mutants of the control draw survive, and the verification plan shows each one equivalent (section Mutants).
- The hand-off Liberty views model functional mode and have no arcs on `scan_en`. In shift the chip must bring `hclk` to the block's registers with `clk`, because the `hclk` chain takes `scan_en` on the `clk` budget. `hresetn`'s bound into the `clk` synchronizer is left to the chip (integration notes, sections Scan and Resets).
- Sign-off's DRC checks a sample of 74 of the die's 368 windows in each run.

## Using the project

| Command | What it does |
|---|---|
| `make ci` | The landing checks that CI runs (`.ci/run` installs what they need and calls this) |
| `make bench` | The twelve testbench runs, built and judged by the sign-off command |
| `make synth`, `make place`, `make final` | Synthesis, layout through placement, layout through GDS |
| `make equivalence` | Equivalence of a netlist (`EQ_NETLIST`, the synthesized one by default) with the RTL |
| `make signoff` | Rebuild every result from a clean checkout to GDS, the ECO included, run the own checks, build both hand-off sets and run both sign-offs at the release bars |
| `make kit-update`, `make eco`, `make eco-checks` | The updated platform, the ECO on the signed-off database, and the own checks on its layout (macro placement among them) |
| `make handoff`, `make eco-handoff` | The hand-off views of the signed-off and the ECO database |
| `make d48-TARGET`, `make d48-pass` | Any target for the FENCE_DEPTH 48 derivative, in `build/d48` on the updated kit; its layout to GDS with the own checks and one whole sign-off run |
| `make model` | The two Murphi protocol models, five checks side by side (outside CI; needs the `rumur` package; under four minutes on 15 cores) |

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
