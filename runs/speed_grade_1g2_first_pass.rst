Speed grade chitose_sdh-1g2, first pass
=======================================

The speed grade ``chitose_sdh-1g2`` is the released RTL with ``clk`` at 833 ps on the updated kit,
in an outline derived from its own netlist. This pass took it from synthesis to GDS with
``make 1g2-final``, in four layouts that each changed one thing, ran the own checks on the last one,
and ran three whole ``signoff run signoff/chitose_sdh_1g2.toml``. The last run, with ``--record``,
gave SIGNOFF OPEN: 25 checks passed, and the bench's ``reset_clk`` run failed, with coverage, mutants
and the gate-level ``reset_clk`` runs behind it, on the pending list. The layout flow took under
three minutes from floorplan to GDS at four threads (eight in detailed routing), and each whole
sign-off about 25 minutes.

Released paths at 833 ps
------------------------

``make eco-retime`` timed the routed ECO database, the released layout on the updated kit, against
``constraints/1g2/func.sdc``. No path was changed. 3,277 ``clk`` endpoints fail at SS, in 119 classes
(the table by unit is in the specification, section Released paths at 833 ps).

.. code-block:: text

   corner check  group         WNS (ps)     TNS (ps)  failing
   slow   setup  clk             -132.8    -191093.6     3277
   slow   hold   clk               44.9          0.0        0
   fast   hold   clk               17.4          0.0        0

    WNS (ps)  count  start                                            end
      -132.8      3  u_migrate_in.s3_orig_hit                         u_migrate_in.wr_data
      -130.9    172  u_fence.entry.held_line                          u_fence.entry.held_slot
      -129.9      1  u_lookup.slot_valid                              u_lookup.ready
      -113.5    991  u_xbar.bank.u_bank.u_sram.u_ram                  u_xbar.bank.u_bank.kept_data

Synthesis and placement
-----------------------

Synthesis at 833 ps met the clock by 1 ps of its own estimate, with 42,978 cells, 16.2% LVT and
11.2% SLVT, and no banned cell. The floorplan stage measured 6,422.6 um2 of cells, from which the
outline follows (core 226.206 x 151.200 um, 53.0%). The first placement missed the 42 ps bar:

.. code-block:: text

   -- clk         -82.2       -477.8       54
      -82.2    800.2     29.5  u_fence.state[7][1]$_SDFF_PP0_   u_xbar.stage_line[7]$_DFF_P_

The worst path ends in four RVT cells of the smallest size (OA332x1, two OA211x2, NAND2x1 at 112 ps)
that drive 19.5 ps of wire to the kept stage. Synthesis had sized them for its estimate of the
wires, which placement exceeded, and the flow's first setup repair came only after the tree. The
speed grade now repairs setup once more before the tree, in the detailed placement stage
(67bb668).

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS clk (ps)
     - Failing
   * - without setup repair before the tree
     - -82.2
     - 54
   * - with it
     - +26.2
     - 0
   * - with it, the recorded layout (grid and synchronizer changes below)
     - +26.6
     - 0

Grid
----

The first routed layout (sign-off setup +30.6 ps, hold +12.8 ps, no router violation) failed the drop
on VSS. The register files draw about 8.4 mW each at this clock (their typical view's 6.6 mW for
the workload and the added 1.8 mW), and their VSS current reaches the nearest VSS bump column 34 um
west of them on the M8 straps.

.. code-block:: text

   FAIL  ir  fail drop/VSS: 3.2567 % (at most 2.7), 22.8 mV at u_migrate_in.u_buffer_high.u_rf (224.176, 139.248)

A scratch analysis of the routed grid with the kit's sheet resistances and the sign-off's instance
powers (not part of the flow) read VSS at 18.6 mV. Halving the M8 resistance there took it to
13.1 mV, and halving that of M9 left it at 18.6 mV, so M8 was the layer to strengthen. M8 is at
its widest (2.0 um). The register files first got M7 straps of their own, then the M8 pitch came
down from 10 um to 6.4 um (dba8d3a).

.. list-table::
   :header-rows: 1

   * - Layout
     - VSS
     - VDD
     - Setup, hold (ps)
   * - released grid
     - 22.8 mV (3.26%)
     - 17.0 mV (2.43%)
     - +30.6, +12.8
   * - register file M7 straps (39 VDD and 52 VSS vias to M7 each)
     - 20.2 mV (2.89%)
     - 11.7 mV (1.66%)
     - +32.8, +12.7 (flow)
   * - and M8 at 6.4 um
     - 13.5 mV (1.93%)
     - 9.2 mV (1.31%)
     - +35.7, +11.4
   * - and LVT synchronizer stages (recorded)
     - 13.5 mV (1.94%)
     - 9.5 mV (1.35%)
     - +29.9, +12.6

Synchronizers
-------------

At 833 ps an RVT synchronizer into ``clk`` has 706.8 ps to resolve at SS. ``make synchronizer-mtbf``
simulates the kit's DFFHQNx1 netlists at SS (0.63 V, 100 C) in ngspice, with a second flop as the
load, and holds the specification's table to its figures. It gave the time constants below at the
worse data edge of each flavour:

.. code-block:: text

   flavour  worse edge  tau (ps)  T0 (ps)  t_r at 833 ps  MTBF, one sync into clk at 125 MHz
   RVT      rise        22.97     1.80     706.8 ps       2.72 years
   LVT      fall        13.34     1.25     731.4 ps       1.1e11 years

The check's first version took tau as the slope of clock-to-output against the logarithm of the
data offset over 1e-3 to 1e-2 ps. That slope still rose by a few per cent a decade there, so tau came
out low and every MTBF high, one RVT synchronizer at 833 ps by a factor of 6.5. tau is now the slope
of the latch's own divergence. The bisection's two closest runs resolve to opposite values, and the
voltage between the first stage's master storage nodes differs between them by an amount that grows
as exp(t / tau). The fit takes that difference from 1 mV to 100 mV. Each node alone bends by a few
per cent above 10 mV (23.8 ps for the RVT inverter's input over 10 to 100 mV), and the voltage
between them stays linear. T0 is the intercept of clock-to-output at the divergence slope over 1e-4
to 1e-3 ps from the balance point. With the window halved or a decade lower, tau moves by 0.7% at
most:

.. code-block:: text

   case      1 to 100 mV  1 to 10 mV  10 to 100 mV  0.1 to 10 mV
   rvt_rise  22.97        22.86       23.10         22.81
   rvt_fall  22.70        22.69       22.68         22.60
   lvt_rise  13.38        13.38       13.37         13.35
   lvt_fall  13.34        13.37       13.31         13.36

The runs part at a level set by the simulator rather than by the data offset. In a trial with the
quiet time after the clock raised from 50 ps to 160 ps, tightening the RVT rising bracket from
6.7e-7 ps to 4.1e-11 ps left the 0.1 mV point at 123 to 124 ps after the clock. The slope does not
depend on that level, and LVT at the falling edge gave 13.38 ps with its bracket tightened to
5.2e-9 ps, against 13.34 ps.

The new t_r is 2.6 ps shorter than the scratch runs' for RVT and 0.5 ps for LVT, because setup is
read at the first stage's output slew (30.6 ps and 24.2 ps). The old t_r matches setup at a data
slew of 20 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Scratch runs
     - Clock-to-output slope (first version)
     - ``make synchronizer-mtbf``
   * - RVT tau, T0
     - 23.3 ps, 2.8 ps
     - 21.24 ps, 3.39 ps
     - 22.97 ps, 1.80 ps
   * - LVT tau, T0
     - 13.8 ps, 3.9 ps
     - 11.55 ps, 3.82 ps
     - 13.34 ps, 1.25 ps
   * - RVT, all seven at 833 ps
     - 0.32 years
     - 4.4 years
     - 0.68 years
   * - LVT, all seven at 833 ps
     - 1.4e9 years
     - 4.3e13 years
     - 2.8e10 years

The check still prints the clock-to-output slope and does not compare it. T0 was not checked as
closely as tau. At 1e-4 ps clock-to-output has not reached the divergence slope (21.8 ps for RVT,
rise), so the intercept fit is about 1 ps rms from the fixed slope, and T0 fitted a decade higher is
17 to 33% larger. Offsets below 1e-4 ps scatter by a few ps at the simulator's reltol of 1e-4, which
the check keeps, and deeper runs at a tighter reltol were not made. T0 also assumes that both sides
of the balance point have the same window.

The 14 synchronizer stages are now LVT, set in the scan swap stage, and the final timing report
fails if one has another cell. On the derivative's layout, whose stages are RVT, it stopped with:

.. code-block:: text

   FAIL: synchronizer stage u_cdc.u_clk_reset_echo_sync.sync_stage1$_DFF_P_ is DFFHQNx1_ASAP7_75t_R, not DFFHQNx1_ASAP7_75t_L

The bench's reset_clk run
-------------------------

In every sign-off run of the speed grade, ``+test=reset_clk`` failed:

.. code-block:: text

   ERROR cycle 672: ERROR 00000000 at after rst_n in a migration, expected 00000002

A trace of a scratch copy of the bench and RTL (with prints added, the RTL unchanged) showed the RTL
setting the bit one ``hclk`` cycle after the bench read it. ``rst_n`` fell at 549.589 ns and rose
at 551.308 ns, between two ``hclk`` edges. The reset synchronizer raised ``h_clk_reset`` at the
second ``hclk`` edge after the fall (557.370 ns), where the bench's read was sampled and got 0, and
ERROR became 2 at the next edge (561.370 ns). The bench reads ERROR as soon as ``rst_n`` rises, so
it fails whenever a pulse holds no ``hclk`` edge. The released bench fails the same way at 1.0 ns
with seeds 13, 16, 24, 26, 40 and 51, and the sign-off's default seed happens to pass at 1.0 ns. With
one ``hclk`` cycle of wait before the read, 0 of 40 seeds failed at each of 0.82, 0.833, 0.85, 0.9,
1.0 and 1.1 ns, against 12, 11, 6, 14, 5 and 15 with the bench as it is.

The bench is locked, so the run stays failed and is listed in ``signoff/pending`` with coverage and
mutants, which need every run to pass first. The interface now gives the latency of ERROR after
``rst_n`` (70e0801). The same traces found a window of about 28 ns after a START_IN write in which
``rst_n`` gives ERROR.cmd_dropped in place of migration_aborted (design review, row H3). It is open.

Recorded sign-off
-----------------

The own checks passed on the recorded layout (DEF MD5 ``31a22534…``, routed netlist ``ac299075…``):
floorplan, chains (1,406 or 1,407 flops on chains 0 to 6, 99 on chain 7) and their bad case, the
scan flush of all eight chains, four-state runs of RTL, synthesized and routed netlists, SLVT share
(11.2% of 42,978 synthesized, 6.9% of 59,148 routed), no banned cell in either netlist, and the
hand-off set with its views check (pin spans, every arc within 1 ps of the router, worst 0.59 ps at
SS, 0.80 ps at TT and 0.31 ps at FF) and its six bad cases.

.. code-block:: text

   OPEN  bench        15 of 16 items passed
   OPEN  gatesim      22 of 24 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   figures: ... die_area_um2=35851 ... power_mw=98.734 period_ns=0.833 setup_slack_ns=0.029944 hold_slack_ns=0.012613
   SIGNOFF OPEN chitose_sdh-1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded
   * - Setup, func, SS
     - +29.9 ps
   * - Hold, func, SS and FF
     - +35.8 ps, +12.6 ps
   * - Setup, shift, SS
     - +314.8 ps
   * - Hold, shift, FF
     - +12.6 ps
   * - Clock skew, latency, slew
     - 28.8 ps, 284 ps, 27.0 ps
   * - Static drop, VSS and VDD
     - 13.5 mV (1.94%), 9.5 mV (1.35%)
   * - Power at TT
     - 98.7 mW (macros 82.3 mW)
   * - Bench goals
     - 2.479 in, 2.409 out, accept ratio 1.0, lookup 4 cycles
   * - Die, utilization
     - 35,851 um2, 59.7%

Not run in this pass: a clean-clone rebuild of the speed grade, the protocol models, and the release
bars (the speed grade has no die area goal yet and is not released).

Views check on the four databases
---------------------------------

The views check now compares every functional arc at SS, TT and FF with the router's timing of its
database, with the chip's cell derate on clock-to-output, and fails beyond 1 ps. Its first runs on
the four databases, in a scratch build of each hand-off set before the speed grade's last layout,
gave these worst differences (ps); the recorded speed grade layout read -0.59, +0.80 and +0.31:

.. code-block:: text

   database     ss                           tt                          ff
   signed-off   -0.53 mo_valid min fall      +0.84 fn_throttle max rise  +0.27 mo_data[113] max fall
   ECO          -0.54 mo_valid min fall      +0.85 fn_throttle max rise  +0.28 mo_data[113] max fall
   d48          +0.68 lk_req_ready max fall  +0.85 lk_req_ready max fall +0.32 lk_req_ready max fall
   1g2          -0.56 lk_rsp_core_mask[3]    +0.79 lk_rsp_valid max fall +0.29 lk_rsp_core_mask[9]

Without the derate the SS view misses by up to 36.65 ps (``fn_throttle``), and a copy of the SS
view with ``fn_throttle`` 20 ps late fails at +21.18 ps. The margin under the tolerance is 0.15 ps.

Shift views against the router
------------------------------

The views check then took the shift views in as well (495ce00, 91dc239): a router session of its
own at each corner times each database in shift mode, and every arc of the SS, TT and FF shift
views is held to those figures within 1 ps, with the same derate. A first shift session found no
setup figure of ``scan_en`` to ``clk``: the worst paths from ``scan_en`` that ``clk`` captured all
ended at the ``scan_out`` ports, whose budgets the session had kept, and those are no register
check. The sessions now take the outputs' budgets off while they time the inputs, take the inputs'
budgets off while they time the outputs (a path from an input through the output gate had stood as
``hclk``'s clock-to-output figure of ``scan_out[0]``), and time the paths from an input to an
output on their own, which gives the 16 combinational arcs from ``scan_en`` to ``scan_out``. The
functional figures of the speed grade came out unchanged, row for row. ``make check-views`` and
``make check-views-cases`` on the four databases, rebuilt at 5692989 from an empty build folder
(final DEFs as recorded), gave these worst shift differences (ps), over 2,644 tables a corner:

.. code-block:: text

   database     ss                          tt                           ff
   signed-off   -0.55 scan_out[2] min rise  +0.84 fn_throttle max rise   +0.27 mo_data[113] max fall
   ECO          -0.65 scan_out[3] min fall  +0.85 fn_throttle max rise   +0.28 mo_data[113] max fall
   d48          -0.81 scan_out[3] min rise  +0.85 lk_req_ready max fall  +0.32 lk_req_ready max fall
   1g2          -0.76 scan_out[2] min rise  +0.80 fn_throttle max fall   +0.31 fn_throttle max fall

The functional differences were those of the table above for the three released databases, and
-0.59, +0.80 and +0.31 for the speed grade's recorded layout. An SS
shift view with the late ``scan_en`` to ``scan_out[2]`` arc 20 ps later fails the check:

.. code-block:: text

   FAIL Liberty build/handoff/work/signoff/cases/shifted_scan_arc.lib against build/handoff/work/signoff/reference_shift_ss.tsv: scan_out[2] scan_en max rise is 304.32 ps derated by 1.05, the router has 283.44 ps (+20.89 ps)

and so does the check given the functional figures as the shift ones
(``router figures of mode func, given as shift``). The check-views-cases target ran on the
signed-off database, the derivative and the speed grade.

Released databases after this pass
----------------------------------

The constraints, the flow's grid, scan swap, placement and final report stages, the synthesis
script and the hand-off target all changed in this pass, with the speed grade's changes behind its
settings. ``make signoff`` from a clean clone of 608b6de, with an empty ``build/`` beside the lock,
rebuilt the three released databases byte-identical (final DEFs ``82bd7541…``, ``dd232418…``,
``893a5fc3…``), ran their own checks and their hand-off sets with the new arc and pin-span checks,
and gave SIGNOFF PASS under ``--release`` for ``chitose_sdh``, ``chitose_sdh-eco`` and
``chitose_sdh-d48``, in 78 minutes. The pending rows of the speed grade did not touch them. The
commits after 608b6de change documents, records and the tools notes only.

After the shift views joined the views check and the synchronizer stages were named in one
procedure (360b582), ``make signoff`` ran again from a clean clone of e123f73 beside the lock, with
an empty ``build/``, on a newly installed machine. It rebuilt the three released DEFs byte-identical
again, passed their own checks and their hand-off sets with the shift arc comparison and its eight
bad cases, and gave SIGNOFF PASS under ``--release`` for all three, in 87 minutes:

.. code-block:: text

   SIGNOFF PASS chitose_sdh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chitose_sdh-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chitose_sdh-d48: 30 passed; not applicable: frozen, antenna, levels, faults

A CI dry run of the same commit from a clean clone with an empty ``HOME`` passed in 23 minutes.
