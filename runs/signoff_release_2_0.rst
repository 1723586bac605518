Release 2.0 runs
================

Release 2.0 rebuilds both databases from the RTL frozen at c7ec15e, with the recovery of the run
record Recovery for release 2.0 and 565 spare cells. Commit 5194c8a was cloned into a new folder,
``build`` was linked to an empty folder under ``/var/cache``, and ``make signoff
SIGNOFF_ARGS=--record`` ran with the thread counts that the make files pin (place and route 8,
simulation 4, the sign-off command 4 for each configuration, two side by side).

Build and own checks
--------------------

make built the base and the 1.06 GHz revision to GDS and views from the RTL and ran the own
checks of each, in about 12 minutes. Each own check that has a bad input also failed on
it, as it should. Excerpt of the log:

.. code-block:: text

   Floorplan: core 291.384 x 116.640 um, die 293.544 x 118.800 um, utilization 48.6%
   Scan: 376 groups of 15617 core flops by clock gate and location
   Scan: 16 chains ordered by leaf clock net, 0 repeaters of old links removed
   Spares: 565 cells in 19 clusters, 1.00% over the 56240 placed cells of global placement
   Final, extracted parasitics
   func_slow   setup WNS     28.5 ps  TNS        0.0 ps  hold WNS     24.4 ps  TNS        0.0 ps
   func_fast   setup WNS    253.9 ps  TNS        0.0 ps  hold WNS      5.1 ps  TNS        0.0 ps
   Router markers: 0
   Cells: 62731, LVT 11.9%, RVT 85.9%, SLVT 2.2%
   Scan shift: PASS, 16 chains
   Scan shift: FAIL, 1 of 16 chains
   Reset X: PASS, 10 control outputs
   SLVT: share 2.2% of cells, cap 28%: PASS
   Outline: PASS
   Own checks: PASS
   ECO caps: changed instances: PASS (0 of 62741 = 0.00% of the base, at most 5.0%)
   ECO caps: SLVT share: PASS (1389 of 62731 cells = 2.21%, at most 28.0%)
   ECO own checks: PASS

The 1.06 GHz revision has no round: the unchanged base met 943 ps in the sign-off timing group
(round 0, ``make eco-round0`` on the same layout in the working tree: setup +7.9 ps, hold +4.6 ps),
so its database is the base's with the fill checked again. The flow's own timing of it at 943 ps
reads -8.5 ps of setup on its extracted parasitics, about 16 ps under sign-off's reading, as in
release 1.0 (run record 1.06 GHz ECO rounds).

Sign-off
--------

The base started first and the 1.06 GHz revision ten minutes later. Each ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS maltese_c2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's run took 63 minutes and the revision's 57. The figures they recorded were
copied into ``runs/signoff.csv``.

.. list-table:: The two databases, clean-checkout run of 5194c8a (ps, mW, %)
   :header-rows: 1

   * - Figure
     - Base, 980 ps
     - 1.06 GHz revision, 943 ps
   * - setup slack, func SS
     - +44.9
     - +7.9
   * - hold slack, FF and SS (both modes alike)
     - +4.6, +24.2
     - +4.6, +24.2
   * - IR drop, VDD and VSS (estimate)
     - 2.46, 2.36
     - 2.51, 2.42 (release-bar run)
   * - power on the workload (estimate)
     - 105.0
     - 107.8
   * - placed cells, cell area (um2), synthesized cells
     - 62,731, 9,811.6, 51,151
     - the base's
   * - bench cycles of the workload, link rate
     - 3,288, 67.84 GB/s
     - 3,294, 67.84 GB/s
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - frozen: ports, pins, pin order, outline, clock tree
     - not applicable
     - 0 changes each; 0 cells added, removed, resized or moved

The first scan shift line is the flush of all 16 chains, and the second the same check on a
netlist with one chain opened, which must fail and did.
The hand-off views of both databases were built by the same make run. The GDS of the base and of
the revision are the same file (first 16 hex digits of SHA-256 ae508c2b84400b7c), the revision's
database being the base's with its fill checked again; the base's DEF is 7e3a8ac94671859c and its
netlist aaf4f7a1d7a9ff96.

TNS is 0 in every scene. The worst setup path of the base at 980 ps runs from
``u_tracker.entry[73].expect_r[0]`` to ``u_tracker.entry[105].sent_r[0]``, through the issue
pick: 846 ps of data path in 22 stages, with launch and capture clocks that part below the
tree's first-level buffer (12.5 ps of reconvergence credit). Four of its stages are inverting
gates of drive xp5, which synthesis may now use (138 ps). Release 1.1's worst path, the tag
counter ``u_tags_in_use.group_count`` to ``count[7]``, had 56.3 ps, a capture flop of drive 3
(31.6 ps of setup time against 38.8 ps for drive 1), and clocks that shared the tree down to a
leaf-level branch (27.7 ps of credit). The 1.06 GHz revision's worst path at 943 ps is the same
as the base's. Both setup slacks are thus 11.4 ps below release 1.1's (56.3 and 19.3 ps). The
reports show two causes: the new worst path's clocks part high in the tree, which returns 15 ps
less credit than release 1.1's worst path had, and synthesis now builds it partly from the weaker
inverting gates. The same path in release 1.1's layout was not timed again.

Earlier builds
--------------

Two clean-checkout builds came before this one, both stopped.

The build of 2e165d1 was stopped during its own checks. The simulator warned that 43 names in the
netlist named both an instance and a net: the spare tie cells and the nets they drive. Yosys and
Verilator refuse such a netlist (seen on a two-cell case: "Cannot add cell ... because a signal
with the same name was already created", "Instance has the same name as variable"), so the
sign-off netlist checks could not have read it. Commit e0e2e51 names the tie nets apart.

The build of e0e2e51 ran its sign-off on the base to the end, and on the revision until the
base's result was known. The base ended SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 47 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": mesh_txrsp_flit[42]
   FAIL  electrical   11 of 13 items passed, 981 s
           fail slew/func/SS: 39 pins over; worst rebuffer10058/A 0.3841 ns (at most 0.32), rebuffer10313/A 0.3822 ns (at most 0.32)
           fail slew/shift/SS: 39 pins over; worst rebuffer10058/A 0.3841 ns (at most 0.32), rebuffer10313/A 0.3822 ns (at most 0.32)
   SIGNOFF FAIL maltese_c2c (not signed off): 26 passed; failed: structure, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The output is Opcode[4] of the response flit, which no opcode that the bridge sends on TXRSP sets.
Release 1.1's synthesis kept the constant register behind it, and release 2.0's removes it, so the
bit joins the allowed constant outputs with its reason. The 39 pins lie on the buffer trees of
``scan_en`` and ``test_mode``, whose inverters the repair after the tree had sized down: an INVx1
drove seven loads over 78 um. Under case analysis the flow's timer gave those nets no transition
(53 ps at the worst pin, 394 ps with the cases lifted), so no repair step saw them. The flow now
lifts the two cases for a slew repair after the tree and on global routes (commit 5194c8a); the
routed layout then showed no slew or load violation with the cases lifted, and the run above
passed electrical. The base's other checks, rtl, gatesim, drc, clocks and mutants among them,
passed in that run as in this one.

Release bars
------------

``signoff run signoff/maltese_c2c.toml --release -j 4`` and the same for the 1.06 GHz revision's
configuration then ran in the same folder, two minutes apart, with the figures of the record run
in place (the checkout's ``runs/signoff.csv`` equal to the one committed with this record). Each
took about 49 minutes and ended SIGNOFF PASS with the release bars, the record check comparing
every figure with the record:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maltese_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 290 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maltese_c2c_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Only the record check differs from the record runs. The release-bar runs emptied the record runs'
folders, so ``make hold-split`` and ``make size-classes`` read the base's folder before they
started; the revision's IR figures above come from its release-bar run.

Mutants and coverage
--------------------

The mutant check caught 29 of 30 mutants and 20 of 20 control mutants in both runs. Its one
survivor is the response table's ``write_enable`` term, which the specification's Mutants without
an effect at the ports argues has no effect at the ports. Coverage was 100% of lines and 98.6% of
branches, the four register-block counter saturations uncovered.

CI
--

``.ci/run`` ran in a clean clone of commit 5194c8a with an empty ``HOME``, while the sign-off
runs' flow was building. It ended ``5 passed, 0 failed`` in 8 minutes 29 seconds.

Not checked
-----------

- The DRC deck ran on 72 of the die's 360 windows, as the command samples them, and the markers in
  the 18 rules that stock blocks also break were not judged (68,925 on the base).
- Figures through the SRAM macros rest on their typical-only Liberty and are estimates.
- The sign-off rtl check rests 2,446 of its 7,060 compare points on 20,000 random cycles, not on a proof,
  since the units whose registers store their complement are listed as retimed. A few outputs
  behind them never changed in those cycles (``d2d_rx_ready`` and ``mesh_txrsp_flit[41]`` among
  them). The project's equivalence check proves the placed netlists equal to the RTL.
