Write-data buses over the macro row
===================================

Placement left global routing with 122% of what detailed routing can fill at its tightest spot,
with 11.7% of the die over 100%. The tightest places lie over the write-data RAMs, on their
write-data pin band (19.5 to 31.8 um up each RAM's west edge), and at the top of their pin
channels. The 256-bit write register drives the same pin of all four RAMs, and the 4:1 read
multiplexer takes the same pin of all four, so 256 nets want to cross each RAM level with its pin
band. Over a RAM only M6 runs east to west, which gives 192 tracks in that band.

Two changes were made by design. The channels before the four RAMs are wider, because each of
them carries 523 pins against about 200 for a register file: the channels before the register
files keep 14.04 um, the least that still takes taps, and the RAM channels share the rest
(15.12 um before, 16.9 um after, on the later outline). The RAM channels and their mouths, up to
6 um above the row, are held to 40% of cells during global placement. The limit is removed before
legalization, which would otherwise count the taps against it.

.. code-block:: text

   before  [INFO GRT-9011] Tightest area (118.6, 19.4) (120.8, 21.7) um: 122% ...; 11.7% of the die is above 100%.
   after   [INFO GRT-9011] Tightest area (137.9, 18.2) (140.2, 20.5) um: 121% ...; 11.0% of the die is above 100%.

The share of the die over 100% fell, and the tightest spots still lie on the RAMs' pin bands,
where no placement setting reaches. They route: global routing ends with no edge over its
physical tracks, and detailed routing leaves no marker there. A register per RAM would take the
crossing away, and is an RTL change that was not made.

Global routing then ended with 17 gcell edges over the capacity that it leaves to detailed
routing, with M2 kept at 35% and M3 at 30%. Those edges lie in the die margin below the macro row
and under the north pins. With 25% on M2 and M3, 20% on M4 and 10% on M5 to M7, which carry long
wires, 2 to 9 edges remain over by one track each (5 in the final run), and none is over its
physical tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Tightest (%)
     - Die over 100% (%)
     - Edges over adjusted capacity
   * - equal channels, no limit, 25% on all layers (placement)
     - 122
     - 11.7
     - 3
   * - wider RAM channels, 40% limit (placement)
     - 121
     - 11.0
     - 2
   * - after the tree, 35/30/25/15/10/10% (global route)
     - 121
     - 10.9
     - 17
   * - after the tree, 25/25/20/10/10/10% (global route)
     - 122
     - 10.0
     - 7
