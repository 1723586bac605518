First whole sign-off run
========================

The first whole run of the sign-off command covered every check on the routed layout of the frozen
RTL (layout from commit f0e88c1, RTL from 5ee7844, bench as of 4d215b0). It took 64 minutes, most
of it in the timing group's port audit at the slow corner, and wrote ``runs/signoff.csv``.

.. code-block:: text

   FAIL  gatesim      12 of 22 items passed, 761 s
           fail synth/test=workload: fails from seed1, seed2: BENCH FAIL (1 errors), after: [24.500 ns cycle 25] expected protocol error: marker while the link is up
   FAIL  ir           0 of 2 items passed, 1395 s
           fail drop/VDD: 48.213 % (at most 3), 337 mV at u_request_store.u_bank1_low.u_macro (58.446, 18.048)
           fail drop/VSS: 29.04 % (at most 3), 203 mV at u_request_store.u_bank0_high.u_macro (5.234, 17.664)
   SIGNOFF FAIL maltese_c2c (not signed off): 26 passed; failed: gatesim, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals.

Gate-level simulation
---------------------

From random start states the far-side model of the bench took adapter transfers in the first two
core edges, before the reset had acted at the ports. It queued a bogus link reset marker and
returned it at once, so the link came up three cycles early and the first AHB-Lite poll was driven
into the fabric domain's last reset edge, where the slave shows OKAY without taking the transfer.
The RTL run from the same random states failed in the same way, and the register block was read
and simulated for a fault of its own without finding one. The bench now judges and takes nothing
before the reset has acted, and its own variables start from set values. All eleven runs then pass
from eight random starts and from all ones in the RTL. The gate-level check was not run again on
this layout.

IR drop
-------

All six register-file macros sat at 0.36 to 0.44 V of the 0.70 V supply, and the worst standard
cell, in a pin channel of the request store, at 0.567 V; the median node was at 0.682 V. The
register files' supply stripes were joined to the grid by too little metal, and the rows in the
narrow pin channels between macros were fed only from far. The grid fix and its figures are in
its own record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +72.0 ps (0.980 ns)
   * - hold slack, worst mode and corner
     - +8.1 ps
   * - synthesized cells
     - 50,439
   * - cell area
     - 10,523 um2
   * - core, die
     - 33,987 um2, 34,873 um2
   * - power on the workload
     - 106.6 mW (estimate: SRAM power as stated in the configuration)
   * - link throughput (bench)
     - 67.84 GB/s
