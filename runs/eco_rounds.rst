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

The whole sign-off run of the revision's configuration has not finished at this commit.
