Layout checks of the first clean route
======================================

The first route without router markers was checked by the sign-off command for slack,
electrical rules, clocks, routing, placement, macros and the power grid, on the final DEF of the
flow. All seven passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 89 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  macros       11 of 11 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 544 s
   PASS  slack        45 of 45 items passed, 545 s
           note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 936 s
   PASS  clocks       16 of 16 items passed, 3387 s

The sign-off timing agrees with the flow's own within 12 ps for setup and 1 ps for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (extracted)
     - Sign-off
   * - setup slack, func, slow corner
     - 60.1 ps
     - 72.0 ps
   * - hold slack, worst (fast corner)
     - 8.9 ps
     - 8.1 ps
   * - clock skew
     - not measured
     - 28.6 ps
   * - port register skew
     - not measured
     - 17.6 ps
   * - clock slew at the typical corner
     - not measured
     - 25.2 ps
   * - router markers
     - 0
     - 0
   * - placed cells, SLVT share
     - 64,382, 7.2%
     - 64,382

Figures that rest on the SRAM macros are estimates, since their Liberty is a typical view only.
Not run here: the function, equivalence, crossing, power, IR drop, DRC and LVS checks and the
rest of the timing group (sdc, constrained, exceptions, corners, parasitics). The IR check needs
the workload's activity, and DRC and LVS read the GDS, which the router streams out and which has not
yet been held to the database by the sign-off decks. The clock check took 56 minutes, most of it
in the port audit of the slow corner.
