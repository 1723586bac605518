Runs
====

Each row is one run of the flow that decided something. Setup WNS and TNS are at the slow corner
in the functional mode, hold is the worst over both modes at both corners, all from the flow's
own timing (placement, global route or extracted parasitics, as the stage gives). Overflow counts
the gcell edges over the capacity that global routing leaves to detailed routing; no run had an
edge over its physical tracks. Area is the standard-cell area that the flow reports. The RTL
changed between some of these runs, so the cell counts differ a little (49,300 to 51,300 cells
after synthesis).

.. list-table::
   :header-rows: 1
   :widths: 20 26 10 9 9 9 9 8 10

   * - Run
     - State
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - placement at 3e90954
     - committed flow, equal pin channels
     - 3_place
     - +6.6 (ideal clocks)
     - 0
     - not run
     - 0 (122% tightest)
     - not run
     - 17,379
   * - `cts_macro_clocks`_, leaf nets
     - SRAM clocks on the nearest ungated leaf net
     - 4_cts, stopped before repair
     - -152.9
     - -4,530
     - -228.7
     - not run
     - not run
     - not run
   * - `cts_macro_clocks`_, own leaf buffers
     - SRAM clocks on copies of the nearest leaf buffer
     - 4_cts
     - +31.2
     - 0
     - +5.5
     - not run
     - not run
     - 17,926
   * - `channels`_, 35% on M2
     - wider RAM channels, 40% channel limit
     - 5_1_grt
     - +50.1
     - 0
     - -16.1
     - 17
     - not run
     - 18,480
   * - `route_markers`_, platform abstract
     - layer reserve 25/25/20/10/10/10%
     - 5_2_route
     - +73.2
     - 0
     - +3.5
     - 7
     - 2,328
     - 18,663
   * - `route_markers`_, stripes clear of pins
     - register file abstract copy, M8 straps between rails
     - 6_final
     - +60.1
     - 0
     - +8.9
     - 5
     - 0
     - 18,558

   * - `signoff_layout`_
     - the run above, sign-off layout checks
     - sign-off
     - +72.0
     - 0
     - +8.1
     - not run
     - 0
     - 10,523 (cells only)
   * - `ir_drop`_
     - power grid with M8 straps between all rails, wider M9 straps
     - 6_final
     - +45.7
     - 0
     - +8.9
     - 3
     - 0
     - 18,576
   * - `signoff_base_pass`_
     - whole sign-off run, SIGNOFF PASS
     - 6_final
     - +56.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 3
     - 0
     - 10,541 (cells only)

   * - `eco_rounds`_, round 0
     - base database at 943 ps, no change
     - sign-off timing
     - +19.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - not run
     - 10,541 (cells only)

   * - `signoff_release`_, base
     - clean checkout of 1fc4f9a, whole sign-off, SIGNOFF PASS
     - 6_final
     - +56.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - 0
     - 10,541 (cells only)
   * - `signoff_release`_, 1.06 GHz
     - clean checkout of 1fc4f9a, whole sign-off at 943 ps, SIGNOFF PASS
     - eco_final
     - +19.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - 0
     - 10,541 (cells only)

   * - `signoff_release`_, release bars
     - ``signoff run --release`` on both configurations, SIGNOFF PASS
     - both
     - +56.3 and +19.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - 0
     - 10,541 (cells only)

   * - `r11_rounds`_, round 1
     - revision 1.1: the late RetryAck check, 1,884 cells on the 1.06 GHz database
     - round_1
     - -10.7
     - -28.4
     - +8.9
     - 2 edges
     - 0 markers
     - 18,780
   * - `r11_rounds`_, round 2
     - setup repair on extracted parasitics, 25 cells resized
     - round_2
     - +11.0
     - 0
     - +8.9
     - not run
     - 0 markers
     - 18,780
   * - `signoff_release_1_1`_, base (f22bbd4)
     - clean checkout of f22bbd4, whole sign-off, SIGNOFF PASS
     - 6_final
     - +56.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - 0
     - 10,541 (cells only)
   * - `signoff_release_1_1`_, 1.06 GHz (f22bbd4)
     - clean checkout of f22bbd4, whole sign-off at 943 ps, SIGNOFF PASS
     - eco_final
     - +19.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - 0
     - 10,541 (cells only)
   * - `signoff_release_1_1`_, revision 1.1 (f22bbd4)
     - clean checkout of f22bbd4, whole sign-off at 943 ps, SIGNOFF PASS
     - r11 eco_final
     - +17.1 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not run
     - 0
     - 10,745 (cells only)
   * - `signoff_release_1_1`_, release bars (f22bbd4)
     - ``signoff run --release`` on revision 1.1, SIGNOFF PASS
     - r11 eco_final
     - +17.1 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not run
     - 0
     - 10,745 (cells only)
   * - `r11_rounds`_, round 3
     - logic without function: 3 pins moved, 47 cells added, 50 removed
     - round_3
     - +11.0
     - 0
     - +8.9
     - 0 edges
     - 0 markers
     - 18,780
   * - `signoff_release_1_1`_, base (984e20f)
     - clean checkout of 984e20f, whole sign-off, SIGNOFF PASS
     - 6_final
     - +56.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - 0
     - 10,541 (cells only)
   * - `signoff_release_1_1`_, 1.06 GHz (984e20f)
     - clean checkout of 984e20f, whole sign-off at 943 ps, SIGNOFF PASS
     - eco_final
     - +19.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - not run
     - 0
     - 10,541 (cells only)
   * - `signoff_release_1_1`_, revision 1.1 (984e20f)
     - clean checkout of 984e20f, whole sign-off at 943 ps, three rounds, SIGNOFF PASS
     - r11 eco_final
     - +17.1 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not run
     - 0
     - 10,745 (cells only)
   * - `signoff_release_1_1`_, release bars (984e20f)
     - ``signoff run --release`` on revision 1.1, SIGNOFF PASS, record 17 of 17
     - r11 eco_final
     - +17.1 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not run
     - 0
     - 10,745 (cells only)
   * - `recovery_2_0`_, release 2.0 flow (5194c8a)
     - new RTL, scan by clock gate, routed hold repair, gate moves, complement registers, spares
     - 6_final
     - +28.5
     - 0
     - +5.1
     - not run
     - 0
     - 9,812 (cells only)
   * - `signoff_release_2_0`_, base (e0e2e51)
     - clean checkout, whole sign-off, SIGNOFF FAIL: structure, electrical
     - 6_final
     - +42.3 (sign-off)
     - 0
     - +6.0 (sign-off)
     - not run
     - 0
     - 9,805 (cells only)
   * - `signoff_release_2_0`_, base (5194c8a)
     - clean checkout, whole sign-off, SIGNOFF PASS
     - 6_final
     - +44.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - not run
     - 0
     - 9,812 (cells only)
   * - `signoff_release_2_0`_, 1.06 GHz (5194c8a)
     - clean checkout, whole sign-off at 943 ps, round 0 only, SIGNOFF PASS
     - eco_final
     - +7.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - not run
     - 0
     - 9,812 (cells only)
   * - `signoff_release_2_0`_, release bars (5194c8a)
     - ``signoff run --release`` on both configurations, SIGNOFF PASS, record 17 of 17 each
     - 6_final, eco_final
     - +44.9, +7.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - not run
     - 0
     - 9,812 (cells only)
   * - `revision_2_1`_, the fix (99dd35e)
     - three spares wired in metal on release 2.0's routed base, 10 nets routed again
     - r21_final
     - -8.6 at 943 ps (flow's timer, the base's path)
     - -23.3
     - +5.1
     - 0 (13% tightest)
     - 0
     - 17,846 (with fill)
   * - `revision_2_1`_, clean checkout (99dd35e)
     - whole sign-off of four configurations, SIGNOFF PASS on each
     - 6_final, eco_final, r21_final
     - +44.9, +7.9, +44.9, +7.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - not run
     - 0
     - 9,812 (cells only)
   * - `release_3_0`_, first base
     - release 2.0's flow at 943 ps, hold margin 1 ps
     - 6_final
     - +40.0 at 943 ps
     - 0
     - +1.5
     - not run
     - 0
     - 17,860
   * - `release_3_0`_, synthesis trial
     - first base without the xp5 drives in synthesis
     - 6_final
     - +29.8 at 943 ps
     - 0
     - +5.3
     - not run
     - 0
     - 18,179
   * - `release_3_0`_, hold margin 4 ps
     - first base, hold repaired to 4 ps
     - 6_final
     - +40.0 at 943 ps, +6.0 at 909 ps
     - 0
     - +4.5
     - not run
     - 0
     - 17,887
   * - `release_3_0`_, base (70bf5d7)
     - port buffers kept from setup repair
     - 6_final
     - +27.3 at 943 ps, -6.7 at 909 ps
     - 0, -6.7 at 909 ps
     - +5.2
     - 16
     - 0
     - 17,889
   * - `release_3_0`_, speed grade round 1 (70bf5d7)
     - setup repair at 909 ps, 20 ps margin
     - round_1
     - +21.9 at 909 ps
     - 0
     - +5.2
     - not run
     - 0
     - 17,890
   * - `release_3_0`_, clean checkout (70bf5d7)
     - whole sign-off of three configurations, SIGNOFF PASS on each
     - 6_final, eco_final
     - +75.4, +38.4, +33.7 (sign-off)
     - 0
     - +4.1 (sign-off)
     - not run
     - 0
     - 9,854 (cells only)
   * - `tall_derivative`_, arrangement A (build/tall_A)
     - RAM pairs at the north edge, shared pin channel
     - 5_1_grt
     - +12.7
     - 0
     - -50.9
     - 52
     - not run
     - 17,728
   * - `tall_derivative`_, arrangement B (build/tall_B)
     - A's places, RAM pin edges facing outward
     - 5_1_grt
     - +17.0
     - 0
     - -50.0
     - 10
     - not run
     - 17,669
   * - `tall_derivative`_, arrangement C (build/tall_C, chosen)
     - register files at the north edge, RAM pairs below facing a shared channel
     - 5_1_grt
     - +24.1
     - 0
     - -40.4
     - 10
     - not run
     - 17,885
   * - `tall_derivative`_, C routed (00ba0aa)
     - the derivative's flow at 943 ps
     - 6_final
     - +34.2 at 943 ps, +0.2 at 909 ps
     - 0
     - +8.5
     - 10
     - 0
     - 18,104
   * - `tall_derivative`_, clean checkout (7fae646), ``--record``
     - both configurations of the derivative; every check passed but rtl
     - 6_final
     - +85.1, +48.1 (sign-off)
     - 0
     - +5.2 (sign-off)
     - not run
     - 0
     - 10,015 (cells only)
   * - `tall_derivative`_, release run (4e2bf89), ``--release``
     - all five configurations from a fresh clean checkout, SIGNOFF PASS on each
     - 6_final, eco_final
     - +75.4, +38.4, +85.1, +48.1, +33.7 (sign-off)
     - 0
     - +4.1, +5.2 (sign-off)
     - not run
     - 0
     - 9,854 and 10,015 (cells only)
   * - `release_4_0`_, base (a3f3532)
     - mended RTL, release 3.1's flow
     - 5_1_grt
     - +18.8
     - 0
     - -33.9 (before hold repair)
     - 43
     - not run
     - 17,909
   * - `release_4_0`_, base (a3f3532)
     - the same run after routing
     - 6_final
     - +25.4 at 943 ps
     - 0
     - +5.0
     - 43
     - 0
     - 18,084
   * - `release_4_0`_, speed grade round 1 (a3f3532)
     - setup repair at 909 ps, 20 ps margin
     - round_1
     - +20.9 at 909 ps (-8.7 before)
     - 0
     - +5.0
     - not run
     - 0
     - 18,084
   * - `release_4_0`_, tall derivative (a3f3532)
     - mended RTL, arrangement C
     - 6_final
     - +40.9 at 943 ps
     - 0
     - +7.2
     - 16
     - 0
     - 18,257
   * - `release_4_0`_, record runs (a3f3532, working tree of bea1bfa)
     - base full ``--record`` runs in a clean checkout, SIGNOFF PASS; derivative and speed grade ``--record --only``
     - 6_final, eco_final
     - +73.9, +36.9, +93.4, +56.4, +31.2 (sign-off)
     - 0
     - +5.6, +6.1 (sign-off)
     - not run
     - 0
     - 10,049 and 10,168 (cells only)
   * - `release_4_0`_, release run (1ae6525), ``--release``
     - all five configurations from a fresh clean checkout, SIGNOFF PASS on each
     - 6_final, eco_final
     - +73.9, +36.9, +93.4, +56.4, +31.2 (sign-off)
     - 0
     - +5.6, +6.1, +5.7 (sign-off)
     - not run
     - 0
     - 10,049 and 10,168 (cells only)
.. _cts_macro_clocks: cts_macro_clocks.rst
.. _channels: channels.rst
.. _route_markers: route_markers.rst
.. _signoff_layout: signoff_layout.rst
.. _ir_drop: ir_drop.rst
.. _signoff_base_pass: signoff_base_pass.rst
.. _eco_rounds: eco_rounds.rst
.. _signoff_release: signoff_release.rst
.. _r11_rounds: r11_rounds.rst
.. _signoff_release_1_1: signoff_release_1_1.rst
.. _recovery_2_0: recovery_2_0.rst
.. _signoff_release_2_0: signoff_release_2_0.rst
.. _revision_2_1: revision_2_1.rst
.. _release_3_0: release_3_0.rst
.. _tall_derivative: tall_derivative.rst
.. _release_4_0: release_4_0.rst
