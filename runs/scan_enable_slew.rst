Slew on the scan enable tree
============================

The whole sign-off at ``FENCE_DEPTH`` 48 failed only electrical, in both modes:

.. code-block:: text

   fail slew/func/SS: 7 pins over, worst 0.3223 ns (at most 0.32), rebuffer513/A

All seven pins were loads of ``rebuffer498``, an INVx2 driving 16 inverters. Slew margins of 10% and
20% in repair, and a repair round on extracted wires, had left them unchanged, and the layout flow's
own limit report on the extracted wires showed no violation at all.

Cause
-----

The net belongs to the buffer tree of ``scan_en``: the port, a BUFx6f, then inverters down to the
scan flops and clock gates. Both modes hold ``scan_en`` by case analysis, and the timer gives a
constant net no slew, so every repair after stitching and the final limit report skipped the whole
tree. The stitch stage had lifted the case analysis for its own repair, but the tree was sized there
on placement estimates, before the clock tree and routing moved its loads. With the port free, the
flow's extraction of the routed layout shows the tree plainly:

.. code-block:: text

   rebuffer498/Y ^ 260.65:325.15 v 208.67:265.25
   rebuffer513/A                         320.00  328.97   -8.97 (VIOLATED)
   (17 pins over the limit, the driver's output among them)

Fix
---

- Every repair of slew and load after stitching (clock tree and global route stages) and the final
  limit report now run with ``scan_en`` free of its case analysis, and put the mode's level back
  afterwards. The level is read from the mode's SDC.
- A new stage, ``route_eco``, runs on the routed database before fill. It extracts the wires, repairs
  every driver within 10% of a slew or load limit with ``scan_en`` free, legalizes, removes the
  wires of each net whose cells changed and routes them again incrementally. It fails if any pin is
  still over a limit or the router leaves a violation. With nothing to repair, it keeps the database
  unchanged.

The ECO stage was first run alone on the routed database of the failing layout. It resized three
inverters of the tree (``rebuffer498`` to INVx6, ``rebuffer444`` to INVx5 and ``rebuffer31``) and added
one buffer, routed 7 nets again with no violation, and left no pin over a limit, with every slack
unchanged to 0.1 ps. With the upstream repairs in place, the next full run reached ``route_eco`` with
no pin near a limit, so that stage kept the database as routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of b834b1f)
     - After
   * - Slew, func and shift, SS
     - 7 pins over, worst 0.3223 ns
     - pass
   * - Setup, func, SS
     - +49.1 ps
     - +42.1 ps
   * - Hold, worst corner
     - +12.3 ps
     - +13.4 ps

The figures after the fix come from ``signoff run signoff/chitose_sdh.toml --only slack,electrical``
on the new layout. The setup slack fell by 7 ps because the larger repairs moved the placement a
little. The whole sign-off was run afterwards and is recorded in ``runs/signoff.csv``.
