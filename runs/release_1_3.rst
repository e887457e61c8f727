Release 1.3
===========

Release 1.3 adds the 1.2 GHz speed grade ``chitose_sdh-1g2`` to the three released databases. Its
first pass (run record *Speed grade chitose_sdh-1g2, first pass*) ended at SIGNOFF OPEN on one
fault of the bench (design review, row H2). This record gives the bench's fix, the runs that found
and covered it, the seed regression that followed, the speed grade's sign-off and the release run.
The RTL and the four layouts did not change.

The lock
--------

The specification's locked limits were copied unchanged first (287c675). The speed grade's limits
now hold its die area goal, at most 35,852 um2, the outline derived in the first pass (230.526 x
155.520 um, 35,851.4 um2). The bench's own file is no longer locked; the reference model and the
locked list of open items stay locked, and ``signoff run`` passes the lock check in every run below.

The bench's ERROR reads after ``rst_n`` (H2, H5)
-------------------------------------------------

``reset_clk`` read ERROR as soon as ``rst_n`` rose. The bench now counts ``hclk`` rising edges from
the fall of ``rst_n``, strictly after it, and samples each ERROR read that follows a clk reset at the
edge that the interface gives for the bit, or at the first edge that the read can reach after a
longer pulse; a bench assertion fails a read sampled earlier. The command-cancelled case, which read
ERROR only after the directory had cleared, is now read the same way. Each read prints the edge at
which it was sampled and the edges that the pulse held.

The sweep is ``make reset-clk-sweep``: ``reset_clk`` with seeds 1 to 40 at 0.82, 0.833, 0.85, 0.9,
1.0 and 1.1 ns, built by ``scripts/seed_regression.py`` from the block's design description, and
summarized by ``scripts/reset_sweep_summary.py``. The run before the fix used the same script on a
checkout of 287c675, whose bench has no read lines to summarize:

.. code-block:: text

   before the fix (bench of 287c675)          after the fix (6a8be2b, make reset-clk-sweep)
   clk period (ns)  runs  failed              clk period (ns)  runs  failed
              0.82    40      12                         0.82    40       0
             0.833    40      11                        0.833    40       0
              0.85    40       6                         0.85    40       0
               0.9    40      14                          0.9    40       0
               1.0    40       5                          1.0    40       0
               1.1    40      15                          1.1    40       0
               all   240      63                          all   240       0

Every failure before the fix was "ERROR 00000000 at after rst_n in a migration, expected
00000002". At 1.0 ns the failing seeds were 13, 16, 24, 26 and 40, the ones that the first pass had
found among its seeds. After the fix the summary gives, for each read, the edge at which it was
sampled against the edges that the pulse held:

.. code-block:: text

   ERROR read after rst_n             sampled at edge  edges in the pulse  reads
   a command cancelled by rst_n                     4                   0    103
   a command cancelled by rst_n                     4                   1    137
   after rst_n in a migration                       3                   0     64
   after rst_n in a migration                       3                   1    239
   after rst_n in a migration                       4                   2    165
   after rst_n in a migration                       5                   3     12
   after rst_n in a migration              6 or later           4 or more    240

   reads after a 2-cycle rst_n pulse in a migration with no hclk edge in it: 35 in 34 runs

The pulse of the shortest length that the run draws, two cycles, with no ``hclk`` edge in it, is
among the cases 35 times, and each read at the third edge showed migration_aborted.

A first version of the fix read both bits at the third edge, as the interface then gave. It failed
all 240 runs, every one on "ERROR 00000000 at a command cancelled by rst_n, expected 00000001":
the cancel of a waiting command is registered on ``hclk`` once the reset has arrived, so
cmd_dropped is set at the fourth edge (design review, row H5). The interface now gives the fourth
edge for cmd_dropped, and the bench reads it there (091241d).

Two own checks were seen failing on a bad input. A scratch copy of the RTL whose migration_aborted
passes one more register failed ``reset_clk`` with 7 of seeds 1 to 10 at 1.0 ns, each with "ERROR
00000000 at after rst_n in a migration, expected 00000002"; the other three drew no pulse short
enough. ``make reset-latency`` (f9b3be7) is a directed bench of the RTL that reads STATUS and ERROR
at the edge before each latency and at it; all sixteen reads agreed with the interface, and
``make reset-latency-cases`` fails it on the same late copy of the RTL:

.. code-block:: text

   reset_latency: FAIL ERROR.migration_aborted at hclk edge 3 reads 0, expected 1
   reset-latency-cases: PASS, the bad input fails the check (exit 1)

The bench's other reads after a clk reset were read in the source: the STATUS read 24 ``clk``
cycles into the 80-cycle pulse and the STATUS read after the ERROR clear come, by the bench's own
waits, at the sixth and the seventh ``hclk`` edge or later, past the third and fourth edges at
which STATUS shows the reset (``make reset-latency``).

Seed regression (H6, H7, H8)
----------------------------

``make seed-regression`` (6f2681b) runs each of the twelve bench runs with seeds 1 to 20 on the RTL
of the block at 1.0 ns, the derivative at ``FENCE_DEPTH`` 48 and the speed grade at 833 ps, 720 runs.
The benches are built in Verilator as the sign-off builds them, with the zero-delay models of the
kit's two cells in ``tests/models/kit_cells.v`` (the kit's own models leave their inputs on the
timing checks' delayed nets, which Verilator does not drive; a first build with them failed every
run with "lk_req_ready high before the reset is released"). Its first run, at 091241d, took 18.6
minutes with eight runs side by side, two bench builds of about eight minutes each included, and
listed three failures, all at 833 ps:

.. code-block:: text

   chitose_sdh-1g2 test=workload seed 7 period 0.833 ns: ERROR cycle 6792: workload: fn_throttle rose after initialization, with 16 active fence entries and 1180 kept entries not known to be written
   chitose_sdh-1g2 test=closing seed 4 period 0.833 ns: ERROR cycle 48630: D 0: allocation 2 cycles into the closing step could not be placed
   chitose_sdh-1g2 test=closing seed 9 period 0.833 ns: ERROR cycle 48630: D 0: allocation 2 cycles into the closing step could not be placed

The two ``closing`` failures are the bench's (row H7). The run aims an allocation at each offset of
the closing step from the COMMIT's latency, measured once. The log of seed 4 shows the first round
at 11 cycles, nine tries at offset 0 that landed at 1, one at 0, and six tries at offset 2 that
landed at 3: at 833 ps ``clk`` is not a whole fraction of ``hclk``, so the crossing takes 11 or 12
cycles by the clocks' phase. The next try now aims with the last round's latency (6a8be2b).
``closing`` with seeds 1 to 40 at 0.82, 0.833, 0.9 and 1.0 ns at depths 32 and 48 then passed 320 of
320 runs, in a scratch run of the same script.

The ``workload`` failure is the RTL's (row H8). The run's own lines show the fence table's peak:

.. code-block:: text

   test workload: at most 31 fence entries in STATUS and 19 active entries
   test workload: fn_throttle high in 3 cycles, 1 times, first in cycle 6792
   test workload: 1 snoops waited, the longest for 3 cycles

Over the twenty seeds the peak in STATUS was 24 to 30 entries at 1.0 ns (30 with two seeds) and
24 to 31 at 833 ps, at depth 32, the same at depth 48 with no throttle. The kept entries that wait
for their beats to merge near the end of the inbound stream take the table within one or two
entries of full, and one draw fills it. The stimulus is the workload of the specification, timed in
``clk`` cycles, so the draw at 833 ps differs from the one at 1.0 ns only through the AHB commands'
timing. The RTL does not change in this release, and the failure stays listed.

The run of the release commit 6a8be2b, with the bench builds already made, took 2.9 minutes with six
runs side by side and listed one failure, the ``workload`` run of row H8:

.. code-block:: text

   Seed regression of the bench on the RTL
   seeds 1-20 (20), 720 runs, 1 failed, 2.9 min with 6 runs side by side

   chitose_sdh (design.json, clk 1 ns): 240 runs, 0 failed
   chitose_sdh-d48 (designs/chitose_sdh_d48.json, clk 1 ns): 240 runs, 0 failed
   chitose_sdh-1g2 (designs/chitose_sdh_1g2.json, clk 0.833 ns): 240 runs, 1 failed
     test=workload: 1 failed (seed@period: 7@0.833)

``make seed-regression-cases`` fails the check on a design description with a run that stops the
bench ("unknown test no_such_run").

The speed grade's sign-off
--------------------------

A whole ``signoff run signoff/chitose_sdh_1g2.toml`` on the recorded layout (final DEF
``31a22534…``), with the bench of 091241d and the four pending rows taken off, gave SIGNOFF PASS with
30 checks in 28 minutes: the twelve bench runs and the 24 gate-level runs at 833 ps passed, coverage
reached 99.794% of lines and 99.326% of branches (the released configuration's figures: the same two
lines and three branches are not reached), and the mutants caught 30 of 30 and 17 of 20 of the control
draw. The three survivors are those of the released configuration, each shown equivalent in the
verification plan (section Mutants), so no new survivor needs a test. The goals passed with the die
at 35,851 um2 against 35,852.

With the ``closing`` run's aim fixed, ``signoff run signoff/chitose_sdh_1g2.toml --record`` at
6a8be2b gave SIGNOFF PASS with 29 checks (the record check writes and is not applicable) in 28
minutes, beside the release run's layout stages. It wrote the same 17 figures to
``runs/signoff.csv`` as the first pass had, so the file did not change:

.. code-block:: text

   figures: bench_migrate_in_entries_per_cycle=2.479 bench_migrate_out_entries_per_cycle=2.409 bench_snoop_accept_ratio=1 bench_lookup_latency_cycles=4 synth_cells=42978 die_area_um2=35851 core_area_um2=34202 cell_area_um2=8560.8 wire_length_um=5.338e+05 power_mw=98.734 period_ns=0.833 setup_slack_ns=0.029944 hold_slack_ns=0.012613 timed_endpoints=53563 exceptions=9 excepted_endpoints=192 max_delays_ns=8.582
   SIGNOFF PASS chitose_sdh-1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its mutants and coverage were those of the first run: 30 of 30, 17 of 20 with the same three
survivors, 99.794% of lines and 99.326% of branches.

Release run
-----------

``make signoff`` ran from a clean clone of 6a8be2b at ``/work/rel13``, beside the lock, with an empty
``build/``, in 127 minutes of wall time (05:10 to 07:17), beside the speed grade's ``--record`` run
(05:10 to 05:38) and a CI dry run (05:41 to 06:20). It rebuilt the four databases to GDS, ran
their own checks and their hand-off sets with the views check and its bad cases, held the speed
grade's synchronizers to the specification's table, and gave SIGNOFF PASS under ``--release`` for
all four:

.. code-block:: text

   SIGNOFF PASS chitose_sdh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chitose_sdh-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chitose_sdh-d48: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS chitose_sdh-1g2: 30 passed; not applicable: frozen, antenna, levels, faults

The four figures lines:

.. code-block:: text

   chitose_sdh      figures: bench_migrate_in_entries_per_cycle=2.325 bench_migrate_out_entries_per_cycle=2.41 bench_snoop_accept_ratio=1 bench_lookup_latency_cycles=4 synth_cells=40514 die_area_um2=34757 core_area_um2=33134 cell_area_um2=8371.8 wire_length_um=5.2278e+05 power_mw=82.004 period_ns=1 setup_slack_ns=0.050351 hold_slack_ns=0.012477 timed_endpoints=53563 exceptions=9 excepted_endpoints=192 max_delays_ns=4.5
   chitose_sdh-eco  figures: bench_migrate_in_entries_per_cycle=2.325 bench_migrate_out_entries_per_cycle=2.41 bench_snoop_accept_ratio=1 bench_lookup_latency_cycles=4 synth_cells=40514 die_area_um2=34757 core_area_um2=33134 cell_area_um2=8578.4 wire_length_um=5.2685e+05 power_mw=82.148 period_ns=1 setup_slack_ns=0.041824 hold_slack_ns=0.012686 timed_endpoints=53563 exceptions=9 excepted_endpoints=192 max_delays_ns=4.5
   chitose_sdh-d48  figures: bench_migrate_in_entries_per_cycle=2.325 bench_migrate_out_entries_per_cycle=2.41 bench_snoop_accept_ratio=1 bench_lookup_latency_cycles=4 synth_cells=48298 die_area_um2=37312 core_area_um2=35627 cell_area_um2=9453.2 wire_length_um=6.0449e+05 power_mw=84.545 period_ns=1 setup_slack_ns=0.044384 hold_slack_ns=0.012026 timed_endpoints=57099 exceptions=9 excepted_endpoints=192 max_delays_ns=4.5
   chitose_sdh-1g2  figures: bench_migrate_in_entries_per_cycle=2.479 bench_migrate_out_entries_per_cycle=2.409 bench_snoop_accept_ratio=1 bench_lookup_latency_cycles=4 synth_cells=42978 die_area_um2=35851 core_area_um2=34202 cell_area_um2=8560.8 wire_length_um=5.338e+05 power_mw=98.734 period_ns=0.833 setup_slack_ns=0.029944 hold_slack_ns=0.012613 timed_endpoints=53563 exceptions=9 excepted_endpoints=192 max_delays_ns=8.582

The final DEFs, each byte-identical to its record:

.. code-block:: text

   82bd7541d80db14bea998fe6007f29be  build/pnr/final.def
   dd232418a2f52b3e252a38e54ecf0fc0  build/eco/final.def
   893a5fc3bb307be0b0490cdec2882e73  build/d48/pnr/final.def
   31a22534b6135520a48013b8bf2aca2e  build/1g2/pnr/final.def

Excerpt of the speed grade's release report (``build/signoff/chitose_sdh-1g2/report.json`` of the
release run, item texts shortened to their figures and end points):

.. code-block:: text

   PASS slack/setup/func/SS: 0.029944 ns (at least 0), u_xbar.read_head_index[0]$_DFFE_PP_/QN to u_xbar.bank[6].u_bank.u_sram.u_ram/addr_in[6]
   PASS slack/hold/func/SS: 0.035797 ns (at least 0), u_fence.behind[10]$_SDFF_PP0_/QN to u_fence.entry[9].held_slot[2]$_DFF_P_/SI
   PASS slack/hold/func/FF: 0.012613 ns (at least 0), u_xbar.bank[0].u_bank.result_mask[4]$_SDFF_PP0_/QN to u_lookup.lk_rsp_core_mask[2]$_SDFFE_PP0P_/SI
   PASS ir/drop/VDD: 1.353 % (at most 2.7), 9.47 mV at clkbuf_5_6__f_clk (96.174, 144.45)
   PASS ir/drop/VSS: 1.9356 % (at most 2.7), 13.5 mV at u_migrate_in.u_buffer_high.u_rf (224.176, 139.248)
   PASS goals/die_area_um2: 35851 (at most 35852)
   PASS goals/bench_snoop_accept_ratio: 1 (at least 1)
   PASS mutants/all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   PASS mutants/control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS coverage/lines: 99.794 % (at least 90), 968 of 970 covered; not rtl/sdh_bank.sv:203, rtl/sdh_bank.sv:204
   PASS electrical/slew/func/SS: 0 pins over; worst rebuffer452/A 0.2504 ns (at most 0.32)
   PASS drc/gds/wires: 0 wires, vias or pins of the database are missing from the GDS

The speed grade's release run caught 30 of 30 mutants and 18 of 20 of the control draw: the sign-off
proved the ``bi_count`` survivor equivalent within its time limit in this run, as the verification
plan says it does in some runs, and the other two survivors are the released configuration's. Its
hand-off views agreed with the router within 0.80 ps in both modes (TT, ``fn_throttle``), and its
synchronizer check passed with 2.8e10 years for the seven LVT synchronizers at 833 ps.

The commits after 6a8be2b change documents and records only.

CI dry runs
-----------

A CI dry run of 8ba0b79 from a clean clone with an empty ``HOME`` passed in 40 minutes, beside the
release run. The speed grade's function step now runs coverage and mutants, which the bench fault
had stopped before.
