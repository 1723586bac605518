1.06 GHz ECO rounds
===================

The 1.06 GHz revision starts from the routed base database (``build/flow/results/6_final.odb``
of the base signed off at 1.02 GHz) and is timed with the base's constraints at a core period of
943 ps (``eco/constraints.patch``). Round 0 times that database unchanged with the sign-off
timing group of ``signoff/maltese_c2c_eco.toml`` (``make eco-round0``, run
``so_eco_r0`` on the layout of commit 1f53073's flow, the same database that the base sign-off
judged).

Round 0
-------

Round 0 met 943 ps at both corners in both modes, so no round was written and no cell was
changed. The revision's database is the base database with its fill checked again by
``eco/finish.tcl``, and its DEF differs from the base's only in the writer's header line.

.. code-block:: text

   pass setup/func/SS: 0.019321 ns (at least 0), u_tracker.u_tags_in_use.group_count[6]$_DFF_P_/QN to u_tracker.u_tags_in_use.count[7]$_DFF_P_/D
   pass hold/func/FF: 0.005757 ns (at least 0), u_write_data_store.write_data[244]$_DFF_P_/QN to u_write_data_store.g_macro[3].u_ram.u_macro/wd_in[244]
   pass output_setup/func/SS: 0.13879 ns (at least 0), u_packer.transmit_data[279]$_DFF_P_/QN to d2d_tx_data[407]
   figures: ... period_ns=0.943 ... setup_slack_ns=0.019321 hold_slack_ns=0.005757
   SIGNOFF PARTIAL maltese_c2c_eco (not signed off): 2 passed; not run: ...

.. list-table:: Round 0, sign-off timing (slack in ps; TNS is 0 wherever the slack is positive)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, slow (SS)
     - +19.3
     - 0
     - +22.6
     - 0
   * - func, fast (FF)
     - +253.3
     - 0
     - +5.8
     - 0
   * - shift, slow (SS)
     - +7,121.4
     - 0
     - +22.6
     - 0
   * - shift, fast (FF)
     - +7,538.4
     - 0
     - +5.8
     - 0

The typical corner read +202.9 ps of setup and +15.2 ps of hold in the functional mode. Changed
instances: 0 of 65,908 (0.00%). SLVT: 1,531 of 65,898 cells (2.32%). Macros and grid: identical
(``make eco-check-caps``).

The paths nearest to failing, read by class, are these:

- Register to register inside the tracker: the tag counter (``u_tags_in_use.group_count`` to
  ``count``, +19.3 ps) and an entry's arrival flag to the packer's ready flop (+25.2 ps).
- Register to SRAM: the line release to the write-data store's macro (+29.3 ps) and an entry's
  arrival flag to the byte-enable store's macro (+30.8 ps), captured at the SRAM's typical-only
  Liberty.
- Ports: the die-to-die transmit outputs keep +138.8 ps over their 470 ps budget.
- Crossings: the fabric-to-core register paths under the one-period bound keep +204 ps.
- Hold: the write-data store's inputs at the fast corner (+5.8 ps), which the base's hold buffers
  set and which the period does not move.

The flow's own timing of the same database on its extracted parasitics (``eco/finish.tcl``) read
+8.7 ps of setup at the slow corner and +8.9 ps of hold at the fast one, about 10 ps under the
sign-off reading in setup.

Sign-off of the revision
------------------------

A whole run of ``signoff/maltese_c2c_eco.toml`` on this database (run ``so_eco_full``, configuration
of commit 2d56103, 73 minutes on 8 cores) passed 29 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the revision yet. Its bench list was the one of that commit,
before the tag runs were added.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 502 s
   PASS  equiv        6 of 6 items passed, 589 s
   PASS  slack        45 of 45 items passed, 1209 s
   PASS  ir           2 of 2 items passed, 2608 s
   PASS  clocks       16 of 16 items passed, 4379 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for maltese_c2c_eco: run once with --record, and commit it
   figures: ... power_mw=109.3 period_ns=0.943 setup_slack_ns=0.019321 hold_slack_ns=0.005757 ...
   SIGNOFF FAIL maltese_c2c_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in logic, ports, pins, pin order, outline and clock tree. The
static drop was 2.53% on VDD and 2.44% on VSS, and the power on the workload 109.3 mW, both a
little above the base's because the workload runs at the shorter period. The recorded run of the
release checkout is in the run record Release runs.
