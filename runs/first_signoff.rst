First sign-off
==============

The whole sign-off was run on the layout built by ``make final`` at commit 95736b7 (``FENCE_DEPTH``
48, with the scan enable tree repaired as *Slew on the scan enable tree* describes):

.. code-block:: text

   signoff run signoff/chitose_sdh.toml --record -j 8      (16.6 minutes)

Every check passed or had nothing to judge, and the figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS chitose_sdh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Where
   * - Setup, func, SS
     - +42.1 ps
     - ``u_migrate_in.await_head[1]`` to ``u_migrate_in.ready_q``
   * - Hold, func, FF
     - +13.4 ps
     - ``u_migrate_in.s2_index[9]`` to ``u_migrate_in.write_slot_regs[2].data[7]``
   * - Setup, shift, SS
     - +743 ps
     - ``u_cdc.status_hold_taken`` to ``u_cdc.seen_toggle``
   * - Worst slew, SS
     - 0.2349 ns against 0.32 ns
     - a scan enable pin in the fence table
   * - Static drop
     - 2.62% (VSS), 2.06% (VDD)
     - the upper register file
   * - Port register skew, clk, SS
     - 10.4 ps against 50 ps
     - 586 port registers
   * - Power, workload, TT
     - 80.5 mW
     - ``+test=workload``
   * - Mutants
     - 93.3% of 30 (all), 80% of 20 (control)
     - survivors listed in the run's mutants.csv
   * - Line coverage
     - 99.6%, branches 98.9%
     -

The flow's own extraction read the worst setup slack 10.7 ps lower (+31.4 ps) than sign-off did, so
the flow is the more pessimistic of the two on this layout. Six mutants survived this run. Bench
cases added afterwards catch three of them, and the verification plan gives the reasons for the
other three (section Mutants).

The own checks on the same layout passed: the floorplan and scan checks, the four-state simulation
of the routed netlist, the scan flush through all eight chains (1,253 flops in each of chains 0 to
6, 99 in chain 7), the SLVT share (1.9% of 45,771 cells) and the layout summary (57.2% of the core).
