Integration notes
=================

Maltese-C2C is placed four times on each compute die, one for each
die-to-die link, between the mesh and the die-to-die adapter. Its data ports
are all on the north edge, the adapter's to the west and the mesh's to the
east, so the adapter and the mesh stop must abut that edge in the bridge's
bit order. Release 4.0 is handed over as two routed databases of the base
with the same pins, outline, macro placement, power grid and clock tree. The
base is signed off at two periods, 980 ps for the 1.02 GHz bin and 943 ps
for the 1.06 GHz bin. The 1.10 GHz speed grade, at 909 ps, is made from the
routed base by timing ECO and has the same netlist function (Bins and
views). The RTL holds the fixes of Design review FR5 and FR6 (Changes from
release 3.0). A tall derivative of the same RTL, for a slot between the mesh
to the west and the adapter to the east, has its own outline, pins and views
(The tall derivative). This chapter lists what the chip around the
bridge must provide and what it receives. The ports, formats and behaviour
themselves are in the Interface chapter.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 13 13 15 15 30

   * - Clock
     - 1.02 GHz bin
     - 1.06 GHz bin
     - 1.10 GHz speed grade
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk_core``
     - 0.980 ns
     - 0.943 ns
     - 0.909 ns
     - 30 ps, 8 ps
     - Mesh port and adapter stream. Closed at SS, 0.63 V, 100 C.
   * - ``clk_fabric``
     - 4 ns (250 MHz)
     - 4 ns (250 MHz)
     - 4 ns (250 MHz)
     - 100 ps, 8 ps
     - AHB-Lite only, asynchronous to ``clk_core``.
   * - both, shift mode
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - as above
     - Scan shift with ``scan_en`` high and ``test_mode`` high.

The core period is the only constraint that differs between the bins. The
1.02 and 1.06 GHz bins are one database with one clock tree, and the speed
grade keeps that tree.

The two clocks need no phase relation. An AHB-Lite access is served in the
core domain, so ``clk_core`` must run for an access to complete. With
``clk_core`` stopped an access waits, unless ``rst_core_n`` is low, in which
case it ends with ERROR.

Boundary timing
---------------

The chip must meet these shares of the period outside the bridge, in every
bin. The bridge registers every port within a few microns of its pin.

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

Each share is counted from the mean arrival of the port's clock at the
bridge's registers, not from the clock pin, so the bridge's own insertion
delay is already allowed for and the chip must balance its side to that
arrival. The minimum delay is 0 on every port. The handed-over SDC of each
bin writes each delay against the register clock pin whose arrival lies
nearest the mean (``-reference_pin``). The mesh and adapter shares are on
``clk_core`` and the AHB-Lite share is on ``clk_fabric``. The scan ports are
covered under Test.

The Liberty models carry the clock tree in their arcs. For planning the
chip's tree, the mean arrival of each clock at the bridge's port registers,
from the clock pin at the slow corner (the sign-off ``clocks`` check), is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - ``clk_core``
     - ``clk_fabric``
   * - base (1.02 and 1.06 GHz bins)
     - 333.7 ps
     - 85.6 ps
   * - speed grade (1.10 GHz)
     - 333.7 ps
     - 85.6 ps

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asynchronous. Each
passes a synchronizer in its own domain, so a pulse of any width is caught,
also between edges or with the clock stopped. Each domain can be reset
alone, and the other keeps running. What every port does during and after
each reset is stated in the Interface chapter, sections Resets, Core reset
alone and Fabric reset alone, and the requirements below are listed there
under Integration requirements.

* The mesh's side of this link, credits included, must be reset whenever
  ``rst_core_n`` is asserted. The bridge's link layer starts in STOP after a
  core reset and holds both directions there until it has seen
  ``mesh_rxlinkactivereq`` and ``mesh_txlinkactiveack`` low together at an
  edge after ``rst_core_n`` fell, during the reset or after it, and the link
  reset marker has returned. It then raises ``mesh_txlinkactivereq`` and
  acknowledges the mesh's request, also one that the mesh raised at the
  first edge after ``rst_core_n`` rose. A mesh that kept its old credits
  would leave the link down rather than overrun the bridge.
* The mesh must send every write beat that it owes before it lowers
  ``mesh_rxlinkactivereq``, or activate the link again to send them. The
  bridge hands out no DAT credit while the inbound direction deactivates,
  so an accepted write whose beats need more DAT credits than the mesh
  holds keeps its tag until the next activation.
* After a core reset, software must set CTRL.ENABLE again. The bridge
  hands out DAT credits as soon as the inbound link is in RUN and holds
  back only the REQ credits until ENABLE is set.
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
The Interface chapter gives the protocol behind them in Retry and reissue,
Banked grant and Link reset marker, and the mesh link layer in Credits and
Link activation.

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

The table below gives every pin in order along its edge, grouped by bus,
with its layers and the span of its pin centres. It is generated from the
routed base layout by ``scripts/pin_order.tcl`` (``make pin-order``). The
1.06 GHz bin is the base layout itself and the speed grade keeps every pin
where it is, so the table holds for all three bins. The supplies are not
edge pins: VDD and VSS are the M9 straps of the grid, which the LEF
abstract carries as pins.

.. include:: pin_order.rst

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

The sign-off configuration of every bin feeds the grid at these points on
M9, in um from the die's lower left corner (``make power-sources`` prints
them from the routed layout). Each row of sites is at the same y for both
nets.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Net, x of column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - VDD
     - 21.780
     - 64.980
     - 108.180
     - 144.180
     - 187.380
     - 230.580
     - 273.780
   * - VSS
     - 25.380
     - 61.380
     - 104.580
     - 147.780
     - 190.980
     - 226.980
     - 270.180

The rows are at y = 20.520, 59.400 and 98.280 um, which gives 21 feed
points for each net.

The block's static IR drop is held to 3% per rail, measured from these
sites, with 3 mW charged to each of its ten SRAM macros. That is this
level's share only: the drop from the package to the sites is the chip's
and adds to it. The sign-off run of each bin measured the drop below (run
record Release 4.0).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bin
     - VDD
     - VSS
   * - 1.02 GHz, base at 980 ps
     - 2.46%
     - 2.37%
   * - 1.06 GHz, base at 943 ps
     - 2.51%
     - 2.43%
   * - 1.10 GHz speed grade, 909 ps
     - 2.56%
     - 2.49%

The figures are estimates, because the SRAM macros' Liberty is a typical
view only. The run record Static IR drop of the power grid explains the
grid design that brought the drop under the limit.

Test
----

``test_mode`` high selects the reset pins in place of the synchronizers for
the logic's reset and holds every clock gate open. The flops that gate the
port handshake outputs in a core reset stay on the synchronizer and are
controlled by the scan chains. ``scan_en`` high shifts the 16 chains at up
to 100 MHz. The four asynchronous flops of the reset synchronizers are the
only functional flops outside the chains. The 24 spare flops (Spare cells)
stand outside them too. In functional operation ``test_mode`` and
``scan_en`` must be held low.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 26 26

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0 to 14
     - ``clk_core``
     - 1,041 each, 1,042 in chains 7 and 14
     - ``scan_in[0]`` to ``scan_in[14]``
     - ``scan_out[0]`` to ``scan_out[14]``
   * - 15
     - ``clk_fabric``
     - 68
     - ``scan_in[15]``
     - ``scan_out[15]``

The chain lengths are those of release 4.0's base layout
(16,005 flops in all), and
the speed grade keeps them. The chains are stitched by location on the new
placement, so their order differs from release 3.0's and test patterns
must be generated again. The Specification (Resets and test) gives the
stitching rules. In shift mode the scan ports have 2 ns of the 10 ns
period outside the bridge. In functional mode they carry no function and
are constrained to a tenth of the 1.02 GHz bin's period (98 ps on
``clk_core`` in every bin, 400 ps for chain 15 on ``clk_fabric``) so that
they stay timed.

Spare cells
-----------

The base layout carries 565 spare cells in 19 clusters for a logic fix in
metal alone, about 1% of its placed cells. The Specification (Spare cells)
derives the count and the mix.

Each cluster is a compact array of a few um around its centre. A grid
cluster holds the 20-cell kit at the centroid of the cells of one tile of an
8 by 2 grid over the core. Each of the five focus clusters holds the 57-cell
kit at the centroid of the registers of a region where late fixes are
likely: the grant pick, the tracker entries, the tag allocator, the packer
and the REQ ingress. The Specification (Spare cells) lists the kits. The
table gives each centre in um from the die's lower left corner, as placed
after global placement in the clean-checkout build of release 4.0's base.
The placement stage writes the same table, with the cells by kind, to
``build/flow/reports/3_place_spares.txt`` (``flow/spares.tcl``), so it
follows the layout as built.

.. list-table:: Spare clusters of release 4.0's base
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - Cluster
     - Kit
     - Centre x (um)
     - Centre y (um)
     - Cells
   * - ``tile_0_0``
     - grid
     - 20.28
     - 40.53
     - 20
   * - ``tile_1_0``
     - grid
     - 54.57
     - 46.31
     - 20
   * - ``tile_2_0``
     - grid
     - 92.25
     - 50.90
     - 20
   * - ``tile_3_0``
     - grid
     - 128.73
     - 56.90
     - 20
   * - ``tile_4_0``
     - grid
     - 157.86
     - 53.30
     - 20
   * - ``tile_6_0``
     - grid
     - 240.17
     - 55.05
     - 20
   * - ``tile_0_1``
     - grid
     - 28.50
     - 77.66
     - 20
   * - ``tile_1_1``
     - grid
     - 53.83
     - 85.90
     - 20
   * - ``tile_2_1``
     - grid
     - 95.38
     - 84.07
     - 20
   * - ``tile_3_1``
     - grid
     - 128.96
     - 87.23
     - 20
   * - ``tile_4_1``
     - grid
     - 159.38
     - 87.09
     - 20
   * - ``tile_5_1``
     - grid
     - 203.87
     - 88.19
     - 20
   * - ``tile_6_1``
     - grid
     - 237.72
     - 87.80
     - 20
   * - ``tile_7_1``
     - grid
     - 270.53
     - 99.92
     - 20
   * - ``grant_pick``
     - focus
     - 49.80
     - 87.12
     - 57
   * - ``tracker``
     - focus
     - 136.52
     - 81.97
     - 57
   * - ``tag_alloc``
     - focus
     - 120.73
     - 85.82
     - 57
   * - ``packer``
     - focus
     - 54.44
     - 51.28
     - 57
   * - ``req_ingress``
     - focus
     - 83.22
     - 68.83
     - 57
   * - total
     -
     -
     -
     - 565

Every spare is named ``spare_<cluster>_<kind>_<n>`` (for example
``spare_tag_alloc_nand2_4``), and the tie cells ``spare_<cluster>_tiehigh_<n>``
and ``spare_<cluster>_tielow_<n>``, which drive the nets ``spare_<cluster>_high_<n>``
and ``spare_<cluster>_low_<n>``. A net never takes its tie cell's name, since
Verilog readers refuse an instance and a net of the same name.
Inputs of NOR, OR and OAI gates are tied high and all others low. Every
gate output is open. The gates, tie cells and tie nets are dont_touch in
the database. The spare flops (``SDFHx1``) have their clock pin on a leaf
net of the ``clk_core`` tree, and D, SI and SE tied low.

To use spares in a fix, you change metal and vias from M1 to M7 only. The
cells, their places, the fill and the M8 and M9 grid stay as they are, so
the base layers are reused. For each spare that the fix uses:

#. Clear dont_touch on the spare and on the tie nets that you change.
#. Take each input that the fix drives off its tie net and connect it to
   the fix's net.
#. Put each input that the fix leaves unused in a term that it uses at the
   non-controlling level, high for an AND input (NAND, AND and the AND terms
   of AOI and AO22 gates) and low for an OR input (NOR, OR and the OR terms
   of OAI gates). For most kinds that is the cluster's other tie cell. A
   whole unused term of an AOI, OAI or AO22 gate stays on its tie.
#. Connect the output pin, which has no net yet, to the loads.

Then route again every net whose pins change, with the other nets held.
These are the nets of the fix, the nets that lose a load and the tie nets
that lose a spare input, which would otherwise keep a stub to the old pin.
Check the router's markers and write the database, netlist and views again.
A spare flop needs no clock routing. If you use one as a register, it stays
outside the scan chains unless the fix also stitches it into one in metal,
which changes that chain's length.

The fix is signed off against its patched RTL, with a ``[frozen]`` table
that keeps ``base_layers``, ``pins``, ``outline`` and ``clock_tree``.
Synthesize the patched RTL for the equivalence reference with the register
polarities of the routed netlist, because synthesis may otherwise store the
complement of a different set of registers, and no check pairs a register
with its complement. Before the masks are released, compare the fixed GDS
with the base's layer by layer and the two DEF files cell by cell, fill
included. No layer other than M1 to M7 and V1 to V6 may differ, and no cell
may be added, removed, resized or moved. The run record Revision 2.1 shows
how these steps were done on release 2.0's base. Their scripts left the
current commit with that revision, and release 2.1's commit holds them.

Bins and views
--------------

Release 4.0 ships in three bins from two databases of the base. The base database is
signed off twice, at 980 ps for the 1.02 GHz bin and at 943 ps for the
1.06 GHz bin, each with its own constraints and views. The 1.10 GHz speed
grade is a database of its own, made from the routed base by timing ECO
rounds (``eco/round_N.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 13 8 23 22 15 19

   * - Bin
     - Period
     - Database
     - Configuration
     - Views name
     - View folder
   * - 1.02 GHz (base)
     - 980 ps
     - ``build/flow/results/6_final.odb``
     - ``signoff/maltese_c2c.toml``
     - ``maltese_c2c``
     - ``build/flow/views/``
   * - 1.06 GHz
     - 943 ps
     - ``build/flow/results/6_final.odb``
     - ``signoff/maltese_c2c_1g06.toml``
     - ``maltese_c2c_1g06``
     - ``build/bins/1g06/views/``
   * - 1.10 GHz (speed grade)
     - 909 ps
     - ``build/eco/results/eco_final.odb``
     - ``signoff/maltese_c2c_1g10.toml``
     - ``maltese_c2c_1g10``
     - ``build/eco/views/``

Each view folder holds the LEF abstract (``NAME.lef``), the netlist
(``NAME.v``), the SDC of both modes (``NAME_func.sdc``,
``NAME_shift.sdc``), and the Liberty model and SPEF of each corner
(``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``, and the same with
``.spef``), where NAME is the views name. The GDS stands beside the
database: ``build/flow/results/6_final.gds`` for both bins of the base and
``build/eco/results/eco_final.gds`` for the speed grade.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Bin
     - make target
     - Constraints
   * - 1.02 GHz (base)
     - ``make views``
     - ``constraints/``
   * - 1.06 GHz
     - ``make views-1g06``
     - ``build/bins/1g06/constraints/``, written by make from
       ``constraints/`` with a core period of 943 ps
       (``scripts/bin_constraints.py``)
   * - 1.10 GHz (speed grade)
     - ``make eco-views``
     - ``build/bins/1g10/constraints/``, written the same way with 909 ps

Every database is handed over with its sign-off configuration, and every
view is built by make from a checkout with the installed tools. None is
committed: databases, GDS, SPEF, netlists, LEF, Liberty and SDC all lie
under ``build/``. ``make`` with no target builds both databases to GDS and
the views of all three bins.

The two bins of the base are written from one database, so their LEF,
netlist and SPEF carry the same content and they share one GDS. Their SDC
differ only where the core period enters, and each Liberty model is written
with its own bin's constraints. The cell is ``maltese_c2c`` in every LEF,
Liberty and netlist, so the bins can replace each other at the top. Only
the Liberty library names tell them apart (``maltese_c2c_SS``,
``maltese_c2c_1g06_SS`` and ``maltese_c2c_1g10_SS``).

The speed grade's rounds only resize cells, swap their Vt, add buffers and
move cells. The logic, the macros, the pins, the power grid and the clock
tree stay the base's, at most 5% of the instances may change across all
rounds, and at most 28% of the cells may be SLVT. Its one round changed
no logic, port, pin, pin order, outline or clock tree item (the sign-off ``frozen`` check's counts);
``make eco-check-caps`` counts 192 of 64,561 instances changed, 0.30%
(141 resized or Vt swapped, 1 moved, 50 with only their pins swapped), and
3.88% of its cells are SLVT. The speed grade comes with its record of
rounds, which gives WNS, TNS, hold slack and changed instances for each
round (run record Release 4.0).

The views are written from the routed database by ``flow/views.tcl``: the
abstract, the netlist and the SDC of both modes in one session, and the
SPEF and Liberty of each corner in a session of its own, with only that
corner's cell Liberty loaded. Each corner's SPEF is extracted in its own
session and the model is timed on that file. The kit has one set of
extraction rules, so the three SPEF files carry the same capacitance on
every net. The Liberty models are of the functional mode. They are written
from a copy of the functional constraints in which the clock ports have no
driving cell and every other input keeps ``BUFx4_ASAP7_75t_R``, as in
sign-off. Their arcs are tables over the clock pin's transition, so your
own clock slew applies. They leave out the path exceptions that end at a
clock, such as the bounds of the clock crossings, so they can be tighter
than the block's own sign-off. The SDC files are written after the
constraints are read on the routed database with the tree built, so every
port delay names its reference register.

One set of make rules serves every bin. The Makefile's macro
``views_rules`` takes the target name, the database, the folder with
``func.sdc`` and ``shift.sdc``, the output folder, the base name of the
files, the GDS and the log folder. ``make views``, ``make views-1g06`` and
``make eco-views`` are its three calls, with the databases, constraints and
names of the tables above. The script itself reads the same settings from
``VIEWS_DB``, ``VIEWS_CONSTRAINTS``, ``VIEWS_DIR``, ``VIEWS_NAME`` and
``VIEW`` (``common``, ``SS``, ``TT`` or ``FF``).

The README states whether each bin is signed off, and lists any check that
is still open with its figure and cause.

Changes from release 3.0
------------------------

Release 4.0 fixes two faults of release 3.0's RTL (Design review FR5 and
FR6), which releases 3.0 and 3.1 carry:

* After a core reset, a mesh that raised ``mesh_rxlinkactivereq`` at one of
  the first four ``clk_core`` edges after ``rst_core_n`` rose left the link
  in STOP for good. The mesh may now raise it at any edge after
  ``rst_core_n`` rises (Interface chapter, Link activation).
* With ``d2d_tx_ready`` held low, a write's tag could be offered again while
  its last beat still waited in the packer, so a new request's first issue
  on that tag could leave on the link ahead of the beat. A beat now counts
  as sent only when the adapter takes its chunk, and the tag and line wait
  for it (Interface chapter, Write without Order).

Nothing else changes at the ports and registers. The layout is new: the
netlist is synthesized again and placed and routed anew, so every layer of
the GDS differs from release 3.0's and 3.1's, and a tape-out of release 4.0
needs a full mask set. The outline, the pins and their order and shapes,
the macro placement and the power grid come from the same scripts and
settings as before: the pin tables written from the new routed DEF files
(``make pin-order``, with every pin's layer and position) equal release
3.1's, and the floorplan check passes on the derivative. A top floorplan
and power plan made for release 3.0 or 3.1 therefore take release 4.0 as
they are, and the LEF abstracts keep their pins and obstructions, apart from
the routing under them.

These items change:

* Timing views. The clock trees are built again, and so are the arrivals
  under Boundary timing and the Liberty models, SPEF and SDC of every bin.
  Time your top again with the new ones.
* Spare cells. All are free. They are placed again by the same rules around
  the new placement, so their centres differ from release 3.0's (Spare
  cells), and the derivative has 585 in 20 clusters.
* Scan chains. They are stitched again on the new placement, so their order
  is new, and Test gives their lengths.
* Cell count and power. The base holds 64,551 placed cells against 63,490
  in release 3.0, and the workload power at TT is 106.3 mW at 980 ps
  (109.1 mW at 943 ps) against 105.3 mW (estimates, as the SRAM figures
  are).

.. list-table:: Sign-off timing, slack in ps (run records Release 3.0 and Release 4.0)
   :header-rows: 1
   :widths: 34 33 33

   * - Bin
     - Release 3.0
     - Release 4.0
   * - 1.02 GHz, setup at SS
     - +75.4
     - +73.9
   * - 1.02 GHz, hold at FF
     - +4.1
     - +5.6
   * - 1.06 GHz, setup at SS
     - +38.4
     - +36.9
   * - 1.06 GHz, hold at FF
     - +4.1
     - +5.6
   * - 1.10 GHz, setup at SS
     - +33.7
     - +31.2 ps
   * - 1.10 GHz, hold at FF
     - +4.1
     - +5.7 ps

The Specification (History of releases) says what each earlier release
changed.

The tall derivative
-------------------

The tall derivative is the same RTL (frozen at 4abcbfa), constraints,
clocks, modes, port budgets and limits in an outline turned on end, for a
die on which the bridge stands between the mesh, to its west, and the
die-to-die adapter, to its east. Its data flows across the block's width
instead of along it. A chip uses one of the two abstracts, the base's or
the derivative's, never both on one link: they share the cell name
``maltese_c2c`` in every LEF, Liberty model and netlist, and differ in
outline, pin places and power feed.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Base
     - Tall derivative
   * - Die
     - 293.544 x 118.800 um
     - 118.800 x 293.760 um, 34,898.7 um2, 2.47 times as tall as wide
   * - Core
     - 291.384 x 116.640 um
     - 116.640 x 291.600 um (540 pairs of rows)
   * - North edge, west to east
     - adapter transmit, adapter receive, mesh inputs, mesh outputs
       (1,976 pins on M5/M7)
     - AHB-Lite, clocks, resets and test in the base's west-edge order
       (131 pins on M5/M7, 0.89 um apart)
   * - West edge, north to south
     - AHB-Lite, clocks, resets and test (131 pins on M4/M6)
     - mesh inputs, then mesh outputs (948 pins on M4/M6, 0.307 um apart)
   * - East edge, north to south
     - none
     - adapter transmit, then adapter receive (1,028 pins on M4/M6,
       0.283 um apart)
   * - South edge
     - none
     - none
   * - Bit order
     - each bus from bit 0 at its west end
     - each bus from bit 0 at its north end, in the same order within each
       port
   * - ``clk_core`` enters
     - on the west edge
     - on the north edge
   * - Macros
     - one row along the south edge
     - the request store and byte-enable store in a row along the north
       edge, the four write-data RAMs as two stacked pairs below it with
       their pin edges facing a shared channel, the reverse tag map in the
       south half
   * - Bump sites
     - 7 columns by 3 rows (Power feed)
     - 3 columns by 7 rows, below
   * - Configurations
     - ``maltese_c2c`` (980 ps), ``maltese_c2c_1g06`` (943 ps),
       ``maltese_c2c_1g10`` (909 ps)
     - ``maltese_c2c_tall`` (980 ps), ``maltese_c2c_tall_1g06`` (943 ps)

The pin layers alternate within each edge, so each layer's pins stand about
0.6 um apart on the west and east edges, twice the base's north-edge
spacing per layer. ``make pin-order FLOORPLAN=tall`` writes the derivative's
table of every pin in order along its edge, which is included below.

.. include:: pin_order_tall.rst

**Power feed.** The Specification's bump grid of about 40 um laid on the
tall core gives 3 columns 38.88 um apart and 7 rows 41.66 um apart, 21 sites
for each net, at x = (i + 0.5) x 38.88 um and y = (j + 0.5) x 41.66 um from
the core's lower left corner, each moved to the nearest M9 strap of its
net. In um from the die's lower left corner, VDD feeds at x = 21.780,
57.780 and 100.980 and VSS at x = 18.180, 61.380 and 97.380, both at
y = 21.909, 63.566, 105.223, 146.880, 188.537, 230.194 and 271.851.
``make power-sources FLOORPLAN=tall`` writes them into
``signoff/maltese_c2c_tall.power.toml``, which both configurations of the
derivative include. The grid itself (M9 straps north to south, M8 straps
across, the rail via stacks and the macro grids) is the base's, laid on
the new core. The sign-off runs of the derivative measured 2.44% on VDD and
2.31% on VSS at 980 ps, and 2.50% and 2.37% at 943 ps, against the limit of
3% per rail, with the worst point at the request store's register files by
the north edge (run record Tall derivative; estimates, as for the base).

**Bins and views.** The derivative ships in two bins from one database,
``build/tall/flow/results/6_final.odb`` with its GDS beside it, built by
``make FLOORPLAN=tall``. It has no 1.10 GHz speed grade.

.. list-table::
   :header-rows: 1
   :widths: 14 9 30 22 25

   * - Bin
     - Period
     - Configuration
     - Views name
     - View folder
   * - 1.02 GHz
     - 980 ps
     - ``signoff/maltese_c2c_tall.toml``
     - ``maltese_c2c_tall``
     - ``build/tall/flow/views/``
   * - 1.06 GHz
     - 943 ps
     - ``signoff/maltese_c2c_tall_1g06.toml``
     - ``maltese_c2c_tall_1g06``
     - ``build/tall/flow/views_1g06/``

The views hold the same files as the base's (Bins and views), written by
the same rules: ``make FLOORPLAN=tall views`` and ``make FLOORPLAN=tall
views-1g06``. The Liberty library names are ``maltese_c2c_tall_SS`` and so
on, and the cell is ``maltese_c2c``.

**What a top sees change from the base.** The function, ports, port
budgets, modes, resets, test access and the Interface chapter are the
base's. These differ:

* Outline, pins, pin layers and power feed, as above. A top made for the
  base's abstract does not take the derivative's.
* Timing views. The derivative has its own clock tree, with ``clk_core``
  entering on the north edge, so its Liberty models, SPEF and SDC are its
  own, and so are the arrivals under Boundary timing.
* Scan chains are stitched on the derivative's placement, still 16 chains
  with chain 15 on ``clk_fabric``; their order and lengths are its own.
* Spare cells follow the base's rules with the grid turned with the
  outline (2 columns by 8 rows of tiles): 15 grid clusters of the 20-cell
  kit and the five focus clusters of the 57-cell kit, 585 cells in all,
  named as in Spare cells.
* Cell count, power and IR drop are the derivative's own: 65,965 placed
  cells, 103.9 mW at 980 ps and 106.6 mW at 943 ps at TT (estimates),
  setup +93.4 ps and +56.4 ps and hold +6.1 ps at sign-off (README,
  Targets and results).

Open items
----------

* Figures that pass through the SRAM macros, such as the IR drop, power and
  the timing of macro paths, are estimates, because the macros' Liberty is
  a typical view only.
* The SRAM macros have no layout in the platform, so the GDS holds them
  as empty cells and the chip must merge their layout.
* A mesh that lowers ``mesh_rxlinkactivereq`` while it owes the beats of
  accepted writes beyond the DAT credits it holds stalls those writes until
  it activates the link again (Design review R11). The design is unchanged,
  and the requirement under Resets keeps the mesh out of this case.
* The sign-off DRC deck runs on
  72 of the die's 360 windows,
  as the command samples them, and the markers in the rules that stock
  blocks also break
  (72,595 markers in 18 rules on release 4.0's base)
  are not judged. The two rules that release 2.0's sample added,
  LIG.SDT.S.8 and V1.S.4, come from the layout of the reset synchronizer's
  ``DFFASRHQNx1`` cells (run record DRC stock rules new in release 2.0).
  Release 3.0 places the same cells, but its sample of windows missed
  them.
* The timing models do not change when the clock ports lose their driving
  cell: the model writer leaves driving cells out, and its arcs are tables
  over the clock pin's transition. Your own clock slew therefore applies.
