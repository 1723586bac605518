Router markers at the register files and the M8 straps
======================================================

The first detailed route of the full flow ended with 2,328 markers, and the router stopped
("violations at obstructions, pins or supply wires do not move"):

.. code-block:: text

   Violations left: 811 Metal Spacing on M4, 504 Cut Spacing on V8, 250 Lef58EolKeepOut on M4,
   231 Short on M4, 227 Metal Spacing on M8, 202 Lef58SpacingEndOfLine on M4, 101 Corner Spacing on M4

Every M4 marker lay at the pin edge of a register file macro (request store, byte-enable store,
reverse tag map), none at the RAMs. The platform's register file abstract runs its 96 nm M4
supply stripes to 48 nm from the macro edge, 24 nm past the end of its 24 nm pins, and the
technology asks 72 nm between metal that wide and a wire. Three pins in four lie within that
reach of a stripe, so the wire into such a pin always breaks the rule. The RAMs' stripes start at
96 nm and route clean. The macro row had been raised by 24 nm to 1.104 um, which puts the pins'
centre lines on the M4 tracks, and the markers stayed there, so the height is not their cause.
The row stays on the tracks.

The layout now reads a run-time copy of the register file's abstract, written into the build
folder before synthesis, in which each supply stripe starts at 100 nm, where the macro's M4
obstruction starts. Pins, obstructions and size are unchanged, and the M5 straps of the macro
grid still land on every stripe. The sign-off configuration names that copy as the macro's LEF.

The V8 and M8 markers lay on the power grid. Each M8 strap was centred 40 nm below the midpoint
between two rails, so its V8 cuts stood 55 nm from the cuts of the rail via stack below it, against
57 nm, and its edge 35 nm from that stack's M8 pad, against 40 nm. The strap offset is now
5.535 um, which centres every strap between its two rails.

.. list-table::
   :header-rows: 1

   * - Run
     - M4 (register file pins)
     - V8 and M8 (grid)
     - Other
     - Total after routing
   * - platform abstract, strap offset 5.495 um
     - 1,595
     - 731
     - 2
     - 2,328
   * - stripes clear of the pins, strap offset 5.535 um
     - 0
     - 0
     - 0
     - 0
