Revision 2.1
============

Revision 2.1 fixes two faults of release 2.0's mesh ingress (Design review FR1 and FR2) in metal
alone, on three spare cells of release 2.0's routed base database. This record gives the failing
bench cases on release 2.0's RTL, the patch, the spare mapping, the routing and the sign-off of
the revision at 980 ps and at 943 ps. Every figure comes from the clean-checkout ``make signoff
SIGNOFF_ARGS=--record`` of commit 99dd35e (build under ``build/``, make took 117
minutes), unless a line names another run.

Failing cases on release 2.0's RTL
----------------------------------

The two bench cases were written and run on release 2.0's RTL before the RTL changed. Both fail
there with errors of their own (``make r21-bench-release``, patched bench, ``rtl/`` as frozen):

.. code-block:: text

   Bench: enable_stall on release 2.0's RTL:
   ERROR 245.980 ns cycle 251: 2 write beats waited 64 cycles in inbound RUN with no DAT credit, so their writes never complete (Credits)
   ERROR 1149.540 ns cycle 1173: enable_stall: 1 of 5 writes accepted with ENABLE 0 still not complete after 1000 cycles, 2 beats waiting at the mesh with 0 DAT credits (Credits)
   ERROR 1170.120 ns cycle 1194: enable_stall: STATUS shows 1 tags in use with ENABLE 0 after the writes, expected 0 (Registers)
   Bench: deactivate_race on release 2.0's RTL:
   ERROR 442.960 ns cycle 452: mesh_rxlinkactiveack fell while the mesh holds 1 REQ and 1 DAT credits (Link activation)

``deactivate_race`` first lowers the request at the edge after a write beat, which passes on both
RTLs because the counts are not zero then. The failure comes from its second part: ENABLE is set
again just as the request falls, with the mesh holding no credit, at offsets swept around a
measured credit latency. On release 2.0 the run shows the acknowledge falling with a credit out.
It does not show the next activation handing out 7 credits, because the mesh model returns the
late credit at once and release 2.0's RTL still counts a return flit that arrives in STOP.

The patch
---------

``eco/r21/rtl.patch`` changes ``c2c_mesh_ingress`` only:

* ``dat_credit_next`` reads ``rx_link_run`` in place of ``rx_link_run & enable``, so ENABLE
  withholds REQ credits only.
* ``credits_home`` also needs ``~req_credit_next & ~dat_credit_next``, so the inbound direction
  cannot leave DEACTIVATE in the cycle after a credit was handed out.

``eco/r21/bench.patch`` adds the two runs, models revision 2.1's credits in the reference model,
checks that the acknowledge never falls with a credit at the mesh, and adapts ``registers`` and
``errors`` to DAT credits that flow with ENABLE clear (Specification, Verification). A bench has
twelve runs at most, so the sign-off descriptions run the new cases as second tests of
``registers`` and ``races`` (``+also``). On the patched RTL the whole bench passes, the two new
runs included (``make r21-bench``, 14 runs).

Spare mapping and routing
-------------------------

``eco/r21/spares.tcl`` traces the changed logic from the register names on the routed base and
stops if a cell on the way is not the kind it expects. It takes the nearest free spare of each
kind, all in cluster ``tile_4_1``, about 25 um from the changed gates. The REQ ingress focus
cluster lies about 110 um away, because the credit counters and ``credits_home`` sit beside the
mesh link at x 171 um, y 99 um, and not in the REQ ingress.

.. code-block:: text

   dat_credit_next: net _039669_, driven by _074807_ (AND2x2_ASAP7_75t_R)
   rx_link_run & enable, buffered: net net2961, driven by rebuffer2961 (BUFx2_ASAP7_75t_L)
   rx_link_run, inverted: net net2306, driven by rebuffer2306 (BUFx3_ASAP7_75t_L)
   req_credit_next: net _039689_, driven by _074823_ (AND4x1_ASAP7_75t_R)
   req_mesh_credits == 0: net _019088_, driven by _054395_ (AND4x2_ASAP7_75t_R)
   inv: spare_tile_4_1_inv_2 (INVx2_ASAP7_75t_R) at 159.08 86.81 um, drives r21_rx_link_run
   nor2: spare_tile_4_1_nor2_1 (NOR2x1_ASAP7_75t_R) at 158.17 87.34 um, drives r21_no_credit_handout
   and2: spare_tile_4_1_and2_0 (AND2x2_ASAP7_75t_R) at 159.25 87.34 um, drives r21_req_credits_home
   nets whose pins changed: 10
   router markers after the route: 0

The AND2 ``_074807_`` now reads ``r21_rx_link_run`` on the pin that read ``net2961``, and the
AOI21 in front of ``credits_home`` reads ``r21_req_credits_home`` on the pin that read
``_019088_``. ``credits_home`` stores its complement, so its AOI21 stays as it is and only its
AND term gains the new factor. The 10 nets whose pins changed, the two spare tie nets among them,
lost their wires and were routed again, globally (392 um) and in detail, with every other wire
held. The detailed route left no marker and ``finish_route`` had none to mend. The stage takes
under 20 seconds on 8 threads.

.. image:: images/r21_fix.png
   :width: 640

The picture shows the macros, every spare cluster and the 10 changed nets with their cells, as
``make r21-image`` draws them from the revision's DEF.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 99dd35e rebuilt release 2.0's base
and 1.06 GHz revision and revision 2.1 from the RTL, passed the own checks of each (revision 2.1's:
metal-only caps, masks, polarity, equivalence with the patched RTL, the bench cases on both RTLs
and on the netlist, scan flush, reset X, SLVT share and retimed list), and signed off the four
configurations two at a time. The base's final DEF is byte-identical to release 2.0's, and so is
revision 2.1's DEF to the one built in the working tree.

.. code-block:: text

   SIGNOFF PASS maltese_c2c_r21: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_r21_1g06: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maltese_c2c_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone lay outside the folder that holds the locked limits, so ``lock`` had nothing to compare
in these runs (N/A); the release-bar runs below ran from a clone beside it. Lines of the record
run at 980 ps, with the frozen figures of its ``report.json`` (both periods give the same):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 261 s
   report.json: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10
   PASS  equiv        6 of 6 items passed, 630 s
   PASS  rtl          7 of 7 items passed, 2310 s
           note: not a full proof: 9215 of 31088 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2399 s
           note: 68903 markers lie in 18 rules that stock blocks break too, and are not judged

.. list-table:: Revision 2.1 against release 2.0 (clean-checkout record runs)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 2.0 base, 980 ps
     - Revision 2.1, 980 ps
     - Release 2.0, 943 ps
     - Revision 2.1, 943 ps
   * - Setup slack, func SS
     - +44.9 ps
     - +44.9 ps
     - +7.9 ps
     - +7.9 ps
   * - Hold slack, func FF
     - +4.6 ps
     - +4.6 ps
     - +4.6 ps
     - +4.6 ps
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
     - 0, 0, 0, 0 against the base
     - 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 10
     - 0
     - 10
   * - Placed cells, cell area
     - 62,731, 9,811.6 um2
     - 62,731, 9,811.6 um2
     - 62,731, 9,811.6 um2
     - 62,731, 9,811.6 um2
   * - Wire length
     - 692,386 um
     - 692,472 um
     - 692,386 um
     - 692,472 um
   * - Workload power at TT
     - 105.0 mW
     - 105.0 mW
     - 107.8 mW
     - 107.8 mW
   * - Static IR drop, worst rail
     - 2.46%
     - 2.46%
     - 2.51%
     - 2.51%
   * - DRC stock-rule markers (not judged)
     - 68,925
     - 68,903
     - 68,925
     - 68,903
   * - Mutants caught, coverage
     - 29 of 30 and 20 of 20; 100% lines, 98.6% branches
     - 29 of 30 and 20 of 20; 100% lines, 98.6% branches
     - the base's
     - the same

The fix's own paths keep wide margins. At 943 ps the worst setup path through its nets, from
``u_mesh_link.rx_state[0]`` to ``dat_mesh_credits[3]``, has 242.9 ps of slack at the slow corner,
and the worst hold path, from ``dat_mesh_credits[3]`` to ``credits_home``, 104.6 ps at the fast
corner, by the flow's timer on extracted parasitics (``build/r21/reports/r21_final_fix_paths.txt``).
The block's worst paths are release 2.0's: setup slack reads 44.915 ps against 44.936 at
980 ps and 7.915 ps against 7.936 at 943 ps, and hold 4.552 ps in all four runs. The wire length
grew by 86 um, and the stock-rule markers in the sampled windows fell by 22.

Retimed list
------------

The rtl check's ``[[retimed]]`` list now names the 64 register groups that hold a bit stored
complemented, in place of twelve whole units (``signoff/maltese_c2c.common.toml``). The list is
written from the synthesized netlist by ``scripts/register_polarity.py --retimed``, which takes a
register as complemented where its QN net carries its own name. That rule was checked by hand on
ten registers of both kinds, and it gives the same classes on the synthesized netlist, on the
routed netlist and on the netlist that signoff writes from the DEF. 4,633 of the 15,689 flops are
complemented (24 of the flops are spares). ``u_request_store`` holds none and left the list.

.. list-table:: Compare points of the rtl check
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Points on random cycles
     - Points in all
     - Points proved
   * - Release 2.0 base, twelve units (record run of 5194c8a)
     - 2,446
     - 7,060
     - 4,614
   * - Release 2.0 base, 64 groups (record run of 99dd35e)
     - 9,217
     - 31,094
     - 21,877
   * - Revision 2.1, 64 groups (record runs of 99dd35e, both periods)
     - 9,215
     - 31,088
     - 21,873
   * - Revision 2.1 at 980 ps, twelve units (``--only rtl``, same build)
     - 2,446
     - 7,060
     - 4,614

The narrower list lets the check pair and compare 8,012 more registers, so both the proved points
and the points on random cycles grew. Of the newly compared registers, 7,611 rest on the random
cycles because their fan-in reaches a listed group, 3,584 of them in the response table's entries.
In a run of the check alone on the base (``--only rtl -v``, 17 minutes), 992 of 994 outputs were
proved against 985 before, and only ``mesh_txrsp_flitv`` and ``mesh_txrsp_flit[41]`` rest on the
random cycles. 2,116 points behind listed groups never changed in those cycles, against 115
before, so nothing checked them. A run with two groups left out
(``u_unpacker.data_payload`` and ``u_tracker.entry*.write_r``) failed, so those groups are needed.
The revision's cones end at ``credits_home`` and ``dat_credit``, which synthesis stores
complemented and the list names, and at ``dat_mesh_credits``. The check still paired and proved
all three: none of them, nor ``req_credit``, ``req_mesh_credits``, the mesh link's registers or
``mesh_rxlinkactiveack``, stands in ``points.txt`` of the release-bar run at 980 ps, which lists
every point not proved (22,419 lines). With the twelve units listed, the same check left
``credits_home``, ``dat_credit``, ``dat_mesh_credits``, ``mesh_rxdat_lcrdv`` and
``mesh_rxlinkactiveack`` unpaired, to the random cycles. The project's equivalence check proves the revision's netlist equal to the patched RTL
register by register in either polarity (``make r21-equivalence``, EQUIVALENT).

Release bars
------------

``signoff run --release`` then ran on both of revision 2.1's configurations, two at a time, from
a clean clone of 99dd35e beside the locked limits, on the same build and with the record run's
``runs/signoff.csv``. Both ended SIGNOFF PASS, with ``lock`` and ``record`` (17 of 17 figures)
among the checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maltese_c2c_r21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maltese_c2c_r21_1g06: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.0's two configurations were not run again with the release bars in this release; their
release-bar runs are those of 5194c8a (``runs/signoff_release_2_0.rst``), on byte-identical
databases. CI (``.ci/run``, empty HOME) passed 7 steps of 7 in 449 s on a clean clone of c622913.

What failed or went unchecked
-----------------------------

* The first synthesis of the patched RTL, with the frozen script and no polarity file, stored 779
  of 15,685 registers in the other polarity from release 2.0's netlist, which neither
  equivalence check pairs with the routed layout. The reference netlist now takes release 2.0's
  polarity for every register (``SYNTH_LIKE``), and ``make r21-polarity`` compares them.
* The new terms of ``credits_home`` change nothing with a mesh that keeps its request high until
  it sees the acknowledge (Design review R10; Specification, Mutants without an effect at the
  ports). No bench run tells the revision apart from one without them, and a mutant of them
  survives.
* The patched bench no longer checks ``scan_out`` for unknown values, because a routed netlist
  started from unknown values leaves the chain ends unknown. The check only ever saw the RTL's
  tied-low output.
* A mesh that deactivates while it owes write beats beyond its DAT credits stalls those writes
  until it activates the link again, in both releases (Design review R11). The integration notes
  now require the mesh to send them first.
* Release 2.0's RTL takes a flit that arrives in STOP whenever the mesh still holds a credit of
  its kind by the bridge's count, which only FR2's race leaves behind, and a credit return then
  frees that credit. The Interface chapter says that flits are ignored in STOP. Revision 2.1
  reaches STOP only with both counts at zero, so a flit in STOP finds no credit and is dropped, as
  the chapter says. It was seen in the bench runs and left alone for release 2.0.
* The revision uses ``tile_4_1``, not the REQ ingress focus cluster, for the reason above.
