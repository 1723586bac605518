Static IR drop of the power grid
================================

The first sign-off run of the routed layout failed static IR drop on both rails, against the
specification's 3%:

.. code-block:: text

   drop/VDD  48.2% (337 mV)  at u_request_store.u_bank1_low.u_macro (58.446, 18.048)
   drop/VSS  29.0%           at u_request_store.u_bank0_high.u_macro

The six register files sat at 0.36 to 0.44 V of 0.70 V, the four RAMs at 0.654 to 0.662 V, and the
worst standard cell at 0.567 V in the pin channel at (52.8, 16.5). The median node was at 0.682 V.

Cause
-----

Away from the macros the grid had the structure that the specification describes, but the M8 straps
that tie the M9 straps together were far too weak. Only 7 of the 27 M9 straps of each net carried a
bump, so the other 20 drew their current sideways over M8. There were five M8 straps of each net,
0.08 um wide and 21.6 um apart. At the kit's 0.4 ohm per square such a strap has 5 ohm per um,
which is about 54 ohm from one M9 strap to the next, or 11 ohm for the five in parallel.

The register files were fed over one of those straps each. Their M5 straps land on the macro's M4
supply stripes but reach the grid only where they cross an M8 strap of the same net, and over a
register file (33.6 um tall) that was one VDD strap at y = 17.4 um. In the sign-off's current file
all of bank1_low's 12.3 mA (8.6 mW, the 3 mW of the configuration and the Liberty power) entered
through that one strap, 6.7 mA of it over 2.3 um of 0.08 um M8, and then through three single-cut
V5 to V7 stacks. The M9 straps that pass over a macro did not connect to it at all, although
the specification said that they did.

The pin channels do have M9 straps with via stacks: every channel has at least one strap of each
net over its rows. Near a macro's pin edge the grid leaves out the stacks whose M4 pad would lie
on a track into a pin, so the strap at x = 51.6 um beside bank1_low kept 21 of its 62 stacks
there. That strap had no bump, so the worst cell under it sat at the end of the weak M8 path.

Change
------

The grid keeps its structure, and every strap that carries current sideways was strengthened:

* M8 straps in every gap between two rails, nets alternating (0.08 um wide, 0.54 um pitch of
  one net). The strap stays midway between two rails, so its cuts and edge keep the spacing to
  the rail stacks on either side, as before.
* M9 straps 2.4 um wide at 7.2 um (1.6 um at 10.8 um before), so that a bump's current spreads
  faster and every channel has a stack of each net closer to its ends. The rail stacks take at
  most three cuts along the rail (four before), which keeps the M3, M5 and M7 tracks that they
  block near the earlier share.
* M5 straps over each macro 0.216 um wide at 4.32 um (0.12 um at 2.16 um before). Each now meets
  every M8 strap above a register file.
* Over each RAM the core's M8 straps are replaced by M8 straps of the RAM's own grid, 10.8 um
  apart. With the core's straps, a stack at each M5 and M8 crossing would have closed most of the
  M6 tracks over the RAM's pin band, which was already the tightest place of global routing.
  There are 60 such stacks over a RAM, about as many as before.

The bump rule is unchanged. The bumps moved with the straps, and the sign-off configuration lists
the new points as ``make power-sources`` printed them from the final layout. A direct via stack
from M9 to the macros' M4 stripes was tried and dropped: with it the grid generator left the
macros' M5 straps unconnected, and the grid check failed (PSM-0069).

Experiments
-----------

Each variant was built on a copy of the earlier final database, with the grid removed and made
again, and analysed with the kit's layer resistances, the sign-off run's instance power and the
same bump points on the nearest strap. On the unchanged layout this check gave the sign-off
figure exactly (48.21% on VDD).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (%)
     - VSS drop (%)
   * - as built (M8 at 21.6 um, M9 1.6 um at 10.8 um)
     - 48.21
     - not run
   * - M8 at 2.16 um
     - 8.16
     - 8.52
   * - M8 at 2.16 um, macro M5 at 1.08 um
     - 7.79
     - 7.68
   * - M8 at 0.54 um
     - 4.55
     - 3.07
   * - M8 at 0.54 um, M9 3.2 um at 10.8 um
     - 2.67
     - 2.40
   * - M8 at 0.54 um, M9 1.6 um at 7.2 um
     - 3.19
     - 2.75
   * - M8 at 0.54 um, M9 2.4 um at 7.2 um
     - 2.18
     - 2.35
   * - as above, three cuts per rail stack
     - 2.19
     - 2.46
   * - as above, macro M5 0.216 um at 4.32 um
     - 2.22
     - 2.46
   * - as above, RAMs with their own M8 at 10.8 um (the change)
     - 2.48
     - 2.47

With the dense M8 straps the register files came within 2.3% of the supply. The rest of the drop
lay mostly along the rails at the ends of the pin channels, where the stacks beside the pins are
missing: in one such variant, 12 mV of the 19 mV at the west end of the first channel fell on the
rail itself.

Result
------

The flow was run again from the floorplan with the new grid, on the unchanged netlist. It routed
with no router marker, and global routing's tightest place stayed at 120% (121% before).

.. code-block:: text

   [INFO GRT-9011] Tightest area (152.8, 44.5) (155.0, 46.7) um: 120% of what detailed routing can fill; 9.4% of the die is above 100%.
   Router markers: 0

The sign-off command's power and IR checks then passed on the final DEF:

.. code-block:: text

   PASS  power        4 of 4 items passed, 533 s
   PASS  ir           2 of 2 items passed, 919 s
   drop/VDD  2.482 % (at most 3), 17.4 mV at u_write_data_store.g_macro[3].u_ram.u_macro (253.431, 24.576)
   drop/VSS  2.3773 % (at most 3), 16.6 mV at u_request_store.u_bank0_high.u_macro (5.234, 17.664)

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before
     - After
   * - VDD drop
     - 48.2% (337 mV)
     - 2.48% (17.4 mV)
   * - VSS drop
     - 29.0% (203 mV)
     - 2.38% (16.6 mV)
   * - register files, VDD
     - 0.363 to 0.443 V
     - 0.684 to 0.693 V
   * - RAMs, VDD
     - 0.654 to 0.662 V
     - 0.683 to 0.687 V
   * - worst standard cell, VDD
     - 0.567 V at (52.8, 16.5)
     - 0.687 V at (52.4, 32.7)
   * - worst standard cell, VSS
     - 101 mV at (52.4, 6.5)
     - 11.5 mV at (72.6, 32.9)
   * - median node, VDD
     - 0.682 V
     - 0.697 V
   * - total power
     - 107 mW
     - 106.5 mW

The worst points are now macros, and the margin to the 3% limit is about 0.5% on each rail.
The macro power is the configuration's 3 mW on top of Liberty's, as the specification sets it,
so the figures hold only as far as that estimate does.

The sign-off layout checks passed on the same DEF and GDS:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 149 s
   PASS  macros       11 of 11 items passed, 199 s
   PASS  routing      6 of 6 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1105 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 68203 markers lie in 16 rules that stock blocks break too, and are not judged

The rule deck ran on a sample of 72 windows, so the other 288 were not checked in this run. The
markers in the rules that are not judged rose from 58,367 in the earlier run to 68,203. They
were not examined rule by rule. The flow's timing after routing was +45.7 ps of setup
slack and +8.9 ps of hold slack. The sign-off timing, antenna and LVS checks were not run on this
layout.
