Tall derivative (release 3.1)
=============================

The tall derivative is release 3.0's RTL (frozen at 231fab7), constraints and limits in an outline
turned on end, for a die on which the bridge stands between the mesh, to its west, and the
die-to-die adapter, to its east (Specification, Floorplan, Tall derivative; Integration notes, The
tall derivative). It is built with ``make FLOORPLAN=tall`` into ``build/tall/`` and signed off by
``signoff/maltese_c2c_tall.toml`` (980 ps) and ``signoff/maltese_c2c_tall_1g06.toml`` (943 ps).
Every figure below names the run that made it. "Flow" figures come from the flow's own timing and
routing logs; "sign-off" figures from the ``signoff`` runs in a clean checkout.

The base stays release 3.0's
----------------------------

The outline, pin plan, macro arrangement, spare grid, clock entry and outline ratio moved from the
shared floorplan settings into one file per floorplan (``flow/settings/floorplan_base.tcl``,
``floorplan_tall.tcl``), read by the same scripts, and the base's bump sites moved from the shared
sign-off settings into ``signoff/maltese_c2c.power.toml`` (Design review TD4 and TD6). A clean
checkout of da0ed11 (release 3.0) was built on this machine with ``make gds eco-gds``, and the
working tree that became commit e385c1a was built the same way; the files are byte-identical:

.. code-block:: text

   81e2020b165f6c3069b02b065b6778ffca3e669a6d3194aab5c9fa101dcb1d11  flow/results/6_final.def
   8c603e0abebc93d853784a8faabf7cb4df047711c0161013962a81f6c0fe9e7b  flow/results/6_final.gds
   6fd47c149b67794c546db96949ac44a3fd437c28d88cfd784022918d62fe5186  eco/results/eco_final.def
   e0586560c033148a1c30697f0e88348e3c7388a2bbe3d30b7b304cb0e2341ef3  eco/results/eco_final.gds
   9fc53cea062ceded58670512c5c046e743be017a17007cb1982cb37abd36f82a  flow/results/3_place.def

So the base's and the speed grade's recorded figures of release 3.0 stand (``runs/signoff.csv``,
``runs/release_3_0.rst``); the release run of release 3.1 signs all three off again.

Macro arrangements
------------------

Three arrangements were designed (``macro_arrangements`` in ``flow/settings/floorplan_tall.tcl``;
``make FLOORPLAN=tall MACRO_ARRANGEMENT=X`` builds one in ``build/tall_X/``). All keep the
transmit flow's stores (write data, byte enables, requests) in the north half and the reverse map
in the south half (Design review TD3), and a band of standard cells across the full width between
the RAM pairs and below them.

* A: the RAM pairs stacked at the north edge, each pair's pin edges facing a shared 21.6 um
  channel; the request store's mirrored pairs and the byte-enable store in a row below them.
* B: A's places with each RAM's pin edge facing outward, the western RAMs to the mesh-input band
  and the eastern ones to the packer's band.
* C: the request store's pairs and the byte-enable store in a row along the north edge, the RAM
  pairs below them (bottoms at 196 and 133 um) facing a shared 21.6 um channel, nearer the tracker
  at the middle.

Before placement, ``scripts/macro_crossings.tcl`` counted the nets that join macro pins (one
write register driving the same pin of all four RAMs, one read multiplexer taking the same pin of
all four, and so on: 1,114 groups) as spanning trees over the pin edges, with the global router's
layer adjustments (Design review TD5). Run on each floorplan DEF:

.. list-table:: Nets over the RAMs and along the channels, before placement
   :header-rows: 1
   :widths: 16 42 42

   * - Floorplan
     - Worst RAM crossing (M6 tracks of the bus's pin band)
     - Busiest channel (vertical tracks, M3, M5, M7)
   * - base (release 3.0)
     - 297%: 512 read nets over the second RAM's 12.2 um pin band (172 tracks); 149% for the
       write bus
     - 4%
   * - A
     - no RAM crossed; 85% over two request-store macros (108 read nets, 128 tracks)
     - 66%: 769 nets along the shared 21.6 um RAM channel (1,159 tracks)
   * - B
     - 149%: the write and read buses (256 nets each) over the RAMs' pin bands
     - 42%: 769 nets along the 33.9 um band east of the RAMs
   * - C
     - no RAM crossed; 85% over two request-store macros, as A
     - 66%, as A

The base's 297% and 149% are what its own global route showed as the tightest spots over the RAM
pin bands (run record Channels). B repeats the base's crossing; A and C put every RAM pin on one
channel.

Each arrangement was then placed and globally routed at 943 ps (the flow's constraints), and the
placed picture of each was read:

.. list-table:: Placement and global route at 943 ps, flow figures (build/tall_A, tall_B, tall_C)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - A
     - B
     - C
     - Base, release 3.0
   * - Placement, worst setup, ideal clocks (ps)
     - -25.5
     - -73.4
     - -44.4
     - +22.9
   * - Global route after repair: setup WNS (ps)
     - +12.7
     - +17.0
     - +24.1
     - +21.9
   * - Global route: hold WNS, slow / fast (ps), before the hold repair after routing
     - -39.8 / -50.9
     - -49.9 / -50.0
     - -25.3 / -40.4
     - -26.3 / -24.8
   * - Edges over adjusted capacity (final report)
     - 52
     - 10
     - 10
     - 16
   * - Tightest spot, die over 100%
     - 118%, 0.5%
     - 120%, 2.4%
     - 111%, 0.6%
     - 120%, 9.5%
   * - Global-route wire length (um)
     - 756,194
     - 791,120
     - 744,652
     - 831,042

.. image:: images/tall_placed_A.png
   :width: 140
.. image:: images/tall_placed_B.png
   :width: 140
.. image:: images/tall_placed_C.png
   :width: 140

(Placed pictures of A, B and C, north up.) In A the RAM pairs fill the top of the block and the
tracker entries sit below the register-file row, 130 to 170 um from the first RAM pair's address
pins; its worst paths run from the tracker into the RAM addresses and the byte-enable store, and
its overflow (52 edges) lies on M6 beside the register-file row. B's placement is 73 ps short on
the same paths, with the write and read buses crossing its RAMs as the count foresaw. C moves the
RAMs down towards the tracker and the request store next to the packer's and mesh inputs'
registers in the north band: it has the best global-route timing, the shortest wires and the
least congestion, so C is the derivative's arrangement.

The chosen layout
-----------------

The full flow of C (``build/tall/``, commit 00ba0aa; its DEF and GDS equal those of a clean
checkout of 7fae646, SHA-256 1f35368c... and 047ae682...) read, on extracted parasitics after
routing: setup +34.2 ps and hold +27.2 ps at the slow corner, hold +8.5 ps at the fast corner, at
943 ps. Its own checks (``make FLOORPLAN=tall floorplan-checks``) passed:

.. code-block:: text

   Scan shift: PASS, 16 chains (15 of 1,041 or 1,042 clk_core flops, chain 15 of 68 clk_fabric flops)
   Reset X: PASS, 10 control outputs (RTL and the routed netlist)
   SLVT: share 3.8% of cells, cap 28%: PASS (2,496 of 65,455)
   Outline: starting utilization 48.7%, core height over width 2.50, die 2.47, die area 34898.7 um2: PASS
   Check pins: PASS 131 north pins on M5/M7, 948 west pins on M4/M6, 1028 east pins on M4/M6, none south;
     clk_core enters on the north edge
   Check macros: PASS 10 macros at the places of arrangement C, R0 or MY, inside the core, each pin
     edge on a channel of 14.0 um or more
   Check chains: PASS ... scan_en tree fanout 50
   check_floorplan failed on every fault, as it should (a pin moved to the south edge, a macro
     mirrored and moved onto another, a chain broken, a cell in a halo, a row without taps, M8 signals)
   Equivalence (placed netlist and routed netlist against the RTL): EQUIVALENT

Clock tree and the worst classes
--------------------------------

``clk_core`` enters on the north edge, and the tree builder balances every sink from there, with
the base's settings. ``scripts/period_classes.tcl`` timed both routed databases at 943 ps on the
flow's extraction (endpoints below +80 ps) and gives for each class the launch clock's arrival at
the start register and the capture clock's at the end (slow corner, ps):

.. list-table:: Ten worst classes at 943 ps, base (release 3.0 layout)
   :header-rows: 1
   :widths: 56 12 11 11

   * - Class (start -> end)
     - Worst slack
     - Launch
     - Capture
   * - tracker entry -> write data store (read tag)
     - +27.3
     - 341.1
     - 293.5
   * - tracker entry -> write-data RAM address
     - +35.3
     - 339.6
     - 301.4
   * - tracker entry -> tags in use
     - +35.5
     - 349.5
     - 288.3
   * - reissue queue entry -> reissue queue
     - +39.3
     - 334.2
     - 290.8
   * - tracker entry -> write data store's write clock gate
     - +40.4
     - 351.1
     - 182.4
   * - grant pick -> reissue queue entry
     - +40.6
     - 335.1
     - 289.3
   * - reissue queue -> reissue queue
     - +41.1
     - 336.9
     - 290.9
   * - tracker entry -> response table
     - +43.1
     - 351.0
     - 296.5
   * - tracker entry -> tracker entry
     - +43.4
     - 351.8
     - 290.5
   * - tags in use -> tags in use
     - +44.1
     - 351.7
     - 288.3

.. list-table:: Ten worst classes at 943 ps, tall derivative
   :header-rows: 1
   :widths: 56 12 11 11

   * - Class (start -> end)
     - Worst slack
     - Launch
     - Capture
   * - grant pick -> reissue queue entry
     - +34.2
     - 350.5
     - 304.4
   * - grant pick -> grant pick entry
     - +36.9
     - 350.5
     - 304.7
   * - reissue queue entry -> reissue queue
     - +38.2
     - 350.0
     - 306.3
   * - tracker entry -> tags in use
     - +39.7
     - 352.8
     - 308.3
   * - tracker entry -> tracker entry
     - +39.8
     - 351.1
     - 302.1
   * - grant pick -> grant pick
     - +42.6
     - 350.5
     - 305.8
   * - tracker entry -> byte-enable store
     - +43.5
     - 351.1
     - 337.8
   * - tracker entry -> write-data RAM address
     - +46.5
     - 351.1
     - 320.3
   * - tracker entry -> unpacker's data clock gate
     - +47.0
     - 351.4
     - 197.8
   * - unpacker -> tracker
     - +48.1
     - 319.3
     - 308.0

A capture at a clock gate's enable is timed at the gate's own clock pin, ahead of its registers,
hence the low capture figures of those two classes. In both layouts the tracker's and the grant
pick's registers are clocked 40 to 63 ps after the registers that capture from them, as the plan
(Clock) says of release 3.0; in the derivative the gap is 44 to 49 ps into the reissue queue and
the grant pick's entries, and 13 to 31 ps into the byte-enable and write-data stores, whose clock
pins hang on leaf nets near the RAM pairs. That is the tree's plan for the derivative
(Specification, Clocking): the tracker's registers stay at the tree builder's balance, later than
the stores' side, and the derivative's worst paths moved from the stores to the reissue queue. No
class needed a change of the tree to meet +15 ps at 943 ps, so none was made. Sign-off reads the
clk_core insertion at 324.4 ps (slow corner) with 48.6 ps of skew in the derivative.

Hold is +4.1 ps at the fast corner in every bin of release 3.0 (sign-off) and +5.2 ps in both of
the derivative's (sign-off below); the flow repairs hold after routing to a 4 ps margin in both.

Assessment at 909 ps (record only)
----------------------------------

The same script at 909 ps on the derivative's routed database (flow extraction, endpoints below
+30 ps): worst slack +0.2 ps, no failing endpoint, 230 endpoints in 16 classes, the worst from the
grant pick's stage registers into the reissue queue's entries (launch 350.5 ps, capture 304.4 ps).
Release 3.0's base read -6.7 ps there before its speed grade's round. No speed grade is built from
the derivative.

The derivative beside release 3.0's base
----------------------------------------

Base figures: release 3.0's record (clean checkout of 70bf5d7, ``runs/release_3_0.rst`` and
``runs/signoff.csv``), and for the routing, class and SLVT counts the flow's logs and the committed
scripts on the byte-identical base built here. Derivative figures: the ``--record`` sign-off runs
in a clean checkout of 7fae646 (below), and the same scripts on its routed database. Cells by class
come from ``scripts/size_by_class.tcl`` on each routed DEF (the rules of run record Size by class).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Base, 980 ps
     - Derivative, 980 ps
     - Base, 943 ps
     - Derivative, 943 ps
   * - Setup WNS, slow corner (sign-off)
     - +75.4 ps
     - +85.1 ps
     - +38.4 ps
     - +48.1 ps
   * - Setup TNS (sign-off)
     - 0
     - 0
     - 0
     - 0
   * - Hold, fast corner (sign-off)
     - +4.1 ps
     - +5.2 ps
     - +4.1 ps
     - +5.2 ps
   * - Launch clock later than capture, ten worst classes (flow, 943 ps)
     - (the 943 ps layout)
     - (the 943 ps layout)
     - 38 to 63 ps
     - 11 to 49 ps (gates aside)
   * - Routed wire length, vias (sign-off; base vias from the flow's route log)
     - 692,620 um, 729,711
     - 613,226 um, 717,751
     - the same layout
     - the same layout
   * - Global-route overflow (flow, final report)
     - 16 edges, tightest 120%
     - 10 edges, tightest 111%
     - the same layout
     - the same layout
   * - Placed cells, cell area (sign-off)
     - 63,490, 9,854.3 um2
     - 65,455, 10,014.8 um2
     - the same layout
     - the same layout
   * - Repair buffers, hold buffers
     - 7,258, 2,684
     - 7,727, 3,634
     - the same layout
     - the same layout
   * - Clock tree cells, clock gates
     - 1,370, 172
     - 1,416, 172
     - the same layout
     - the same layout
   * - Spare cells (clusters)
     - 565 (19)
     - 605 (21)
     - the same layout
     - the same layout
   * - SLVT share (own check)
     - 2.43% (1,542)
     - 3.81% (2,496)
     - the same layout
     - the same layout
   * - Workload power at TT (sign-off, estimate)
     - 105.3 mW
     - 102.8 mW
     - 108.1 mW
     - 105.5 mW
   * - Static IR drop, VDD / VSS (sign-off, estimate)
     - 2.47% / 2.36%
     - 2.44% / 2.31%
     - 2.52% / 2.42%
     - 2.50% / 2.37%
   * - Die area, height over width
     - 34,873 um2, 0.40
     - 34,898.7 um2, 2.47
     - the same layout
     - the same layout
   * - Throughput (sign-off bench run, RTL)
     - 67.84 GB/s
     - 67.84 GB/s
     - 67.84 GB/s
     - 67.84 GB/s

The derivative's wires are 11% shorter, since each 512-bit flow crosses the block's width of
117 um rather than half its length, and its RAM buses no longer cross a RAM. It places 1,965 more
cells: 950 hold buffers (440 of them on macro inputs, against 242), 469 repair buffers, 46 clock
tree cells and 40 spares more. The IR drop's worst point is the request store's register files at
the north edge, 17.5 mV at 943 ps.

Design review TD1 to TD8
------------------------

* TD1 (write-data macros wider than the core): two pairs; the floorplan check places each macro
  and fails a mirrored, moved and overlapping one (above).
* TD2 (row pairs): core 116.640 x 291.600 um, die 34,898.7 um2 and 2.47; the outline check and the
  sign-off goals ``die_area_um2`` and ``die_height_to_width`` passed (below).
* TD3 (each flow's half): wire length above, 613,226 um against 692,620 um.
* TD4 (a separate build, the base by hash): the hashes above.
* TD5 (M6 over stacked macros): the count before placement and the overflow above.
* TD6 (IR sources per outline): ``signoff/maltese_c2c_tall.power.toml``, 3 by 7 sites; IR 2.44%
  and 2.50% on VDD, at most 3% (below).
* TD7 (spare grid turned): 2 by 8 tiles, 21 clusters; ``scripts/spare_reach.py``: farthest cell
  65.9 um from a cluster against 92.8 um in the base, mean 20.0 um against 19.7 um.
* TD8 (edge pin counts): the floorplan check counts 948 west, 1,028 east and 131 north pins from
  the port list.

ECO caps and pin swaps
----------------------

``make eco-check-caps`` now counts an instance whose pins join the same nets as in the base in
another order as changed, once. On release 3.0's speed grade: 130 resized or Vt-swapped, 4 moved,
pins swapped on 41 instances (1 of them also resized or moved), so 174 of 63,500 instances
(0.27%) against 134 (0.21%) before; the cap is 5%. Release 3.0's record gave "130 resized and 8
moved (0.22%)" from the sign-off ``frozen`` check's counts; the caps script itself counted 4
moved. ``make eco-check-caps-fails`` shows the check failing on a layout whose only change is one
swap and counting a cell both resized and swapped once.

Sign-off runs
-------------

**Record runs.** In a clean checkout of 7fae646 beside the locked folder, ``make FLOORPLAN=tall
floorplan-build`` (DEF 1f35368c..., GDS 047ae682..., equal to the working build's) and then
``signoff run signoff/maltese_c2c_tall.toml -j 7 --record`` and the same for
``maltese_c2c_tall_1g06``, side by side. Each wrote its 16 figures into ``runs/signoff.csv`` and
passed every check but ``rtl``:

.. code-block:: text

   maltese_c2c_tall       setup +85.1 ps, hold +5.2 ps, 102.8 mW, IR 2.44% VDD / 2.31% VSS, goals 10 of 10
   maltese_c2c_tall_1g06  setup +48.1 ps, hold +5.2 ps, 105.5 mW, IR 2.50% VDD / 2.37% VSS, goals 10 of 10
   both   FAIL  rtl  3 of 6 items passed
          fail outputs: 2 of 994 outputs differ from the RTL: mesh_txrsp_flitv, mesh_txrsp_flit[41]
          fail registers: 7517 of 8858 registers' next states differ from the RTL:
            u_tracker.u_grant_pick.bank_nonzero, ...

The derivative's netlist is the base's synthesized netlist (the same SHA-256), which ``equiv``
proved register by register in both runs, and the base's own ``rtl`` passed on it. The check's
list of unproved points differed from the base's in one FIFO: it paired the mesh egress response
queue's read pointer, while that queue's count and write pointer stay listed as retimed (since
release 3.0, for unreachable top values), and its random runs then saw the queue's outputs differ
from the RTL; the base's run paired none of the three. A second ``--only rtl`` run on the same
layout failed the same way. Two trials with one register group added to ``[[retimed]]`` each
passed ``rtl``: the response queue's read pointer (9,204 of 29,467 points on random cycles) and the
grant pick's ``bank_nonzero`` (9,063 of 29,704). The read pointer belongs with its FIFO's count
and write pointer under the existing reason, so it joined that entry in
``signoff/maltese_c2c.common.toml`` (commit 4e2bf89); ``bank_nonzero`` was not listed. The
project's equivalence check proves the derivative's routed netlist equal to the RTL
(``make FLOORPLAN=tall equivalence-final``: EQUIVALENT).

**Release run.** In a fresh clean checkout of 4e2bf89 beside the locked folder (build under
``build/``), ``make signoff SIGNOFF_ARGS=--release`` took 111 minutes (6,688 s). It built the base,
the speed grade and the derivative from the RTL to GDS and views, whose DEF and GDS files equal
those above by SHA-256 (the base's and the speed grade's release 3.0's, the derivative's
1f35368c... and 047ae682...), passed the own checks of all three (the derivative's with its
floorplan check, its failure case and the equivalence proof: EQUIVALENT), and ended SIGNOFF PASS on all five configurations.

.. code-block:: text

   maltese_c2c            SIGNOFF PASS  29 checks, record 17 of 17; setup +75.4 ps, hold +4.1 ps
   maltese_c2c_1g06       SIGNOFF PASS  29 checks, record 17 of 17; setup +38.4 ps, hold +4.1 ps
   maltese_c2c_tall       SIGNOFF PASS  29 checks, record 18 of 18; setup +85.1 ps, hold +5.2 ps
   maltese_c2c_tall_1g06  SIGNOFF PASS  29 checks, record 18 of 18; setup +48.1 ps, hold +5.2 ps
   maltese_c2c_1g10       SIGNOFF PASS  30 checks (frozen 6 of 6), record 17 of 17; setup +33.7 ps, hold +4.1 ps
   not applicable in all five: rebuilt, antenna (the kit has no rules), levels, faults; frozen in the
   four that freeze nothing

The ``rtl`` check passed on all five, the derivative's with 9,204 of 29,467 compare points and the
base's with 9,212 of 29,455 on random cycles.

CI (``.ci/run``) in a clean clone of e869453 with an empty HOME: 6 passed, 0 failed, 591 s. Its
first run, on e39953b, failed the own checks' failure cases: in a clean checkout
``make check-outline-fails`` ran before the register file's abstract existed, since the rule named
the abstract through a variable set after the included rules; e869453 sets it first.
