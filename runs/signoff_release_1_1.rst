Release 1.1 runs
================

Release 1.1 adds revision 1.1 (run record Revision 1.1 rounds) to the two databases of release
1.0. All three were rebuilt and signed off from a clean checkout. Commit f22bbd4 was cloned into a
new folder beside the shared lock, ``build`` was linked to an empty folder under ``/var/cache``,
and ``make signoff SIGNOFF_ARGS=--record`` ran with the thread counts that the make files pin
(place and route 8, simulation 4, the sign-off command 4 for each configuration, at most two
side by side).

Build and own checks
--------------------

make built the base, the 1.06 GHz revision and revision 1.1 to GDS and views from the RTL, and
ran the own checks of each, in about 12 minutes. Each own check that has a bad input also failed
on it, as it should. Excerpt of the log, revision 1.1's part:

.. code-block:: text

   Round 1: 1884 cells added, 2207 nets changed
   ECO route: overflow 2.0 edges 2 violations 0 setup -10.77850341796875 hold 8.862239837646484 tns -28.672821044921875, 0 markers after finish_route
   ECO repair: 0 markers after finish_route
   ECO caps: added 1884, resized or swapped 24, moved 0, removed 0
   ECO caps: changed instances: PASS (1908 of 65908 = 2.89% of the base, at most 5.0%)
   ECO caps: SLVT share: PASS (1538 of 67782 cells = 2.27%, at most 28.0%)
   ECO caps: macro placement: PASS (0 macros moved)
   ECO caps: power grid: PASS (special nets identical)
   (the equivalence checker's verdict line: EQUIVALENT, with scan_en held at 0)
   Bench: PASS
   Bench: FAIL: errors races
   The revision's bench failed on the release 1.0 RTL, as it should
   Revision 1.1 own checks: PASS

The equivalence line is the proof of revision 1.1's final netlist against the patched RTL. The
bench line ``Bench: PASS`` is the revision's bench, all 12 runs, on the patched RTL; the next two
lines are the same bench's runs ``errors`` and ``races`` on the release 1.0 RTL, where the
revision's cases must fail and did:

.. code-block:: text

   ERROR 486.080 ns cycle 496: reissue with no grant picked (Retry and reissue): tag=00 op=1d ...
   ERROR 487.060 ns cycle 497: response bound: forwarded Comp for tag 0 not on the mesh 6 edges after the chunk (at most 5, Latency and throughput)
   ERROR 972.160 ns cycle 992: write, RetryAck 6 cycles after its DBIDResp, a credit of its type banked not complete after 500 cycles
   Bench: errors FAIL in 1 s,  cycles
   ERROR 2844.940 ns cycle 2903: write without Order, RetryAck in the next chunk after its DBIDResp not complete after 500 cycles
   Bench: races FAIL in 1 s,  cycles

Sign-off
--------

The base started first, revision 1.1 ten minutes later, and the 1.06 GHz revision when the base
had ended. Each ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS maltese_c2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's run took 63 minutes, revision 1.1's 72 and the 1.06 GHz revision's 60; make then
ended with exit status 0. The figures they recorded were copied into ``runs/signoff.csv``. The base's figures, and the 1.06 GHz revision's, equal those of release 1.0
in every recorded figure.

Revision 1.1's own lines of the record run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 348 s
   PASS  slack        45 of 45 items passed, 1963 s
   PASS  goals        8 of 8 items passed, 0 s
   setup/func/SS 0.017147 ns (at least 0), u_tracker.u_tags_in_use.group_count[6]$_DFF_P_/QN to u_tracker.u_tags_in_use.count[7]$_DFF_P_/D
   hold/func/FF 0.005445 ns (at least 0), u_write_data_store.write_data[244]$_DFF_P_/QN to u_write_data_store.g_macro[3].u_ram.u_macro/wd_in[244]
   figures: bench_link_gbps=67.84 bench_cycles=3294 synth_cells=51040 die_area_um2=34873 core_area_um2=33987 cell_area_um2=10745 wire_length_um=7.2897e+05 power_mw=109.49 period_ns=0.943 setup_slack_ns=0.017147 hold_slack_ns=0.005445 timed_endpoints=68301 exceptions=15 excepted_endpoints=852 max_delays_ns=10.943

The frozen check found 0 changes to ports, pins, pin order, outline and clock tree, and counted
1,884 cells added, 24 resized, none moved or removed, and 4,352 nets routed again.

.. list-table:: The three databases, clean-checkout run of f22bbd4 (ps, mW, %)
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
     - +253.0, +7,122.0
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
     - 10,745, 51,040
   * - bench cycles of the workload, link rate
     - 3,288, 67.84 GB/s
     - 3,294, 67.84 GB/s
     - 3,294, 67.84 GB/s
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - frozen: ports, pins, pin order, outline, clock tree
     - not applicable
     - 0 changes each
     - 0 changes each

TNS is 0 in every scene, since no slack is negative. The worst setup path of revision 1.1 is the
1.06 GHz revision's, 2.2 ps slower; the worst hold path is the same write-data path into an SRAM,
0.3 ps tighter. Both revisions run the workload in a few more cycles than the base (3,294 against
3,288), since the bench runs their clock at 944 ps.

Release 1.0 unchanged
---------------------

Release 1.0's two databases were rebuilt once more, from a clean clone of its commit 2c58a54 with
its own make file (``make gds eco-gds``, about 5 minutes), and compared with those of the run
above. Every file is byte for byte the same (first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, both builds
   * - ``build/flow/results/6_final.gds``, ``build/eco/results/eco_final.gds``
     - a23168f861c0acc9 (the revision's database is the base's)
   * - ``build/flow/results/6_final.def``
     - 96d60d93a657375e
   * - ``build/flow/results/6_final.odb``
     - 8dcf9f9faab9c154
   * - ``build/flow/results/6_final.v``
     - c226b20611512dc3
   * - ``build/eco/results/eco_final.def``
     - 636c5381de1c92fa
   * - ``build/eco/results/eco_final.odb``
     - ce76c58f1c9b181d
   * - ``build/eco/results/eco_final.v``
     - 3fb6c6bcc5c5a385

So release 1.0 rebuilds unchanged from f22bbd4 as well, and its two configurations still pass.

Later, ``make`` with no target (which builds all three databases to GDS and views) ran in an empty
build folder of the work tree that adds that default target to f22bbd4, in 8 minutes. Its three
GDS files and revision 1.1's DEF and netlist equal the ones above byte for byte (revision 1.1's
GDS b668ea6cf5fc4943, DEF d32ea7ceca62ef99, netlist 8a655bec956921b7).

Release bars
------------

``signoff run signoff/maltese_c2c_r11.toml --release -j 4`` then ran in the same folder, with the
figures of the record run in place (the checkout's ``runs/signoff.csv`` equal to the one committed
with this record) and the 1.06 GHz revision's record run beside it until that ended. It took 57
minutes and ended SIGNOFF PASS with the release bars, the record check comparing every figure with
the record:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 378 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_link_gbps=67.84 bench_cycles=3294 synth_cells=51040 die_area_um2=34873 core_area_um2=33987 cell_area_um2=10745 wire_length_um=7.2897e+05 power_mw=109.49 period_ns=0.943 setup_slack_ns=0.017147 hold_slack_ns=0.005445 timed_endpoints=68301 exceptions=15 excepted_endpoints=852 max_delays_ns=10.943
   SIGNOFF PASS maltese_c2c_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

Only the record check differs from the record run: it passes here, where a recording run writes
the figures and marks the check not applicable.

CI
--

``.ci/run`` ran in a clean clone of commit 6b50d99 (the records before this one), with an empty
``HOME`` and ``build`` linked to an empty folder, while the release-bar run above went on. It
ended ``6 passed, 0 failed`` in 11 minutes 15 seconds; revision 1.1's step (lock, design and bench
on the patched RTL) took 116 s of it.

Not checked
-----------

- The DRC deck ran on 72 of the die's 360 windows, as the command samples them, and the markers in
  the 16 rules that stock blocks also break were not judged (68,203 on the base, 69,779 on
  revision 1.1).
- Figures through the SRAM macros rest on their typical-only Liberty and are estimates.
- ``signoff run --release`` ran on revision 1.1's configuration only. Release 1.0's two
  configurations passed the release bars at 2c58a54 (run record Release runs) and were not run
  with them again, since their databases are byte for byte the same.
