scan_en timed in shift mode
===========================

Release 1.0 held ``scan_en`` by case analysis in both modes, at 0 in ``func.sdc`` and at 1 in
``shift.sdc``. No path from the port was timed in either mode: not to the SE pins of the 9,944 scan
flops, not to the test enables of the clock gates and not to the AND gates at the ends of the
chains. On the tester the port changes between shift and capture at an edge of the shift clock, so
those pins must settle within the 10 ns cycle after the change and hold at FF.

Change
------

- ``shift.sdc`` no longer holds ``scan_en``. Its budget stays the south edge's, from
  ``common.sdc``: input delay 1,600 ps at most and 0 ps at least, counted from the mean ``clk``
  arrival at the registers.
- The chains' hold repair in the layout flow (scan hold stage) still holds the port at 1, set ahead
  of the shift constraints. It repairs the chain paths, and with the same constraints as before it
  leaves both released layouts as they were. A first trial that read the new ``shift.sdc`` there
  inserted the same five hold buffers at the same places in another order, so their names and the
  DEF differed.
- The shift-mode final report writes the paths from ``scan_en`` to ``final_shift_scan_enable.rpt``
  and fails when none is timed. A copy of the stage that read the constraints with the port held at
  1 stopped with ``FAIL: no timed path from scan_en``.

Rebuilt from commit 98d8050 into an empty folder, both layouts came out byte-identical to release 1.0
(``final.def`` MD5 ``82bd7541…`` signed-off, ``dd232418…`` ECO). No ECO stage was needed.

Results
-------

Sign-off timing and electrical checks ran on both layouts with the new constraints (``signoff run
--only slack,electrical``, plus crossings, constrained, sdc and exceptions on the signed-off layout).
Every check passed. The paths from ``scan_en`` were then reported from the same extracted parasitics
with ``report_checks -from [get_ports scan_en]``, and by the flow's final report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - ECO layout
   * - Setup from ``scan_en``, SS, sign-off parasitics
     - +6,227 ps (to ``scan_out[7]``)
     - +6,211 ps
   * - Hold from ``scan_en``, FF, sign-off parasitics
     - +22.6 ps (to an SE pin in ``u_fence``)
     - +25.6 ps
   * - Same, flow's final report (setup, hold)
     - +6,209.6 ps, +25.0 ps
     - +6,197.2 ps, +25.9 ps
   * - Endpoints reached from ``scan_en``
     - 10,165
     -
   * - Worst setup, shift, SS (sign-off, all paths)
     - +280.1 ps (``rst_n`` bound, as in release 1.0)
     - +274.0 ps
   * - Worst hold, shift, FF (sign-off)
     - +12.5 ps (unchanged)
     - +12.7 ps (unchanged)

The closest hold is to the SE pins of flops behind a branch of two BUFx2 from the port buffer, 22
ps later than their clock. ``hclk`` reaches its registers about 180 ps before ``clk`` reaches its own
in shift (mean arrivals at SS 70 and 252 ps), so the ``hclk`` chain has more hold margin from
``scan_en`` than the ``clk`` chains.

.. code-block:: text

   so_scan/signoff.log   PASS  slack        42 of 42 items passed
                         PASS  electrical   13 of 13 items passed
                         PASS  constrained  19 of 19 items passed
   final_report_shift    -- slow setup from scan_en: slack 6209.6 ps at scan_out[7]
                         -- fast hold from scan_en: slack 25.0 ps at u_fence.entry[5].held_slot[3]$_DFF_P_/SE

Not covered
-----------

The hand-off Liberty views model functional mode and still carry no arc on ``scan_en``. What the
chip must give the port is in the integration notes, section Scan.
