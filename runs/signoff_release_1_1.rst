Release 1.1 runs
================

Release 1.1 adds revision 1.1 (run record Revision 1.1 rounds) to the two databases of release
1.0. All three were rebuilt and signed off from a clean checkout. Commit 984e20f was cloned into a
new folder, ``build`` was linked to an empty folder under ``/var/cache``, and
``make signoff SIGNOFF_ARGS=--record`` ran with the thread counts that the make files pin (place
and route 8, simulation 4, the sign-off command 4 for each configuration, at most two side by
side). Revision 1.1 there has its three rounds: the late RetryAck check, the setup repair, and the
removal of the two pieces of logic without function.

An earlier build of release 1.1, at commit f22bbd4, had rounds 1 and 2 only; it is summarized at
the end of this record.

Build and own checks
--------------------

make built the base, the 1.06 GHz revision and revision 1.1 to GDS and views from the RTL, and
ran the own checks of each, in about 10 minutes. Each own check that has a bad input also failed
on it, as it should. Excerpt of the log, revision 1.1's part:

.. code-block:: text

   Round 1: 1884 cells added, 2207 nets changed
   ECO route: overflow 2.0 edges 2 violations 0 setup -10.77850341796875 hold 8.862239837646484 tns -28.672821044921875, 0 markers after finish_route
   ECO repair: 0 markers after finish_route
   Round 3: _068970_/A moved from _015052_ to _026266_
   Round 3: _078514_/B moved from _015052_ to _026266_
   Round 3: _068966_/B moved from _026267_ to _026266_
   Round 3: 47 cells added, 50 removed, 3 pins moved
   ECO route: overflow 0.0 edges 0 violations 0 setup 10.80078125 hold 8.862228393554688 tns 0.0, 0 markers after finish_route
   ECO caps: added 1931, resized or swapped 24, moved 0, removed 50
   ECO caps: changed instances: PASS (2005 of 65908 = 3.04% of the base, at most 5.0%)
   ECO caps: removed instances: counted in the changed share (50)
   ECO caps: SLVT share: PASS (1537 of 67779 cells = 2.27%, at most 28.0%)
   ECO caps: macro placement: PASS (0 macros moved)
   ECO caps: power grid: PASS (special nets identical)
   cone patch: 6 registers, 47 cells copied, written to build/r11/round_3_cone.tcl
   compare: 15934 points in both, 0 in one only, 0 differ
   (the equivalence checker's verdict line: EQUIVALENT, with scan_en held at 0)
   Bench: PASS
   Bench: FAIL: errors races
   The revision's bench failed on the release 1.0 RTL, as it should
   Revision 1.1 own checks: PASS

The cone line is round 3's cones written again from round 2's netlist and the reference, equal
to the committed ``eco/r11/round_3_cone.tcl``; the compare line is the random-pattern screen of
round 3's netlist against the reference. The equivalence line is the proof of revision 1.1's final
netlist against the patched RTL. ``Bench: PASS`` is the revision's bench, all 12 runs, on the
patched RTL; the next two lines are the same bench's runs ``errors`` and ``races`` on the release
1.0 RTL, where the revision's cases must fail and did.

Sign-off
--------

The base started first, revision 1.1 ten minutes later, and the 1.06 GHz revision when the base
had ended. Each ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS maltese_c2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's run took 61 minutes, revision 1.1's 61 and the 1.06 GHz revision's 56; make
then ended with exit status 0. The figures they recorded were copied into ``runs/signoff.csv``.
The base's figures, and the 1.06 GHz revision's, equal those of release 1.0 in every recorded
figure.

Revision 1.1's own lines of the record run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  slack        45 of 45 items passed, 1434 s
   PASS  mutants      2 of 2 items passed, 3593 s
           note: survivor 22 (all): .../r11/source/rtl/c2c_response_table.v:41: u_response_table.write_enable stuck at 1 in 'write_enable && (write_line == index)', ...
   PASS  goals        8 of 8 items passed, 0 s
   setup/func/SS 0.01712 ns (at least 0), u_tracker.u_tags_in_use.group_count[6]$_DFF_P_/QN to u_tracker.u_tags_in_use.count[7]$_DFF_P_/D
   hold/func/FF 0.005447 ns (at least 0), u_write_data_store.write_data[244]$_DFF_P_/QN to u_write_data_store.g_macro[3].u_ram.u_macro/wd_in[244]
   figures: bench_link_gbps=67.84 bench_cycles=3294 synth_cells=51053 die_area_um2=34873 core_area_um2=33987 cell_area_um2=10745 wire_length_um=7.2955e+05 power_mw=109.5 period_ns=0.943 setup_slack_ns=0.01712 hold_slack_ns=0.005447 timed_endpoints=68301 exceptions=15 excepted_endpoints=852 max_delays_ns=10.943

The frozen check found 0 changes to ports, pins, pin order, outline and clock tree, and counted
1,931 cells added, 50 removed, 24 resized, none moved, and 4,559 nets routed again. The mutant
check caught 29 of 30 mutants and 20 of 20 control mutants (2 more control mutants proved
equivalent); its one survivor is the response table's ``write_enable`` term, the third item of
the specification's Mutants without an effect at the ports, which needs no change. The packer's
and the REQ ingress's survivors of every earlier run are gone with the logic they changed.

.. list-table:: The three databases, clean-checkout run of 984e20f (ps, mW, %)
   :header-rows: 1

   * - Figure
     - Base, 980 ps
     - 1.06 GHz revision, 943 ps
     - Revision 1.1, 943 ps
   * - setup slack, func SS
     - +56.3
     - +19.3
     - +17.1
   * - setup slack, func FF and shift SS
     - +290.3, +7,121.4
     - +253.3, +7,121.4
     - +254.3, +7,092.1
   * - hold slack, SS and FF (both modes alike)
     - +22.6, +5.8
     - +22.6, +5.8
     - +22.6, +5.4
   * - IR drop, VDD and VSS (estimate)
     - 2.48, 2.38
     - 2.53, 2.44
     - 2.53, 2.44
   * - power on the workload (estimate)
     - 106.5
     - 109.3
     - 109.5
   * - cell area (um2), synthesized cells
     - 10,541, 50,439
     - 10,541, 50,439
     - 10,745, 51,053
   * - bench cycles of the workload, link rate
     - 3,288, 67.84 GB/s
     - 3,294, 67.84 GB/s
     - 3,294, 67.84 GB/s
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - frozen: ports, pins, pin order, outline, clock tree
     - not applicable
     - 0 changes each
     - 0 changes each

TNS is 0 in every scene, since no slack is negative. Against the build of f22bbd4, revision 1.1's
worst setup path is the same, 0.03 ps slower, and its worst hold path the same, 0.002 ps better;
its shift-mode setup at SS is 29.9 ps lower (a path from ``rst_core_n``, with 7 ns to spare). Both
revisions run the workload in a few more cycles than the base (3,294 against 3,288), since the
bench runs their clock at 944 ps.

Release 1.0 unchanged
---------------------

The base's and the 1.06 GHz revision's files of this build equal those of the build of f22bbd4,
and so those of release 1.0's own commit 2c58a54, byte for byte (first 16 hex digits of SHA-256:
both GDS a23168f861c0acc9, the revision's database being the base's). Release 1.0 therefore
rebuilds unchanged from 984e20f, and its two configurations pass again above. Revision 1.1's files
of this build: GDS ce1775cd97e61221, DEF 0c2e79fb6f445e7e, netlist 0828272f6b3baa52; the same
GDS came from the working tree's build of 124ab79.

Release bars
------------

``signoff run signoff/maltese_c2c_r11.toml --release -j 4`` then ran in the same folder, with the
figures of the record run in place (the checkout's ``runs/signoff.csv`` equal to the one committed
with this record) and the 1.06 GHz revision's record run beside it until that ended. It took
57 minutes and ended SIGNOFF PASS with the release bars, the record check comparing every figure
with the record:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 275 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_link_gbps=67.84 bench_cycles=3294 synth_cells=51053 die_area_um2=34873 core_area_um2=33987 cell_area_um2=10745 wire_length_um=7.2955e+05 power_mw=109.5 period_ns=0.943 setup_slack_ns=0.01712 hold_slack_ns=0.005447 timed_endpoints=68301 exceptions=15 excepted_endpoints=852 max_delays_ns=10.943
   SIGNOFF PASS maltese_c2c_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

Only the record check differs from the record run: it passes here, where a recording run writes
the figures and marks the check not applicable.

CI
--

``.ci/run`` ran in a clean clone of commit 99a8c6a (the last commit before this record, with the
same make files, scripts and patches as 984e20f), with an empty ``HOME`` and ``build`` linked to an
empty folder, while the release-bar run above went on. It ended ``6 passed, 0 failed`` in 11
minutes 24 seconds; revision 1.1's step (lock, design and bench on the patched RTL) took about two
minutes of it (its bench check 114 s).

Earlier build at f22bbd4
------------------------

Commit f22bbd4 was built and signed off the same way before round 3 existed. Its revision 1.1 had
1,884 cells added and 24 resized (2.89%), and ended SIGNOFF PASS at 943 ps with setup +17.1 ps
(0.017147 ns), hold +5.4 ps (0.005445 ns), IR drop 2.53% and 2.44%, 109.49 mW, 51,040
synthesized cells, and 28 of 30 and 19 of 20 mutants caught, the packer's, the REQ ingress's and
the response table's survivors among the misses. ``signoff run --release`` on it ended SIGNOFF
PASS with the record check 17 of 17. Its base and 1.06 GHz revision were the same files as in
this build. Its CI run, in a clean clone of 6b50d99, ended ``6 passed, 0 failed`` in 11 minutes
15 seconds.

Not checked
-----------

- The DRC deck ran on 72 of the die's 360 windows, as the command samples them, and the markers in
  the 16 rules that stock blocks also break were not judged (68,203 on the base, 69,781 on
  revision 1.1).
- Figures through the SRAM macros rest on their typical-only Liberty and are estimates.
- The sign-off rtl check rests 24 of its 50,216 compare points on 20,000 random cycles on the base,
  and 25 on revision 1.1 (``u_tracker.u_tags_in_use.count`` and others), as its note says; the
  equiv check proved every point against the reference netlist.
- ``signoff run --release`` ran on revision 1.1's configuration only. Release 1.0's two
  configurations passed the release bars at 2c58a54 (run record Release runs) and were not run
  with them again, since their databases are byte for byte the same.
