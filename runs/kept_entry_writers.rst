Kept-entry writers for the fenced workload
==========================================

The workload run was changed to drive the block as the chip will: while cluster 1 migrates in or
out, the home node fences every snoop whose response names one of its cores, in the cycle after the
response, retires it 20 to 40 cycles later, and sends no allocation while ``fn_throttle`` is high.
On the RTL of the signed-off layout (1cc5e8a) that run failed:

.. code-block:: text

   ERROR cycle 3519: workload: fn_throttle rose after initialization, with 16 active fence entries
                     and 33 kept entries not known to be written
   ERROR cycle 3637: workload: a snoop offered in cycle 3520 was held back by fn_throttle until cycle
                     3637 and taken in cycle 3637

``fn_throttle`` was high in 2,844 cycles, and 14 snoops waited, the longest for 192 cycles.

Cause
-----

Every retire during the inbound stream leaves a kept entry, so kept entries arrive at 0.5 per cycle.
The merge took them one at a time as jobs of its own, and each waited behind every beat that was
buffered when it was taken, about 60 beats with the stream running at full rate. They left at about
0.01 per cycle and filled the table. The merge pipeline cannot take one kept job and one beat in
every cycle anyway: it passes at most five jobs in seven cycles.

Fix
---

Each bank slice now writes the kept entries of its own sets, in bank cycles that no lookup and no
engine access wants (e297e43). The fence table hands on its lowest kept entry that no buffered beat
of its set holds back, one per cycle, through a stage in the crossbar that waits for a free slice
and for no engine write of the row. Dropped kept entries take turns with the merge's drops at the
back-invalidate port. The review of that change and the runs that followed added:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Why
   * - f62b896
     - ``FENCE_DEPTH`` 32, outline held at its frozen size
     - The writers added about 1,200 um2 at depth 48, and the floorplan stage grew the die to
       37,107 um2, past the locked 34,758 um2.
   * - 49acc5e
     - A woken lookup re-enters in the port's idle cycle. Kept entries of one set wait together.
     - The fenced workload on the routed netlist lost a snoop slot at a re-entry (cycle 4044). A
       higher kept line of a set could be written before a lower one.
   * - efa66da, 54090f2
     - Every queue read defined; the equivalence proof fails on any x finding
     - The proof had run with the RTL's x free.
   * - 6e431c7
     - The back-invalidate port chooses its transfer without ``bi_ready``
     - The first layout met setup at SS by 1.3 ps in the flow, on the path from ``bi_ready``.
   * - 04670b8
     - The writer holds its merged row again. Dropped kept entries queue in two places, banks in
       turn.
     - Without a held row a writer needed two free bank cycles in a row, and lookups of one bank in
       every other cycle stalled every merge for as long as they lasted.
   * - cf7f7e1
     - ECO edits are legalized with unchanged cells locked
     - The ECO on the new layout moved 1,198 signed-off cells.

Result
------

The workload passes on the current RTL with ``fn_throttle`` low throughout, at most 29 entries
held (19 active), and no snoop waiting. The whole sign-off of the rebuilt layout (layout of
cf7f7e1, run at b8e2cff with ``--record``) gave SIGNOFF PASS:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed       (worst slew 0.2662 ns, at most 0.32)
   PASS  ir           2 of 2 items passed         (VSS 2.608%, VDD 2.051%)
   PASS  drc          3 of 3 items passed         (74 of 368 windows)
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS chitose_sdh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout (95736b7)
     - Kept-entry writers (cf7f7e1)
   * - Inbound, outbound entries per cycle
     - 2.769, 2.408 (no snoop fenced)
     - 2.325, 2.410 (every snoop fenced)
   * - Snoop accept ratio
     - 1.000
     - 1.000
   * - ``FENCE_DEPTH``
     - 48
     - 32
   * - Cells, synthesized and placed
     - 37,829 and 45,771
     - 40,514 and 55,739
   * - Starting utilization at the frozen outline
     - 53.0%
     - 54.4%
   * - Setup, func, SS
     - +42.1 ps
     - +50.4 ps
   * - Hold, FF
     - +13.4 ps
     - +12.5 ps
   * - Static IR drop, worst rail
     - 2.62%
     - 2.61%
   * - Power (workload)
     - 80.5 mW
     - 82.0 mW

Not checked
-----------

- The pipeline model still writes kept entries at the merge head, so it does not cover the writers,
  the stage or the read hold. The review worked their cases by hand and in simulation, and the
  bench's reference model follows every order of a set's writes that the interface allows.
- No bench run drives lookups of one bank in every other cycle during a migration, which was the
  case that stalled the merge without a held row, nor the same-set order case of the review.
- The starting utilization is 54.4% at the frozen outline, inside the floorplan check's band of
  1.5 points around 53%.
