Base sign-off pass
==================

The whole sign-off run on the layout with the strengthened grid (commit 1f53073, RTL frozen at
5ee7844, bench with the reset fix of 2ac2238) ended SIGNOFF PASS at 1.02 GHz. It took 65 minutes
and rewrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1291 s
   PASS  ir           2 of 2 items passed, 1863 s
   PASS  clocks       16 of 16 items passed, 3888 s
   figures: ... power_mw=106.49 period_ns=0.98 setup_slack_ns=0.056321 hold_slack_ns=0.005757 ...
   SIGNOFF PASS maltese_c2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - setup slack
     - +72.0 ps
     - +56.3 ps
   * - hold slack
     - +8.1 ps
     - +5.8 ps
   * - IR drop, VDD and VSS
     - 48.2%, 29.0%
     - 2.48%, 2.38%
   * - gate-level runs passed
     - 12 of 22
     - 22 of 22
   * - power on the workload (estimate)
     - 106.6 mW
     - 106.5 mW
   * - cell area
     - 10,523 um2
     - 10,541 um2

The own checks passed on the same final netlist: 16 chains flushed, no control output unknown
after reset in the RTL or the netlist, SLVT 2.3% of 65,898 cells, outline 2.50 to 1 at 50.0%.
Not checked by this run: the DRC deck ran on 72 of the die's 360 windows, as the command samples
them, and 68,203 markers in the 16 rules that stock blocks also break were not judged. Figures
through the SRAM macros rest on their typical-only Liberty and are estimates.
