Release runs
============

Both revisions were rebuilt and signed off from a clean checkout. Commit 1fc4f9a was cloned into
a new folder beside the shared lock, ``build`` was linked to an empty folder, and ``make signoff``
ran with the thread counts that the make files pin (place and route 8, simulation 4, the sign-off
command 4 for each configuration, the two side by side).

The first call, ``make signoff SIGNOFF_ARGS="--release --record"``, built both revisions to GDS
and views in 11 minutes and passed the own checks of both. The sign-off command then refused the
pair of options (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
run of your own``), and the call was stopped. The second call, ``make signoff
SIGNOFF_ARGS=--record`` in the same folder, found every stage up to date by its content stamps,
ran the own checks again and both configurations, and ended with exit status 0 after 96 minutes.
The figures it recorded were copied into ``runs/signoff.csv`` (commit 8ab50bc).

.. code-block:: text

   SIGNOFF PASS maltese_c2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, on each revision's final netlist: 16 chains flushed, no control output unknown after reset in the RTL or
the netlist, SLVT 2.32% of 65,898 cells, outline 2.50 to 1 at 50.0%, each also seen to fail on its
bad input. The revision's caps: 0 of 65,908 instances changed, no macro moved, the grid's special
nets identical. Its netlist was proved equal to the RTL (``make eco-equivalence``, EQUIVALENT with
the scan enable held at 0), and the sign-off's equiv check proved all 15,762 registers, 994
outputs and 1,936 macro inputs equal to the frozen synthesized netlist.

The clean build reproduced the base layout exactly: the final DEF differs from the one signed off
on the layout of 1f53073 only in the writer's header line, and the GDS is byte for byte the same.
So every base figure of the README is unchanged.

.. list-table:: Base figures, sign-off runs (ps, mW, %)
   :header-rows: 1

   * - Figure
     - Layout of 1f53073
     - Clean checkout
   * - setup slack, hold slack
     - +56.3, +5.8
     - +56.3, +5.8
   * - IR drop, VDD and VSS
     - 2.48, 2.38
     - 2.48, 2.38
   * - power on the workload
     - 106.5
     - 106.5
   * - cell area, placed cells
     - 10,541 um2, 65,898
     - 10,541 um2, 65,898
   * - synthesized cells, die area
     - 50,439, 34,873 um2
     - 50,439, 34,873 um2
   * - bench cycles of the workload, link rate
     - 3,288, 67.84 GB/s
     - 3,288, 67.84 GB/s
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - checks passed
     - 28
     - 28, with the die-area goal of the new limits

Only the mutant figure moved, because the bench gained the ``tags`` run (Specification,
Verification).

.. list-table:: 1.06 GHz revision against the base, clean checkout (ps, mW, %)
   :header-rows: 1

   * - Figure
     - Base, 980 ps
     - Revision, 943 ps
   * - setup slack (func, SS)
     - +56.3
     - +19.3
   * - hold slack (FF)
     - +5.8
     - +5.8
   * - IR drop, VDD and VSS
     - 2.48, 2.38
     - 2.53, 2.44
   * - power on the workload
     - 106.5
     - 109.3
   * - bench cycles of the workload
     - 3,288
     - 3,294
   * - frozen logic, ports, pins, pin order, outline, clock tree
     - not applicable
     - 0 changes each

Not checked by these runs: the DRC deck ran on 72 of the die's 360 windows, as the command
samples them, and the markers in the 16 rules that stock blocks also break were not judged.
Figures through the SRAM macros rest on their typical-only Liberty and are estimates.

Release bars
------------

``signoff run --release`` then ran on both configurations in the same folder, with the recorded
figures in place (the checkout's ``runs/signoff.csv`` equal to commit 8ab50bc's), 8 cores each,
side by side. Both ended SIGNOFF PASS with the release bars, the record check now comparing every
figure with the record. The base's run took 81 minutes and the revision's 75.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maltese_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maltese_c2c_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Only the record check differs from the recorded runs: it passes here, where a recording run
writes the figures and marks the check not applicable.
