Integration notes
=================

Maltese-C2C is placed four times on each compute die, one for each
die-to-die link, between the mesh and the die-to-die adapter. Its data ports
are all on the north edge, the adapter's to the west and the mesh's to the
east, so the adapter and the mesh stop must abut that edge in the bridge's
bit order. This chapter lists what the chip around the bridge must provide.
The ports, formats and behaviour themselves are in the Interface chapter.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Notes
   * - ``clk_core``
     - 1.02 GHz (base), 1.06 GHz (ECO revision)
     - Mesh port and adapter stream. Closed at SS, 0.63 V, 100 C with 30 ps
       setup uncertainty.
   * - ``clk_fabric``
     - 250 MHz
     - AHB-Lite only, asynchronous to ``clk_core``, 100 ps setup
       uncertainty.
   * - both, shift mode
     - 100 MHz
     - Scan shift with ``scan_en`` high and ``test_mode`` high.

The two clocks need no phase relation. An AHB-Lite access is served in the
core domain, so ``clk_core`` must run for an access to complete. With
``clk_core`` stopped an access waits, unless ``rst_core_n`` is low, in which
case it ends with ERROR.

Boundary timing
---------------

The chip must meet these shares of the period outside the bridge, in both
revisions. The bridge registers every port within a few microns of its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Input delay
     - Output delay
   * - ``mesh_*``
     - 400 ps
     - 400 ps
   * - ``d2d_*``
     - 470 ps
     - 470 ps
   * - ``ahb_*``
     - 1.8 ns
     - 1.8 ns

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asynchronous. Each
passes a synchronizer in its own domain, so a pulse of any width is caught,
also between edges or with the clock stopped. Each domain can be reset
alone, and the other keeps running.

* The mesh's side of this link, credits included, must be reset whenever
  ``rst_core_n`` is asserted. The bridge's link layer starts in STOP after a
  core reset and holds both directions there until it sees
  ``mesh_rxlinkactivereq`` and ``mesh_txlinkactiveack`` low together, so a
  mesh that kept its old credits would leave the link down rather than
  overrun the bridge.
* After a core reset, software must set CTRL.ENABLE again. The bridge hands
  out no mesh credits until then.
* ``rst_core_n`` must be asserted again only after STATUS bit 0 reads 1, or
  the adapter's link must be reset with it. The bridge keeps nothing across
  a core reset, so a marker still returning from an earlier reset would be
  taken as the answer to its own.
* The AHB-Lite master must present no transfer to the bridge until the fifth
  ``clk_fabric`` edge after ``rst_fabric_n`` rises. The slave's own reset
  lasts until the fourth edge, and a transfer presented earlier is not
  taken.
* After a core reset, AHB-Lite accesses end with ERROR until the fabric
  sees the core out of reset, for about 6 ``clk_fabric`` cycles after
  ``rst_core_n`` rises. Software polls STATUS until an access ends OKAY.
* The bridge's ports stop on the second ``clk_core`` edge after
  ``rst_core_n`` falls. A chunk, flit or credit that moves at the first two
  edges is taken and then lost in the reset. This is safe because the
  mesh's side of the link is reset with the bridge and the far side retires
  every tag of this link on the link reset marker.

Link-side requirements
----------------------

The far side of the link must behave as follows. The bridge cannot detect a
breach of these, so they are the chip's and the far die's to guarantee.

* The far side is one retry domain. Its link agent sends every RetryAck and
  PCrdGrant for the homes behind it, so a PCrdType names a credit on this
  link and a grant of a type may serve any request of this link retried with
  that type.
* A PCrdGrant may overtake its RetryAck. The bridge banks it.
* When the far side receives the link reset marker, its link agent drops
  every request that it has retried and not yet seen reissued, together
  with the grants it owes for them. It supplies as cancelled data every
  write beat it still awaits, so that every tag of this link retires,
  releases the credits it reserved for this link, and only then returns the
  marker. The bridge drops every chunk until the marker is back, so any
  responses sent before it are discarded.
* The far side sends no response for a tag after that request's last
  response. A stray response to a reused tag cannot be told apart from a
  real one.
* The far side sends ReadReceipt only for reads with Order set, and moves
  one data beat for Size 5 or less and two for Size 6.

The adapter must hold ``d2d_rx_valid`` and ``d2d_rx_data`` steady until the
bridge takes the chunk, and may stall ``d2d_tx_ready`` at any time.

For full rate the mesh's share of the REQ and DAT credit loops, from a
credit at the bridge's output pin to the flit that uses it at the bridge's
input pin, must be at most 5 edges, and the mesh must give at least its own
share of the TXRSP and TXDAT loops plus 2 edges in credits, up to 15.

Pin placement
-------------

The north edge carries 1,976 pins on M5 and M7, about 0.146 um apart on the
first placement's outline, in this order from west to east: adapter
transmit, adapter receive, mesh inputs, mesh outputs. Each group is in the
neighbours' bit order. The west edge carries AHB-Lite, both clocks, both
resets and the test ports on M4 and M6. The south and east edges face the
PHY and the seal ring and carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - North group, west to east
     - Pins
     - Neighbour
   * - adapter transmit
     - 514
     - Die-to-die adapter, transmit side.
   * - adapter receive
     - 514
     - Die-to-die adapter, receive side.
   * - mesh inputs
     - 502
     - Mesh stop, flits and credits into the bridge.
   * - mesh outputs
     - 446
     - Mesh stop, flits and credits out of the bridge.

Power feed
----------

The bridge uses M1 to M7 for signals and M8 and M9 for its power grid, so
the chip must route no signals over it on M8 or M9. The grid is fed at
bump sites on M9, on a grid of about 40 um over the core that the
Specification (Power grid) derives. Each site has one VDD and one VSS
connection on the nearest M9 strap of that net. On the frozen core of
291.384 x 116.640 um (die 293.544 x 118.800 um) that is 21 sites, at
x = (i + 0.5) x 41.63 um and y = (j + 0.5) x 38.88 um from the core's lower
left corner (i = 0 to 6, j = 0 to 2), each moved to the nearest strap of its
net.

The block's static IR drop is held to 3% per rail, measured from these
sites, with 3 mW charged to each of its ten SRAM macros. That is this
level's share only: the drop from the package to the sites is the chip's
and adds to it.

Test
----

``test_mode`` high selects the reset pins in place of the synchronizers for
the logic's reset and holds every clock gate open. The flops that gate the
port handshake outputs in a core reset stay on the synchronizer and are
controlled by the scan chains. ``scan_en`` high shifts the 16 chains.
``scan_in[15]`` and ``scan_out[15]`` belong to the chain on ``clk_fabric``,
and the other 15 chains are on ``clk_core``. The four asynchronous flops of
the reset synchronizers are the only flops outside the chains. In
functional operation ``test_mode`` and ``scan_en`` must be held low.

Hand-off views
--------------

Two routed databases are handed over: the base revision, signed off at
1.02 GHz, and the ECO revision, signed off at 1.06 GHz under the same
limits. Each comes with its sign-off configuration, and the ECO revision
with its record of rounds (WNS, TNS, hold slack and changed instances for
each). The Makefile builds these views for each revision:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Layout, merged with the cells and macros.
   * - LEF
     - Abstract with pins, obstructions and the M9 supply straps.
   * - Liberty
     - Timing views of the block at the sign-off corners.
   * - Netlist
     - Routed Verilog netlist.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - Constraints by mode (functional and shift).

The README states whether each revision is signed off, and lists any check
that is still open with its figure and cause.
