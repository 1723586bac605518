Recovery for release 2.0
========================

Release 1.1's base held 65,898 placed cells against the 48,000 planned. The Placed cells by class
record split them and named four causes that layout and synthesis could remove: hold buffers on
scan links that cross clock gates, hold repair that sign-off did not need, hold buffers behind
the mesh and adapter inputs, and inverters beside the QN-only flops. Release 2.0 removes each at
its cause, on the RTL with the late RetryAck check (frozen at c7ec15e), and adds 565 spare cells.

Unless a line says otherwise, the trial figures below come from the flow's own reports on its
extracted parasitics, one layout each, and the hold buffers were counted on the stage databases
by tracing each ``hold*`` instance back to its start and forward to its sink (a scratch script,
not committed). The release figures come from the clean-checkout build of release 2.0 and its
sign-off run (Release 2.0 runs), split by ``make hold-split`` and ``make size-classes`` as for
release 1.1.

Release 2.0 meets the four targets on its signed-off base: 136 hold buffers on scan links (at
most 460), 2,604 hold buffers in all (at most 3,000) with hold at +4.6 ps or more in every scene, 680
behind the input ports against 2,105, and 3,035 inverters beside the registers (at most 3,400).
It holds 62,166 placed cells without the spare cells, against the 56,000 expected. The hold
buffers and inverters fell by 9,417 cells, but synthesis now builds the logic from more, smaller
gates (4,386 more logic cells for 225 um2 less), and repair added 1,278 more buffers, so the
cell count fell by 3,732 and the cell area by 6.9%.

.. list-table:: Release 1.1 against release 2.0 (sign-off figures; power at TT on the workload, an estimate)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.1 base, 980 ps
     - Release 2.0 base, 980 ps
     - Release 1.1 revision 1.1, 943 ps
     - Release 2.0 1.06 GHz revision, 943 ps
   * - placed cells
     - 65,898
     - 62,731 (62,166 without spares)
     - 67,779
     - 62,731
   * - cell area (um2)
     - 10,541.3
     - 9,811.6
     - 10,745.1
     - 9,811.6
   * - power on the workload (mW)
     - 106.5
     - 105.0
     - 109.5
     - 107.8
   * - setup slack, func SS (ps)
     - +56.3
     - +44.9
     - +17.1
     - +7.9
   * - hold slack, func FF (ps)
     - +5.8
     - +4.6
     - +5.4
     - +4.6

The 1.06 GHz revision of release 1.1 (the base's database at 943 ps) read +19.3 ps of setup,
+5.8 ps of hold and 109.3 mW. Revision 1.1 is the database that chip integration took.

.. list-table:: Placed cells by class, base (``make size-classes`` on the sign-off parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.1
     - Release 2.0
     - Target
   * - spare cells
     - none
     - 565
     - about 1% of placed cells
   * - registers
     - 15,762
     - 15,689
     -
   * - inverters beside registers
     - 6,855
     - 3,035
     - at most 3,400
   * - hold buffers
     - 8,201
     - 2,604
     - at most 3,000
   * - repair buffers
     - 6,230
     - 7,508
     -
   * - clock tree
     - 1,240
     - 1,345
     -
   * - clock gates, tie cells
     - 172, 345
     - 172, 334
     -
   * - logic
     - 27,093
     - 31,479
     -
   * - placed cells
     - 65,898
     - 62,731
     - about 56,000 without the spare cells

.. list-table:: Hold buffers by kind of path, base (``make hold-split``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind of path
     - Release 1.1
     - Release 2.0
     - Target
   * - scan shift
     - 4,631
     - 136
     - at most 460
   * - register to register
     - 664
     - 1,226
     -
   * - register to macro
     - 801
     - 562
     -
   * - from input ports
     - 2,105
     - 680
     - fixed in the clock structure
   * - all
     - 8,201
     - 2,604
     - at most 3,000

Scan links across clock gates
-----------------------------

Placement stitched each chain as a snake through bands of its column of the core, before the
clock tree existed, so 8,364 of the 15,742 shift links joined registers under different clock
gates. The tree gives each gate a subtree of its own, so the two clocks of such a link part high
in the tree. About 100 ps of unshared tree on each side, with the 5% derate, outweighed the
flop's clock to QN at the fast corner, and hold repair put a BUFx2 on 37% of those links.

Placement now groups the core flops by clock gate and by 40 um strip (ungated flops also by
8.64 um tile), takes the groups by their centres through the strips, and cuts the sequence into
15 equal chains. After the tree, ``flow/scan_order.tcl`` orders each chain again by leaf clock
net within each run of one gate, nearest first, and charges 10 um of wire against a step to a
leaf net whose clock arrives later. Each chain keeps its flops and its last flop, so none ends on
a synchronizer's first stage.

.. list-table:: Scan order, on the new RTL's first layout (old synthesis, repair 5 ps at every stage)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Stitched by location
     - By gate, then leaf net
   * - scan hold buffers after the tree, global route, routing
     - 1,364, 2,143, 3,365
     - 46, 91, 91
   * - all hold buffers in the final database
     - 6,278
     - 3,724
   * - shift links across clock gates, links with a buffer
     - 8,364, 3,259
     - 269, 62
   * - scan wire, pin to pin with the port legs (um)
     - 42,832
     - 50,362
   * - setup at SS, hold at FF, final (ps)
     - +34.6, +7.5
     - +38.7, +5.6

The 62 links still buffered have clocks that part at the second to fourth level of the tree,
where the reconvergence credit is only 14 to 17 ps. A first version without the order after the
tree left 1,056 links between different ungated leaf nets and 308 scan buffers at global route.
Ordering by clock arrival alone predicted hold poorly: links whose capture clock came 3 ps or more
earlier were still buffered a third of the time, since where the two clocks part matters more.

Hold repair that sign-off did not need
--------------------------------------

Hold was repaired three times with a 5 ps margin: after the tree on placement parasitics, on
global routes and on extracted parasitics. The first repair inserted 3,378 of the 6,278 hold
buffers of the new RTL's first layout, although its slack did not last (+7.4 ps after it,
-8.5 ps on global routes). Hold is now repaired once, after detailed routing on extracted
parasitics, with a 1 ps margin, where the flow's slack at the registers agreed with sign-off's to
0.1 ps on release 1.1's base. The SRAM clock pins keep 4 ps more uncertainty during the repair,
since sign-off's extraction clocks the SRAMs about 3.5 ps later at the fast corner. The repair may
use the HB delay cells, one of which takes the place of two or three BUFx2.

.. list-table:: Stage and margin of hold repair (final databases)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Layout
     - Hold buffers
     - Setup SS (ps)
     - Hold FF (ps)
   * - first layout, 5 ps after the tree, on global routes and routed
     - 6,278
     - +34.6
     - +7.5
   * - same, none after the tree, 0 ps on global routes, 1 ps routed
     - 4,847
     - +30.9
     - +7.0
   * - release 2.0 netlist, 0 ps on global routes, 1 ps routed, BUFx2 and BUFx4
     - 3,780
     - +36.6
     - +9.4
   * - same with the HB delay cells and the spare cells
     - 2,907
     - +31.1
     - +8.8
   * - same, routed repair only
     - 2,556
     - +31.5
     - +6.2
   * - release 2.0, with the slew repair of the test-port nets
     - 2,604
     - +28.5
     - +5.1

In release 2.0 the routed repair inserted 2,375 of the 2,604 buffers (2,369 and 6 in its two
rounds) and left no router marker. The other 229 come from setup and slew repair after the tree
and on global routes, which mend the hold that their own moves break.


Input-port registers behind clock gates
---------------------------------------

The mesh and adapter input registers needed 2.87 hold buffers a bit. Their clock is hardly late:
the gated registers sat within 8 ps of the mean arrival. A port's hold check counts from the
reference pin's early arrival to the register's late arrival and has no common clock path to
take back, so the 5% derate of a 190 ps tree gives about 20 ps of skew at the fast corner (from
``mesh_rxdat_flit[300]`` to ``dat_pin_flit[238]`` the two clocks stood 33.5 ps apart, and four
buffers sat on the path). A free-running register at the mean would see the same skew, so the
RTL stays as it is.

The clock tree step now moves each clock gate whose registers mostly capture the mesh and adapter
inputs to an earlier net of the ungated tree nearby, aiming at 10 ps ahead of the mean arrival
at the fast corner and never more than 39 ps at the slow one, inside sign-off's 49 ps limit on
port registers. In release 2.0 three gates qualify. The REQ ingress's and the unpacker's moved,
their registers from +3.9 and -0.1 ps to -9.1 and -12.1 ps at the fast corner (-20.6 and
-22.3 ps at the slow one). The mesh data gate found no net nearer the aim than its own and
stayed at -1.0 ps.

.. list-table:: Gate moves on the release 2.0 netlist (final databases, hold buffers)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - From ports
     - Register to D
     - All
     - Setup SS (ps)
   * - gates left on the tree
     - 2,154
     - 805
     - 4,390
     - +52.3
   * - gates moved
     - 1,063
     - 1,550
     - 3,780
     - +36.6

Both layouts repaired hold on global routes, without the delay cells and without the spare
cells. The moved gates' registers feed plain pipeline copies (``dat_pin`` to ``data_payload`` in
the unpacker, ``dat_pin_flit`` to ``write_data``), which then need the buffers that the ports
no longer do, so the net saving is smaller than the port group's. Moving the copies' gates as
well left 3,602 hold buffers against 2,907 (both with the delay cells), so it is not used. The
tree builder's latency target on the 746 input-register clock pins grew the tree to 388 to
408 ps and missed the target by up to 24 ps, with -104 ps of setup before repair.

Inverters beside the QN-only flops
----------------------------------

Every flop of the layout is a scan flop with only QN, and synthesis kept each register in the
polarity of the RTL, so a register's value reached its readers through an inverter. The new RTL's
first placed layout held 6,955 of them: 728 before output ports (mostly ``d2d_tx_data`` and
``mesh_txdat_flit``), 391 before SRAM pins, 1,426 between a register and a plain copy of it, 3,754
before logic (mostly the tracker entries and the grant pick) and 656 before a D pin.

Synthesis now lets a register store the complement and chooses the polarity from the wiring of the
design as read. A register that drives an output port or an SRAM pin stores the complement, and a
register and a plain copy of it take opposite polarities. Synthesis alone may also use the
inverting AOI, OAI, NAND and NOR gates of drives xp5 to xp75, so that logic can read QN directly.

.. list-table:: Attempts (inverters beside registers, counted by the size classes' rule)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Synthesis
     - Synthesized
     - Placed
     - Cells
     - Placed WNS (ps)
   * - registers kept in the RTL's polarity
     - 7,307
     - 6,955
     - 51,063
     - +10.7
   * - 1: the tool's own choice of polarity
     - 6,559
     - 6,276
     - 49,901
     - +46.4
   * - 2: polarity from the wiring, copies kept apart
     - 5,927
     - 5,529
     - 49,331
     - +40.7
   * - 3: as 2, with the inverting gates (release 2.0)
     - 3,574
     - 3,136
     - 51,161
     - +55.8
   * - RTL polarity with the inverting gates
     - 4,752
     - 4,465
     - 52,840
     - +34.2

Dropping the same-polarity rule alone changed nothing, because the kept-register rule still held
each register in its polarity. Pricing pin load or wire, area as the goal and higher effort gave
7,254 to 7,975. What is left sits before output ports whose registers load through a choice
whose inputs keep their polarity (728), before logic that reads a register in both polarities,
where the inverting AOI32 and AOI33 exist only in the barred xp33 drive, and before D pins.

The price is in the sign-off rtl check, which cannot pair a register that stores the complement.
The twelve units that hold such registers are listed as retimed in the sign-off configuration, and
what they feed rests on the check's random runs there, not on a proof. The project's equivalence
check proves the placed netlist equal to the RTL, register by register in either polarity.
Synthesis also joins 29 equal registers (12 of them the copies of the write-data store's macro
choice, which the RTL keeps apart for fanout) and drops 44 constant bits.

Not checked
-----------

- Each trial is one placement. Differences of about 100 hold buffers between trials lie within
  what a different placement moves.
- The trial figures rest on the flow's extraction. Only release 2.0's layouts were signed off.
- The counts of the trials by kind come from a scratch script; release 2.0's come from
  ``make hold-split``.
