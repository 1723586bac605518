Release 3.0
===========

Release 3.0 is the next base tape-out. Its RTL holds revision 2.1's fix (Design review FR1 and
FR2), its flow targets the 1.06 GHz bin, and the 1.10 GHz speed grade is made from its routed base
by timing ECO. This record gives the RTL and its function run, the synthesis settings and why,
the speed grade assessment before the freeze, the base against release 2.0, the speed grade's
rounds, and the sign-off runs. Each section names the run that made its figures.

RTL and function
----------------

Commit 231fab7 applies revision 2.1's RTL patch to ``rtl/c2c_mesh_ingress.v`` and takes the locked
bench of revision 2.1 into ``tb/``, so the two cases ``enable_stall`` and ``deactivate_race`` run
as second tests of ``registers`` and ``races`` (design description, ``+also``). No other RTL change
was made, and none for speed (see the assessment below). The RTL is frozen at 231fab7
(Specification, RTL freeze).

On that commit, ``signoff run signoff/maltese_c2c.toml --only lock,design,bench`` passed lock,
design and the bench (16 of 16 items, 67.84 GB/s at 1.06 GHz, 3,288 cycles), and ``--only
coverage,mutants`` gave the figures of release 2.0:

.. list-table:: Coverage and mutants, ``--only`` runs on commit 231fab7
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Lines
     - 100%
     - 100% (675 of 675)
   * - Branches
     - 98.6%
     - 98.6% (285 of 289)
   * - Mutants, all
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 20 of 20
     - 20 of 20

The four branches left are the same four of ``c2c_register_block`` as in release 2.0, and the
survivor is again the response table's ``write_enable`` term (Specification, Mutants without an
effect at the ports). The command samples 30 mutants, and none of them falls on the FR2 terms of
``credits_home``; their mutant still survives by reasoning, since no compliant mesh tells them
apart (Design review R10), and it stays listed.

Synthesis and repair settings
-----------------------------

Release 2.0 placed 62,166 cells without the spares against about 56,000 expected, from more,
smaller logic gates and more repair buffers (run record Recovery for release 2.0). The smaller
gates come from the inverting gates of fractional drive (xp5 to xp75) that synthesis alone may
use, so that logic reads a flop's QN without an inverter. One trial placed and routed the same
RTL at 943 ps with the xp5 drives taken out of that list, keeping xp67 and xp75 (a copy of the
working tree that became commit c7a2527, before its hold margin rose, with that one change). The
trial and the first base both had a hold margin of 1 ps after routing; their counts by class come from the routed DEF files by instance name and
master, a scratch count that follows the rules of ``scripts/size_by_class.tcl`` but is not that
script, and the first base's classes were counted after the hold margin rose to 4 ps (below), as
its DEF at 1 ps was not kept.

.. list-table:: Synthesis trial at 943 ps, flow figures on extracted parasitics
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 base (980 ps)
     - First base, release 2.0's settings
     - Trial without xp5
   * - Cells after synthesis
     - 51,151
     - 52,010
     - 49,580
   * - Synthesis area (um2)
     - not recorded here
     - 15,242.8
     - 15,643.2
   * - Placed cells, spares included
     - 62,731
     - 63,095
     - 60,292
   * - Design area, macros included (um2)
     - 17,721 (flow)
     - 17,860
     - 18,179
   * - Setup at 943 ps, flow
     - not run
     - +40.0 ps
     - +29.8 ps
   * - SLVT share
     - 2.21%
     - 3.6%
     - 3.0%
   * - Logic cells, not inverters (scratch count)
     - 27,038
     - 27,123 (hold margin 4 ps)
     - 24,999
   * - Repair buffers (scratch count)
     - 7,508
     - 7,262 (hold margin 4 ps)
     - 6,318

The trial saves 2,803 placed cells, but its gates are larger: it needs 319 um2 more area and loses
10.2 ps of setup at 943 ps. Setup at 943 ps and at 909 ps is what this release is for, and area
drives leakage and wire load, so the base keeps release 2.0's synthesis settings, and repair keeps
release 2.0's settings too; the repair buffers fell from 7,508 to 7,262 with the new netlist. The
trial's power was not measured.

Two flow changes came from sign-off runs of the first base:

* Hold margin. With 1 ps, the first base read +1.5 ps of hold in the flow and +0.5 ps in
  sign-off (``--only slack`` of the 1.06 GHz configuration), at the fast corner between two
  registers of the unpacker. The margin of the repair after routing is now 4 ps
  (``flow/settings/route.tcl``). The placed cells rose from 63,095 to 63,541, and setup stayed at
  +40.0 ps in the flow.
* Port buffers. Full sign-off runs of that base at 980 ps and 943 ps failed ``electrical``: the
  clock tree's setup repair had taken out the buffers of ``mesh_rxreq_flit[70]`` and ``[86]``,
  leaving two SDFHx4 flops on the ports. Placement now marks the nets between the data ports and
  their buffers dont_touch, so the buffers stay and may still be resized. The final base places
  63,490 cells and reads +27.3 ps of setup at 943 ps and +5.2 ps of hold in the flow. The 12.7 ps
  lost come from a different clock tree and repair after the change, not from the kept buffers:
  the worst path now runs from a tracker entry into the write data store with its launch clock
  47 ps later than its capture clock.

The same runs failed ``rtl``, on points that no register of ``[[retimed]]`` reached; see Sign-off
runs below.

Speed grade assessment before the freeze
----------------------------------------

``scripts/period_classes.tcl`` times a database with another bin's constraints and lists the
endpoints below a slack limit by class of path (the units of start and end, with bit indices
folded), with the worst path of each class, its stages, its cells and its clock arrivals. It ran
on the routed first base of the freeze RTL (``build/flow/results/6_final.odb``, the flow's
extracted parasitics, hold margin 4 ps) with the 909 ps constraints, once with a limit of 0 and
once with 30 ps, the setup uncertainty.

No endpoint of the first base fails at 909 ps: the worst slack is +6.0 ps on the flow's
extraction, and 102 endpoints lie below +30 ps, in 12 classes. No class needs a change to the RTL,
the floorplan or the clock structure, and the rules of a timing ECO (5% of instances, SLVT within
28%, no logic change) cover all of them, so the RTL was frozen without a change for speed.

.. code-block:: text

   Setup endpoints below 30.0 ps of slack at 909 ps, slow corner, extracted parasitics, 6_final.odb
   Worst slack 6.0 ps, total negative slack 0.0 ps, 102 endpoints, 12 classes

   Class: register u_tracker.entry[*] -> register u_byte_enable_store.u_store
     endpoints 5, failing 0  worst slack 6.0 ps  TNS 0.0 ps
     worst: u_tracker.entry[42].expect_r[0]$_DFFE_PP_/QN -> u_byte_enable_store.u_store.u_macro/raddr_in[4]
   Class: register u_tracker.u_grant_pick -> register u_tracker.u_reissue_queue.entry[*]
     endpoints 5, failing 0  worst slack 7.0 ps  TNS 0.0 ps
   Class: register u_tracker.entry[*] -> register u_write_data_store
     endpoints 8, failing 0  worst slack 8.6 ps  TNS 0.0 ps
   Class: register u_tracker.entry[*] -> register u_tracker.entry[*]
     endpoints 17, failing 0  worst slack 8.7 ps  TNS 0.0 ps
   Class: register u_tracker.u_grant_pick -> register u_tracker.u_grant_pick.entry[*]
     endpoints 1, failing 0  worst slack 12.7 ps  TNS 0.0 ps
   Class: register u_tracker.u_grant_pick -> register u_tracker.u_grant_pick
     endpoints 47, failing 0  worst slack 13.9 ps  TNS 0.0 ps

The final base, with the port buffers kept, was timed the same way from the clean-checkout build
of commit 70bf5d7. One endpoint fails at 909 ps on the flow's extraction, by 6.7 ps, and 73
endpoints lie below +30 ps in 19 classes:

.. code-block:: text

   Setup endpoints below 30.0 ps of slack at 909 ps, slow corner, extracted parasitics, 6_final.odb
   Worst slack -6.7 ps, total negative slack -6.7 ps, 73 endpoints, 19 classes

   Class: register u_tracker.entry[*] -> register u_write_data_store
     endpoints 4, failing 1  worst slack -6.7 ps  TNS -6.7 ps
     worst: u_tracker.entry[100].arrived_r[1]$_DFFE_PP_/QN -> u_write_data_store.read_tag[1]$_DFFE_PP_/D
     24 stages, first arrival 456.7 ps (launch clock and its register), capture clock 293.5 ps
   Class: register u_tracker.entry[*] -> register u_write_data_store.g_macro[*].u_ram
     endpoints 11, failing 0  worst slack 1.3 ps  TNS 0.0 ps
   Class: register u_tracker.entry[*] -> register u_tracker.u_tags_in_use
     endpoints 3, failing 0  worst slack 1.5 ps  TNS 0.0 ps
   Class: register u_tracker.u_reissue_queue.entry[*] -> register u_tracker.u_reissue_queue
     endpoints 4, failing 0  worst slack 5.3 ps  TNS 0.0 ps

The worst classes start at the tracker entries and the grant pick's stage registers, paths of 12
to 24 stages that end at the write data store, its SRAMs' address, the tags-in-use count and the
reissue queue. Their cells are mostly LVT with some SLVT, which leaves the ECO room to swap Vt, and
the failing class misses by under 1% of the period. The first arrival of each worst path holds the
launch clock and the register's clock-to-output. On the failing path the launch clock reaches
its register at 341.1 ps and the capture clock at 293.5 ps (the flow's final report), so the
tree costs that path 47.6 ps.

The assessment of the first base ran before the freeze was declared in the specification, on the
RTL that was then frozen (231fab7). The final base and every sign-off run below came after the
declaration.

Boundary against release 2.0
----------------------------

The outline, pins, pin order, macro placement and power grid must equal release 2.0's. The routed
DEF of release 3.0's base was compared with release 2.0's (the clean-checkout build of 99dd35e, whose
DEF equals 5194c8a's): the DIEAREA line, the 1,402 ROW lines and the whole PINS section (2,109
pins with their layers, shapes and order) are byte-identical (a scratch comparison in Python), and
``scripts/check_eco_caps.py`` on the two DEF files reports ``macro placement: PASS (0 macros
moved)`` and ``power grid: PASS (special nets identical)``. Its other lines fail there, as they
must for a new placement. The 565 spare cells are placed again by the same rules around the new
placement, in 19 clusters (Integration notes, Spare cells).

The base against release 2.0
----------------------------

Release 3.0's figures come from the clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of commit
70bf5d7 (build under ``build/``): the base's sign-off at 980 ps, and ``make size-classes`` on its
parasitics and workload activity, run in the same build before the release-bar runs emptied the
sign-off folders. Release 2.0's come from its record (run record Placed cells by class, section
Release 2.0; sign-off of 5194c8a, equal to that of 99dd35e).

.. list-table:: Placed cells by class, cell area and power at TT on the workload (estimates through the SRAMs)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Cells, 2.0
     - Cells, 3.0
     - Area 2.0 (um2)
     - Area 3.0 (um2)
     - Power 2.0 (mW)
     - Power 3.0 (mW)
   * - spare cells
     - 565
     - 565
     - 62.2
     - 62.2
     - 0.030
     - 0.030
   * - registers
     - 15,689
     - 15,689
     - 5,726.3
     - 5,725.4
     - 13.355
     - 13.471
   * - inverters beside registers
     - 3,035
     - 3,345
     - 141.7
     - 154.2
     - 0.648
     - 0.468
   * - hold buffers
     - 2,604
     - 2,684
     - 168.7
     - 171.9
     - 0.632
     - 0.626
   * - repair buffers
     - 7,508
     - 7,258
     - 539.0
     - 529.7
     - 6.342
     - 6.403
   * - clock tree
     - 1,345
     - 1,370
     - 313.8
     - 319.6
     - 6.682
     - 6.927
   * - clock gates
     - 172
     - 172
     - 111.9
     - 113.0
     - 0.354
     - 0.377
   * - tie cells
     - 334
     - 333
     - 14.6
     - 14.6
     - 0.000
     - 0.000
   * - logic
     - 31,479
     - 32,074
     - 2,733.5
     - 2,763.8
     - 1.189
     - 1.203
   * - placed cells
     - 62,731
     - 63,490
     - 9,811.6
     - 9,854.3
     - 74.528 with the macros' 45.296
     - 74.801 with the macros' 45.296
   * - sign-off power, workload at 980 ps
     -
     -
     -
     -
     - 105.0
     - 105.3
   * - SLVT share
     - 2.21%
     - 2.43% (1,542 cells)
     -
     -
     -
     -

The base places 759 cells more than release 2.0's (63,490 against 62,731, 62,925 without the
spares) for 0.4% more cell area and 0.3 mW more power at 980 ps. It is implemented for 943 ps,
35 ps tighter than release 2.0's base, and the extra cells are logic and inverters from the new
netlist (synthesis now times 943 ps) and clock buffers, while repair buffers fell by 250. Setup at
943 ps is +38.4 ps at sign-off, against +7.9 ps for release 2.0 and revision 2.1 at that period.

.. list-table:: Sign-off of the base, release 3.0 against release 2.0 and revision 2.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 and revision 2.1
     - Release 3.0, 980 ps
     - Release 3.0, 943 ps
   * - Setup slack, func SS
     - +44.9 ps at 980, +7.9 ps at 943
     - +75.4 ps
     - +38.4 ps
   * - Hold slack, func FF
     - +4.6 ps
     - +4.1 ps
     - +4.1 ps
   * - Power on the workload, TT
     - 105.0 mW at 980, 107.8 mW at 943
     - 105.3 mW
     - 108.1 mW
   * - Static IR drop, VDD and VSS
     - 2.46% and 2.36% at 980
     - 2.47% and 2.36%
     - 2.52% and 2.42%
   * - Mean clk_core arrival at the registers, SS
     - 347.6 ps
     - 316.7 ps
     - 316.7 ps
   * - Wire length
     - 692,386 um
     - 692,620 um
     - 692,620 um
   * - DRC markers in the stock rules, sampled windows
     - 68,925 in 18 rules
     - 70,857 in 16 rules
     - the same layout

The 1.10 GHz speed grade
------------------------

The speed grade is made by timing ECO rounds on the routed base database (``eco/round_N.tcl``,
``make eco-final``), under the rules of the specification's late change: resizing, Vt swaps,
added buffers and moves; logic, macros, pins, power grid and clock tree frozen; at most 5% of the
instances changed across all rounds. Round 0 is the unchanged base, timed at 909 ps by the
sign-off timing group (``make eco-round0``). Round 1 repairs setup on extracted parasitics with a
margin of 20 ps (``repair_routed_timing -skip_hold``), routes the repaired nets again and mends the
router's markers; fill and the final checks follow (``eco/finish.tcl``). Each round's database is
proved equivalent to the RTL (``make eco-equivalence``) and signed off with the speed grade's
configuration, whose ``frozen`` check compares it with the base's routed DEF.

.. list-table:: Rounds of the speed grade at 909 ps, clean-checkout build of 70bf5d7
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Round 0, flow
     - Round 0, sign-off
     - Round 1, flow
     - Round 1, sign-off
   * - Setup WNS, func SS
     - -6.7 ps
     - +4.4 ps
     - +21.9 ps
     - +33.7 ps
   * - Setup TNS, func SS
     - -6.7 ps
     - 0
     - 0
     - 0
   * - Setup WNS, func FF
     - +223.5 ps
     - +224.0 ps
     - +223.4 ps
     - +222.8 ps
   * - Hold WNS, func SS
     - +21.8 ps
     - +21.5 ps
     - +21.8 ps
     - +21.5 ps
   * - Hold WNS, func FF
     - +5.2 ps
     - +4.1 ps
     - +5.2 ps
     - +4.1 ps
   * - Changed instances
     - 0
     - 0
     - 130 resized, 41 with pins swapped
     - 130 resized, 8 moved (``frozen``)
   * - SLVT share
     - 2.43%
     - 2.43%
     - 2.51%
     - 2.51% (1,594 of 63,490)

Round 0's flow figures come from the assessment above (SS setup) and the base's final report (the
rest, at 943 ps for FF setup less 34 ps); the sign-off figures from ``make eco-round0`` in that
build (``--only slack``, SIGNOFF PARTIAL as it must be). Round 1's flow figures come from
``build/eco/reports/round_1_summary.txt`` and its log: the repair resized 130 cells (117 Vt swaps,
9 up, 4 down) and swapped pins on 41, and the router left no marker. ``make eco-check-caps`` counts
134 of 63,500 instances changed (0.21%, at most 5%), resizes and 4 moves, and the sign-off
``frozen`` check counts 130 resized and 8 moved, 1,011 nets rerouted, and 0 changes to logic,
ports, pins, pin order, outline and clock tree. The pin swaps exchange like pins of one cell, which
``frozen`` accepts as no change of logic, and the caps script does not count; even added to the
resizes they leave the share under 0.3%.

One round was enough: the base met 909 ps at sign-off before any round, by 4.4 ps, and round 1
widened that to 33.7 ps with 0.22% of the instances. No second strategy was needed. A trial of
the same round on the first base (before the port buffers were kept) resized 43 cells and moved
one, and its ``--only frozen`` run passed all six items.

The speed grade's power on the workload is 110.9 mW at 909 ps and its static IR drop 2.57% on VDD
and 2.48% on VSS (at most 3%), both estimates through the SRAMs. The locked bench computes its
throughput at 1.06 GHz: 67.84 GB/s, which is 64.0 bytes per cycle. At 1.10 GHz the same bytes per
cycle give 70.40 GB/s; this is the bench figure of the speed grade's sign-off run scaled by
1.10/1.06, not a run at 909 ps.

Sign-off runs
-------------

Three sign-off runs came before the release runs, on the first base:

* ``--only slack`` of the 1.06 GHz configuration: setup +52.4 ps at 943 ps, hold +0.5 ps, which
  raised the hold margin.
* Full runs of the base at 943 ps and 980 ps (``--record``, figures not kept). At 943 ps, 26
  checks passed, and ``electrical`` (two ports without a buffer) and ``rtl`` failed. The run at
  980 ps failed ``electrical`` the same way and was stopped before its end. ``rtl`` named the reissue
  queue's write pointer as reached by no retimed register. An ``--only rtl`` run with the second
  ``[[retimed]]`` entry then passed (7 of 7 items) on that base.
* ``--only frozen`` of the speed grade: 6 of 6 items.

In a clean clone of commit 70bf5d7 (build under ``build/``), ``make signoff SIGNOFF_ARGS=--record``
took 103 minutes. It rebuilt the base and the speed grade from the RTL to GDS and views, passed the
own checks of both (scan shift through all 16 chains, four-state reset, SLVT share, outline, the
retimed list, the speed grade's caps and its equivalence with the RTL), and ended SIGNOFF PASS on
all three configurations:

.. code-block:: text

   maltese_c2c       SIGNOFF PASS  28 checks passed; N/A: rebuilt, frozen, antenna, levels, faults, record
     slack        setup +75.4 ps (SS), hold +4.1 ps (FF) at 980 ps
     rtl          992 of 994 outputs proved, 0 differences in 64 random runs of 20000 cycles;
                  9213 of 29470 compare points rest on the random cycles
     ir           VDD 2.4709 %, VSS 2.3631 % (at most 3)
     power        105.3 mW on the run test=workload, mode func, corner TT
     drc          deck ran 258 rules; 70857 markers in 16 rules that stock blocks break too
   maltese_c2c_1g06  SIGNOFF PASS  28 checks passed
     slack        setup +38.4 ps (SS), hold +4.1 ps (FF) at 943 ps
     ir           VDD 2.5184 %, VSS 2.4214 %; power 108.1 mW
   maltese_c2c_1g10  SIGNOFF PASS  29 checks passed (frozen among them)
     slack        setup +33.7 ps (SS), hold +4.1 ps (FF) at 909 ps
     frozen       logic, ports, pins, pin_order, outline, clock_tree: 0 changes;
                  cells added 0, removed 0, resized 130, moved 8; 1011 nets rerouted
     ir           VDD 2.567 %, VSS 2.4809 %; power 110.9 mW

``lock`` passed in all three, as the clone lay beside the locked folder. The commits after 70bf5d7
up to da0ed11 change no input of the build: tools notes, the floorplan check that CI runs (it now
follows clock inverters in the scan_en tree) and the recorded figures.

Release runs
------------

Commit da0ed11 adds the figures of that run to ``runs/signoff.csv``. In a fresh clean clone of
da0ed11 beside the locked folder (build under ``build/``), ``make signoff SIGNOFF_ARGS=--release``
took 104 minutes. It rebuilt both databases from the RTL, whose final DEF and GDS files and the
speed grade's DEF are byte-identical to those of the 70bf5d7 build, passed the own checks again,
and ended SIGNOFF PASS with the release bars on all three configurations:

.. code-block:: text

   maltese_c2c       SIGNOFF PASS  29 checks passed, record 17 of 17 items; setup +75.4 ps, hold +4.1 ps
   maltese_c2c_1g06  SIGNOFF PASS  29 checks passed, record 17 of 17 items; setup +38.4 ps, hold +4.1 ps
   maltese_c2c_1g10  SIGNOFF PASS  30 checks passed, record 17 of 17 items; setup +33.7 ps, hold +4.1 ps
   not applicable in all three: rebuilt, antenna (the kit has no rules), levels, faults; frozen in the
   base's two (the configuration freezes nothing)

CI (``.ci/run``) in a clean clone of da0ed11 with an empty HOME: 5 passed, 0 failed, 476 s. Its
first run, on 70bf5d7's tree, failed the floorplan check's scan_en count, which did not follow
clock inverters; commit 7aa4681 fixed the check.

What was not run or not judged: the DRC deck ran on 72 of the die's 360 windows, and its 70,857
markers in 16 rules that stock blocks also break are not judged; the speed grade was not simulated
at 909 ps (its throughput is scaled from the bench at 1.06 GHz); the trial without the xp5 drives
was not signed off and its power was not measured; figures through the SRAMs are estimates.
