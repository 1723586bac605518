Integration notes
=================

Maltese-C2C is placed four times on each compute die, one for each
die-to-die link, between the mesh and the die-to-die adapter. Its data ports
are all on the north edge, the adapter's to the west and the mesh's to the
east, so the adapter and the mesh stop must abut that edge in the bridge's
bit order. Release 2.0 is handed over as two routed databases with the
same pins, outline, power grid and clock tree: the base at 1.02 GHz, and a
1.06 GHz revision made from it by timing ECO, with the same netlist
function. Both are built from the RTL with the late RetryAck check.
Revision 2.1 is release 2.0's base with a fix made in metal alone on its
spare cells, which ships at both periods (Revisions and views). The
earlier releases are listed in the Specification (History of releases).
This chapter lists what the chip around the bridge must provide and what
it receives. The ports, formats and behaviour themselves are in the
Interface chapter.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 34

   * - Clock
     - Base revision
     - ECO revision
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk_core``
     - 0.980 ns (1.02 GHz)
     - 0.943 ns (1.06 GHz)
     - 30 ps, 8 ps
     - Mesh port and adapter stream. Closed at SS, 0.63 V, 100 C.
   * - ``clk_fabric``
     - 4 ns (250 MHz)
     - 4 ns (250 MHz)
     - 100 ps, 8 ps
     - AHB-Lite only, asynchronous to ``clk_core``.
   * - both, shift mode
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - as above
     - Scan shift with ``scan_en`` high and ``test_mode`` high.

The core period is the only constraint that differs between the
revisions. The ECO keeps the base's clock tree.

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

Each share is counted from the mean arrival of the port's clock at the
bridge's registers, not from the clock pin, so the bridge's own insertion
delay is already allowed for and the chip must balance its side to that
arrival. The minimum delay is 0 on every port. The handed-over SDC writes
each delay against the register clock pin whose arrival lies nearest the
mean (``-reference_pin``). The mesh and adapter shares are on ``clk_core``
and the AHB-Lite share is on ``clk_fabric``. The scan ports are covered
under Test.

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
  core reset and holds both directions there until it sees
  ``mesh_rxlinkactivereq`` and ``mesh_txlinkactiveack`` low together, so a
  mesh that kept its old credits would leave the link down rather than
  overrun the bridge.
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
ECO revision keeps every pin where it is, so the table holds for both
revisions. The supplies are not edge pins: VDD and VSS are the M9 straps
of the grid, which the LEF abstract carries as pins.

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

The sign-off configuration of both revisions feeds the grid at these
points on M9, in um from the die's lower left corner (``make
power-sources`` prints them from the routed layout). Each row of sites is
at the same y for both nets.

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
and adds to it. Release 2.0's base, in its whole sign-off run (run record
Release 2.0 runs), measured 2.46% on VDD and 2.36% on VSS, and the 1.06 GHz
revision, which keeps the grid, 2.51% and 2.42%. The figures are estimates, because the SRAM
macros' Liberty is a typical view only. The run record Static IR drop of the
power grid explains the grid change that brought the drop under the limit.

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

The chain lengths are those of release 2.0's base layout (15,685 flops in
all), and the ECO revision keeps them. Release 1.0 and 1.1 had 1,046 flops
in each core chain and 15,758 in all. The
Specification (Resets and test) gives the stitching rules. In shift mode
the scan ports have 2 ns of the 10 ns period outside the bridge. In
functional mode they carry no function and are constrained to a tenth of
the base period (98 ps on ``clk_core`` in both revisions, 400 ps for chain
15 on ``clk_fabric``)
so that they stay timed.

Spare cells
-----------

The base layout carries 565 spare cells in 19 clusters for a logic fix in
metal alone, about 1% of its placed cells. The Specification (Spare cells)
derives the count and the mix. The databases signed off for release 1.0 and
revision 1.1 were built before the spare cells were added and carry none.

Each cluster is a compact array of a few um around its centre. A grid
cluster holds the 20-cell kit at the centroid of the cells of one tile of an
8 by 2 grid over the core. Each of the five focus clusters holds the 57-cell
kit at the centroid of the registers of a region where late fixes are
likely: the grant pick, the tracker entries, the tag allocator, the packer
and the REQ ingress. The Specification (Spare cells) lists the kits. The
table gives each centre in um from the die's lower left corner, as placed
after global placement in the clean-checkout build of release 2.0. The
placement stage writes the same table, with the cells by kind, to
``build/flow/reports/3_place_spares.txt`` (``flow/spares.tcl``), so it
follows the layout as built.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Cluster
     - Kit
     - Centre x (um)
     - Centre y (um)
     - Cells
   * - ``tile_0_0``
     - grid
     - 20.79
     - 42.53
     - 20
   * - ``tile_1_0``
     - grid
     - 55.33
     - 46.09
     - 20
   * - ``tile_2_0``
     - grid
     - 91.58
     - 49.16
     - 20
   * - ``tile_3_0``
     - grid
     - 128.45
     - 56.90
     - 20
   * - ``tile_4_0``
     - grid
     - 157.94
     - 53.50
     - 20
   * - ``tile_6_0``
     - grid
     - 239.56
     - 54.84
     - 20
   * - ``tile_0_1``
     - grid
     - 27.13
     - 77.93
     - 20
   * - ``tile_1_1``
     - grid
     - 53.83
     - 85.47
     - 20
   * - ``tile_2_1``
     - grid
     - 93.02
     - 80.77
     - 20
   * - ``tile_3_1``
     - grid
     - 129.02
     - 86.77
     - 20
   * - ``tile_4_1``
     - grid
     - 159.96
     - 87.33
     - 20
   * - ``tile_5_1``
     - grid
     - 204.80
     - 90.34
     - 20
   * - ``tile_6_1``
     - grid
     - 237.81
     - 87.65
     - 20
   * - ``tile_7_1``
     - grid
     - 270.38
     - 100.35
     - 20
   * - ``grant_pick``
     - focus
     - 49.67
     - 86.92
     - 57
   * - ``tracker``
     - focus
     - 138.28
     - 81.43
     - 57
   * - ``tag_alloc``
     - focus
     - 130.61
     - 88.77
     - 57
   * - ``packer``
     - focus
     - 54.00
     - 53.90
     - 57
   * - ``req_ingress``
     - focus
     - 86.04
     - 72.23
     - 57
   * - all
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

Then route the changed nets in detail with the other nets held, check the
router's markers and write the database, netlist and views again. A spare
flop needs no clock routing. If you use one as a register, it stays outside
the scan chains unless the fix also stitches it into one in metal, which
changes that chain's length. The fix is signed off against its patched RTL,
with a ``[frozen]`` table that keeps ``base_layers``, ``pins``, ``outline``
and ``clock_tree``.

Revision 2.1 followed this procedure with three additions, which the
procedure above now needs:

* Synthesize the patched RTL for the ``equiv`` reference with the
  release's register polarities. Without them synthesis chose the other
  polarity for 779 of the 15,685 registers, which no check pairs with the
  routed netlist. ``make r21-synth`` gives synthesis the polarity of every
  register of release 2.0's netlist (``SYNTH_LIKE``), and ``make
  r21-polarity`` fails if any register differs.
* Route again every net whose pins change, not only the nets of the fix:
  the nets that lose a load and the tie nets that lose a spare input keep
  a stub to the old pin otherwise. Revision 2.1 destroyed the wires of its
  10 such nets, routed them globally and in detail with every other wire
  held, and the router left no marker.
* Check the masks. ``make r21-check-masks`` compares the two GDS files
  layer by layer, and fails if a layer other than M1 to M7 and V1 to V6
  differs. ``make r21-check-caps`` compares the two DEF files, fill
  included, and fails on any cell added, removed, resized or moved.

Revision 2.1 uses three spares of cluster ``tile_4_1``, the nearest to the
changed logic. The credit counters, the credit registers and
``credits_home`` lie at x 171 um and y 99 um, beside the mesh link, and the
REQ ingress focus cluster is 110 um away from them, against 25 um for
``tile_4_1``. Its wiring is ``eco/r21/spares.tcl``, which traces the
changed logic from the register names and stops if any cell on the way is
not the one it expects.

.. list-table:: Spares used by revision 2.1
   :header-rows: 1
   :widths: 30 16 22 32

   * - Spare
     - Cell
     - Drives
     - Function
   * - ``spare_tile_4_1_inv_2``
     - INVx2
     - ``r21_rx_link_run``
     - ``rx_link_run`` for ``dat_credit_next``, in place of
       ``rx_link_run & enable``
   * - ``spare_tile_4_1_nor2_1``
     - NOR2x1
     - ``r21_no_credit_handout``
     - no REQ or DAT credit handed out in this cycle
   * - ``spare_tile_4_1_and2_0``
     - AND2x2
     - ``r21_req_credits_home``
     - no REQ credit at the mesh and none handed out, into
       ``credits_home``

After revision 2.1, 562 of the 565 spare cells remain, tie cells
included. Cluster ``tile_4_1`` keeps 17 of its 20. Of the kinds that the
fix used, it keeps 2 INV and 1 NOR2 and no AND2, so the next fix there
takes its AND2 from a neighbouring cluster, such as ``tag_alloc``. The other 18 clusters
keep all of theirs.

Revisions and views
-------------------

Every database is handed over with its sign-off configuration. The ECO
revision also comes with its record of rounds, which gives WNS, TNS, hold
slack and changed instances for each round. Every view is built by make
from a checkout with the installed tools, and none is committed:
databases, GDS, SPEF, netlists, LEF, Liberty and SDC all lie under
``build/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Base, 1.02 GHz
     - ECO revision, 1.06 GHz
   * - make target
     - ``make views``
     - ``make eco-views``
   * - Database
     - ``build/flow/results/6_final.odb``
     - ``build/eco/results/eco_final.odb``
   * - GDS
     - ``build/flow/results/6_final.gds``
     - ``build/eco/results/eco_final.gds``
   * - LEF abstract
     - ``build/flow/views/maltese_c2c.lef``
     - ``build/eco/views/maltese_c2c_1g06.lef``
   * - Liberty
     - ``maltese_c2c_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``maltese_c2c_1g06_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Netlist
     - ``maltese_c2c.v``
     - ``maltese_c2c_1g06.v``
   * - SPEF
     - ``maltese_c2c_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``maltese_c2c_1g06_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - SDC
     - ``maltese_c2c_func.sdc``, ``maltese_c2c_shift.sdc``
     - ``maltese_c2c_1g06_func.sdc``, ``maltese_c2c_1g06_shift.sdc``
   * - Sign-off configuration
     - ``signoff/maltese_c2c.toml``
     - ``signoff/maltese_c2c_eco.toml``
   * - Timing figures
     - run record Release 2.0 runs
     - run record Release 2.0 runs

The views other than GDS lie in ``build/flow/views`` and
``build/eco/views``. The cell is ``maltese_c2c`` in every LEF, Liberty
and netlist, so the revisions can replace each other at the top. Only the
Liberty library names tell them apart (``maltese_c2c_SS`` and
``maltese_c2c_1g06_SS``).

The views are written from the routed database by ``flow/views.tcl``: the
abstract, the netlist and the SDC of both modes in one session, and the
SPEF and Liberty of each corner in a session of its own, with only that
corner's cell Liberty loaded. Each corner's SPEF is extracted in its own
session and the model is timed on that file. The kit has one set of extraction rules, so the
three SPEF files carry the same capacitance on every net. The Liberty
models are of the functional mode. They are written from a copy of the
functional constraints in which the clock ports have no driving cell and
every other input keeps ``BUFx4_ASAP7_75t_R``, as in sign-off. Their arcs
are tables over the clock pin's transition, so your own clock slew
applies. They leave out the path exceptions that end at a clock, such as
the bounds of the clock crossings, so they can be tighter than the block's
own sign-off. The SDC files are written after the constraints are read on
the routed database with the tree built, so every port delay names its
reference register.

One set of make rules serves both revisions. The Makefile's macro
``views_rules`` takes the target name, the database, the folder with
``func.sdc`` and ``shift.sdc``, the output folder, the base name of the
files, the GDS and the log folder. ``make views`` is the base's call of it,
and ``make eco-views`` the ECO revision's, with the database, constraints
and names of the table above. The script itself reads the same settings
from ``VIEWS_DB``, ``VIEWS_CONSTRAINTS``, ``VIEWS_DIR``, ``VIEWS_NAME`` and
``VIEW`` (``common``, ``SS``, ``TT`` or ``FF``).

Both of release 2.0's databases are signed off, from a clean checkout of
commit 5194c8a and with the release bars (run record Release 2.0 runs). The
README states whether each revision is signed off, and lists any check
that is still open with its figure and cause.

Revision 2.1 is one layout, the base's with the fix in metal, that ships
at both periods. It has a set of views for each, written by the same
macro from the same database with the base's constraints and with the
1.06 GHz revision's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Revision 2.1 at 1.02 GHz
     - Revision 2.1 at 1.06 GHz
   * - make target
     - ``make r21-views``
     - ``make r21-views-1g06``
   * - Database
     - ``build/r21/results/r21_final.odb``
     - the same
   * - GDS
     - ``build/r21/results/r21_final.gds``
     - the same
   * - Other views
     - ``build/r21/views/maltese_c2c_r21*``
     - ``build/r21/views_1g06/maltese_c2c_1g06_r21*``
   * - Sign-off configuration
     - ``signoff/maltese_c2c_r21.toml``
     - ``signoff/maltese_c2c_r21_1g06.toml``
   * - Timing figures
     - run record Revision 2.1
     - run record Revision 2.1

Masks that revision 2.1 changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make r21-check-masks`` compares release 2.0's base GDS with revision
2.1's, cell by cell and layer by layer, and writes this table. Only metal
and via layers from M1 to M7 differ, so the tape-out of revision 2.1
reuses every base layer and the M8 and M9 masks of release 2.0. A shape
that differs inside a placed cell, or a cell that is added, removed or
moved, would show as a difference on every layer that the cell draws.

.. include:: r21_masks.rst

Changes in revision 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Revision 2.1 fixes two faults of the mesh ingress (Design review). The
pins, their order and shapes, the outline, the macros, the power grid,
the clock tree and every placed cell are release 2.0's base, so a top
floorplan and power plan made for release 2.0 take revision 2.1 as they
are. What you see at the ports and registers:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.0
     - Revision 2.1
   * - CTRL.ENABLE clear
     - withholds REQ and DAT credits
     - withholds REQ credits only
   * - ``mesh_rxdat_lcrdv`` after a core reset
     - no pulse until software sets ENABLE
     - up to 8 pulses once the inbound link is in RUN
   * - Clearing ENABLE
     - software must first see no tags in use, and no write may follow
       on credits that the mesh still holds
     - no rule; a write on a held REQ credit gets its DAT credits
   * - ``mesh_rxlinkactiveack`` falling
     - can fall with one credit at the mesh, if ENABLE is set again at the
       edge where the request is first seen low
     - falls only once the mesh holds no credit of either kind

The timing views change only on the nets of the fix. At the slow corner
the layout keeps the setup margin of release 2.0 at both periods, and
hold keeps its margin at the fast corner (run record Revision 2.1).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was handed over as three databases, and chip integration took
revision 1.1, the 1.06 GHz revision with the late RetryAck check added by
functional ECO. Release 2.0 behaves the same at the ports and registers,
because its RTL holds that check. Its two databases are built again from
the RTL, so their netlists, placement, clock trees and routing are new.

What chip integration sees of the block's edge and grid does not change.
The pins, their order and shapes, the die and core outline, the macro
placement and the power grid's special nets of release 2.0's base are
those of release 1.1's base, section for section in the DEF. The LEF
abstract therefore keeps its pins and obstructions, apart from the routing
under them.

These items change:

* Timing views. The Liberty models, SPEF and SDC of both databases are new.
  At the slow corner the base keeps 44.9 ps of setup margin at
  980 ps and the 1.06 GHz revision 7.9 ps at 943 ps, against 56.3 ps
  and 19.3 ps in release 1.1 (17.1 ps for revision 1.1). Hold keeps
  4.6 ps at the fast corner in both, against 5.8 ps and 5.4 ps (run
  records Release 2.0 runs and Release 1.1 runs). If your top was balanced
  against release 1.1's models, time it again with the new ones.
* Spare cells. Release 2.0 carries 565 spare cells in 19 clusters (Spare
  cells), so a logic fix after its tape-out can be made in metal alone.
  Release 1.1's databases carry none.
* Cell counts and power. The base holds 62,731 placed cells against
  65,898, and the workload power at TT is 105.0 mW against 106.5 mW
  (estimates, as the SRAM figures are). The run record Recovery for
  release 2.0 gives the causes.

Open items
----------

* Figures that pass through the SRAM macros, such as the IR drop, power and
  the timing of macro paths, are estimates, because the macros' Liberty is
  a typical view only.
* The SRAM macros have no layout in the platform, so the GDS holds them
  as empty cells and the chip must merge their layout.
* The sign-off DRC deck runs on 72 of the die's 360 windows, as the command
  samples them, and the markers in the rules that stock blocks also break
  (68,925 markers in 18 rules on release 2.0's base layout) are not
  judged. The two rules that release 2.0 added to release 1.1's 16,
  LIG.SDT.S.8 and V1.S.4, come from the layout of the library cell
  DFFASRHQNx1 in the core reset synchronizer, which release 1.1 also
  places but its sample did not cover (run record DRC stock rules new in
  release 2.0).
* The databases signed off for release 1.0 and revision 1.1 carry no spare
  cells, so a fix to them after tape-out needs new base layers as well as
  metal, because a functional ECO such as revision 1.1's adds placed cells.
* The timing models do not change when the clock ports lose their driving
  cell: the model writer leaves driving cells out, and its arcs are tables
  over the clock pin's transition. Your own clock slew therefore applies.
