Port buffer on scan_en
======================

``scan_en`` reaches the SE pins of 8870 scan flops and 169 clock gates, and the 16 AND gates at the
ends of the scan chains, through a tree of buffers and inverters that repair builds. Every other
input port gets a BUFx2 from ``buffer_ports`` in the stitch stage. ``scan_en`` was left out there,
because case analysis holds it in both modes, and so its load at the port was whatever repair left.

Cause
-----

The stitch stage lifts the case analysis for its repair, but it took the placement estimate before
that, while ``scan_en`` was still held. A held net gets no wire from the estimate, so the repair saw
the port net as 7.7 to 12.1 fF of pins and left 19 loads on the port, 18 to 203 um from it (the 16
scan port gates, two flops and the root inverter). Estimated with the port free, the same net
carries 51.3 fF of wire, the port's slew with the assumed BUFx2_ASAP7_75t_L driver is 416 ps, and
20 pins are over the 320 ps limit. The clock tree stage estimates in the same order and left the
net as it was. The first repair to see the wire was the one in the global route stage, which put
``load_slew9625`` (BUFx5) ahead of 17 of the loads.

.. code-block:: text

   scan_stitch.log     -- scan_en drives 19 pins after repair
   final.def           - scan_en ( PIN scan_en ) ( rebuffer1 A ) ( load_slew9625 A ) + USE SIGNAL
   chitose_sdh_ss.lib  pin("scan_en") { direction : input; capacitance : 5.4640; ...

The signed-off layout therefore has the port driving two pins, not 19. Its load at the port is
5.46 fF at SS, against 0.70 to 0.94 fF for the other south-edge inputs, and it depends on which
stage first sees the wire.

Fix
---

- The stitch stage inserts one BUFx2_ASAP7_75t_R on ``scan_en`` with ``insert_buffer`` at the port's
  x in the bottom row, ahead of its repair, and holds the port net and the buffer with
  ``set_dont_touch``. The router adds a number to the names (``scan_en_port_buffer4980`` and
  ``scan_en_port_buffered4980`` in this run).
- The stitch stage takes its placement estimate inside the window in which ``scan_en`` is free, so
  its repair sizes the tree on wires.
- The final report fails unless ``scan_en`` drives exactly one pin. A copy of the new layout with
  one SE pin moved onto the port net stopped it with ``FAIL: scan_en drives 2 pins, not its buffer
  alone``.

The figures below come from the routed layouts extracted with the kit's rules, as the final report
extracts them, with ``scan_en`` free of its case analysis. Arrivals are in shift mode, where the port
has an input delay of 1600 ps in a cycle of 10 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout (95736b7)
     - Same RTL with the port buffer
   * - Loads of the port
     - 2 (INVx4 at 26.5 um, BUFx5 at 5.5 um)
     - 1 (BUFx2 at 2.4 um)
   * - Port load at SS, pins and wire
     - 2.758 + 2.706 = 5.464 fF
     - 0.507 + 0.176 = 0.683 fF
   * - ``scan_en`` in the SS hand-off Liberty
     - 5.4640 fF
     - 0.6825 fF
   * - Slew at the port, BUFx2_ASAP7_75t_L driver, SS
     - 38.2 ps
     - 9.5 ps
   * - Tree
     - 523 cells in 13 levels, fanout up to 64
     - 534 cells in 10 levels, fanout up to 59
   * - Tree after stitching, pins over the slew limit and worst slew
     - 20 and 610.6 ps
     - 0 and 244.0 ps
   * - Worst slew on the tree, SS
     - 240.8 ps
     - 255.0 ps
   * - Arrival at the SE pins, SS
     - 1945.0 to 2888.0 ps (spread 943.0 ps)
     - 1986.3 to 2767.3 ps (spread 781.0 ps)
   * - Worst setup slack at the SE pins, SS
     - +7232.6 ps
     - +7331.4 ps
   * - Worst hold slack from ``scan_en``, FF
     - +1.3 ps
     - +14.1 ps
   * - Setup, func, SS (clk)
     - +31.4 ps
     - +32.0 ps
   * - Hold, func, FF (clk and hclk)
     - +13.5 ps and +15.4 ps
     - +13.1 ps and +16.2 ps
   * - Scan ports, shift, setup at SS and hold at FF
     - +8067.9 ps and +19.5 ps
     - +8107.8 ps and +16.8 ps
   * - Limit violations in the final report, both modes
     - 0
     - 0
   * - ``route_eco``
     - database kept
     - database kept
   * - Design area
     - 19106 um2
     - 19120 um2

Decision
--------

Timing did not call for the buffer. After the 1600 ps input delay, more than 7.2 ns of the shift
cycle is left at every SE pin, the spread of arrivals stays under 1 ns, and the tree's slews are
within the limit in both layouts. The buffer is kept because of the port's load as the chip sees
it. Without it that load is set by whichever repair first sees the tree's wire, about 60 fF after
stitching and 5.46 fF after global routing, and it can move with any change of placement. With a
held buffer beside the port, the hand-off views give ``scan_en`` the input of one BUFx2, as for the
other inputs, whatever the later repairs build. A run with the buffer alone and the estimate left
where it was also ended with one load on the port, but its buffer drove the 19 loads with a worst
slew of 674.5 ps until the global route stage, so the estimate was moved as well.

Not checked
-----------

- The figures in the second column come from a layout built with this change on the RTL of the
  signed-off layout, in a build folder of its own. The sign-off command was not run on that layout,
  and neither were the simulations or the equivalence check. ``check-scan`` and
  ``check-scan-final`` passed on it.
- In that run the clock tree stage still took its estimate before it freed ``scan_en``, and 24 pins
  of the tree were over a limit after that stage (worst 354.6 ps) until the global route stage
  repaired them. The clock tree stage now estimates inside the window too (6e8c6eb).
- On the layout of the kept-entry writers the port again drives exactly one pin (the final report's
  check), and the SS hand-off view gives ``scan_en`` 0.6751 fF.
- The hand-off Liberty has no timing arcs on ``scan_en``, because its model is written in functional
  mode with the port held. The chip cannot time ``scan_en`` into the block from the views.
- Hold on the paths from ``scan_en`` is timed neither by the flow nor by sign-off, because both modes
  hold the port.
