Bench: HRDATA in reset
======================

A copy of the RTL whose HRDATA register resets to 1 in place of 0 (``sdh_ahb_regs``, the reset
branch of the ``ahb_rdata`` register) passed every landing check at 392307a. The bench compared
``ahb_rdata`` only in the data phase of a read, when the register already holds the read's value, so
the reset value never reached a comparison. The integration notes' reset table (section Resets) gives
``ahb_rdata`` as zero under ``hresetn``; the interface's ``hresetn`` paragraph now says so too.

Check added
-----------

The bench's AHB monitor, which already held HREADYOUT high and HRESP at OKAY outside transfers, now
also fails a run when ``ahb_rdata`` is not zero at the end of an ``hclk`` cycle whose rising edge found
``hresetn`` low. It judges from the second such edge after time zero, as the HREADYOUT check does, so
that the gate-level runs' random starts have been reset. Between reads, and after ``hresetn`` rises
until the first read, HRDATA stays unchecked, since the interface gives it no value there.

Runs
----

All with ``tb/run.sh`` (Verilator 5.046, ``+period_ns=1``, the bench's fixed seeds), ``JOBS`` 6 or 12
runs side by side.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result
   * - 392307a
     - copy with HRDATA reset to 1
     - 12 of 12 pass: the fault as it was found
   * - dab2569
     - released (``rtl/files.f``)
     - 12 of 12 pass, figures unchanged (2.325 and 2.410 entries per cycle, accept ratio 1.000,
       latency 4)
   * - dab2569
     - copy with HRDATA reset to 1
     - 12 of 12 fail; each run's first error is ``ERROR cycle 8: AHB HRDATA 00000001 after an hclk
       edge with hresetn low, zero expected``. Each run has three at its start (cycles 8, 12 and
       16); ``fence`` and ``backinv`` three more at the reset of their second part (6 in all), and
       ``reset_hclk`` 15, from its resets in mid-run. No run printed another error

``make bench-cases`` (dab2569) writes the copy with ``tests/cases/rdata_reset_one.py``, builds the
bench on it and passes only when ``tb/run.sh`` reports every run failed and each run's log holds the
check's message. From an empty folder it printed::

   ERROR cycle 8: AHB HRDATA 00000001 after an hclk edge with hresetn low, zero expected
   bench-cases: PASS, the bad input fails all 12 runs on the HRDATA reset check (exit 1)

in 6 min 32 s, nearly all of it the bench's build with four compile jobs. With the bench of 392307a
put back in the working tree, the same target failed, as it must::

   bench-cases: FAIL, the bad input was not caught in every run (0 runs show the check; exit 0), see build/bench_cases/rdata_reset_one.log

The step runs in the landing checks (``bench-cases``, four cores).

Landing checks
--------------

A dry run of the landing checks from a clean clone of dab2569 with an empty HOME passed 21 of 21 steps
in 2,075 s (the 20 steps before took 1,539 s and 1,831 s at 392307a and c0035c6). ``bench-cases``
passed as above. The four function sign-offs (``chitose_sdh``, ``-d48``, ``-1g2``, ``-feco``) passed
bench, coverage and mutants with the new check, with the figures of their records (2.325, 2.410, 1.000
and 4 for the block). Their mutant draws hold no mutant of the HRDATA reset, so the draw's figures do
not show this check.

A second dry run from a clean clone of e278ce3, which adds this record, passed 21 of 21 steps in
1,953 s.

Not run
-------

- The gate-level runs of the sign-off (``gatesim``) were not run with the new check; they run at a
  release. The check judges no cycle before the second ``hclk`` edge with ``hresetn`` low, and the
  register resets synchronously at the first.
- The revision's bench takes the check through ``eco/tb.patch``, which applies with its hunks moved
  by the four added lines; its twelve runs passed in the landing checks' ``feco-function`` step. No
  bad input was run on the revision's RTL.
