Placed cells by class
=====================

The base layout holds 65,898 placed cells against the 48,000 planned. This run splits them into
classes on the signed-off layout of commit 1f53073 (the base sign-off run in the table of runs),
to show where the cells beyond the synthesized 50,439 come from and what the inverters beside the
flops cost.

``scripts/size_by_class.tcl`` ran in OpenROAD twice, on ``build/flow/results/6_final.def`` read
with the platform's LEFs. The SS run used the SS Liberty, the committed ``constraints/func.sdc``
and the sign-off run's extracted SPEF. The TT run used the TT Liberty, the same SPEF and the
activity file of the sign-off run's workload, as the sign-off's power figure is taken at TT. The
two ran side by side by hand, with the environment that ``make size-classes`` sets and
``SIZE_THREADS=2``, and each took about 6 minutes. The DEF is the one the sign-off run read (same
SHA-256). The make target itself was run only without its inputs, where it fails as it should.

Classes
-------

Each instance goes to the first class whose rule it meets, in the order of the table. Placed
cells are every standard cell except taps and fill, which is the sign-off's own count: it gives
65,898 cells and 10,541.34 um2, and so does this run, to the cell and to the hundredth of a um2.

.. list-table::
   :header-rows: 1
   :widths: 26 11 9 13 9 32

   * - Class
     - Cells
     - Share
     - Area (um2)
     - Share
     - Rule
   * - registers
     - 15,762
     - 23.9%
     - 5,750.5
     - 54.6%
     - Masters ``DFF*``, ``SDF*``: 15,503 SDFHx1, 217 SDFHx2, 22 SDFHx3, 16 SDFHx4,
       4 DFFASRHQNx1
   * - inverters beside registers
     - 6,855
     - 10.4%
     - 310.6
     - 2.9%
     - See below
   * - hold buffers
     - 8,201
     - 12.4%
     - 643.9
     - 6.1%
     - Named ``hold*``. 302 drive a macro pin directly.
   * - repair buffers
     - 6,230
     - 9.5%
     - 460.8
     - 4.4%
     - Named ``rebuffer*`` (4,533, of which 2,644 inverters), ``output*`` (854), ``input*``
       (775) and ``load_slew*`` (68)
   * - clock tree
     - 1,240
     - 1.9%
     - 289.3
     - 2.7%
     - Named ``clkbuf*`` and ``macro_clock_buffer*``
   * - clock gates
     - 172
     - 0.3%
     - 112.3
     - 1.1%
     - Masters ``ICG*``
   * - tie cells
     - 345
     - 0.5%
     - 15.1
     - 0.1%
     - Masters ``TIEHI*``, ``TIELO*``
   * - logic
     - 27,093
     - 41.1%
     - 2,959.0
     - 28.1%
     - Everything else, 158 buffers of synthesis among them
   * - placed cells
     - 65,898
     -
     - 10,541.3
     -
     -
   * - macros (not counted)
     - 10
     -
     - 7,909.8
     -
     -
   * - taps and fill (not counted)
     - 4,287 and 509,293
     -
     - 125.0 and 14,524.4
     -
     -

An inverter counts as beside a register when it is an ``INV*`` or ``CKINV*`` cell without a
repair or tree name, and its input net is driven by a register's output (QN) or its output net
reaches a register's D pin, with no cell in between. Of the 6,855, 5,142 sit on the output side,
811 on the input side and 902 on both. Two groups meet the same test and are left out: 655 repair
inverters (``rebuffer*``) that touch a register, and 125 synthesis inverters that reach a D pin
only through a buffer (counted on the netlist, not by the script).

Cost of the inverters
---------------------

.. list-table:: Power on the workload at TT
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - registers
     - 12.116
     - 1.171
     - 0.008
     - 13.296
   * - inverters beside registers
     - 0.126
     - 1.196
     - 0.001
     - 1.322
   * - hold buffers
     - 1.200
     - 0.593
     - 0.001
     - 1.794
   * - repair buffers
     - 0.730
     - 4.089
     - 0.004
     - 4.823
   * - clock tree
     - 2.758
     - 3.821
     - 0.007
     - 6.585
   * - clock gates
     - 0.268
     - 0.091
     - 0.012
     - 0.371
   * - logic
     - 0.644
     - 1.828
     - 0.023
     - 2.494
   * - macros, from Liberty
     - 44.007
     - 0
     - 1.289
     - 45.296
   * - total
     -
     -
     -
     - 75.981

The sign-off's 106.49 mW is the sum of its instances (76.49 mW) plus 3 mW for each of the ten
macros. This run gives 75.98 mW for the instances. The 0.5 mW between them lies in the macros
(45.30 against 45.76 mW) and the logic (2.49 against 2.54 mW), and the sign-off run reads a copy
of the sequential Liberty whose clock-gate power conditions differ from the platform's. The
inverters beside the registers take 1.32 mW in both, 1.2% of 106.49 mW, almost all of it in
switching.

.. list-table:: Ten worst setup endpoints, func mode at SS
   :header-rows: 1
   :widths: 52 16 14 18

   * - Endpoint
     - Slack (ps)
     - Inverters
     - Their delay (ps)
   * - ``u_tracker.u_tags_in_use.count[7]``
     - 56.3
     - 0
     - 0
   * - ``u_tracker.u_tags_in_use.count[6]``
     - 56.7
     - 0
     - 0
   * - ``u_packer.ldat_ready``
     - 62.2
     - 1
     - 22.1
   * - ``u_write_data_store.g_macro[3].u_ram.u_macro/addr_in[0]``
     - 66.2
     - 0
     - 0
   * - ``u_byte_enable_store.u_store.u_macro/raddr_in[6]``
     - 67.8
     - 1
     - 22.1
   * - ``u_register_block.local_completions[8]``
     - 68.3
     - 1
     - 16.0
   * - ``u_register_block.local_completions[3]``
     - 68.5
     - 1
     - 15.0
   * - ``u_register_block.local_completions[12]``
     - 68.6
     - 0
     - 0
   * - ``u_register_block.local_completions[15]``
     - 69.0
     - 1
     - 15.0
   * - ``u_register_block.local_completions[23]``
     - 69.7
     - 1
     - 15.0

The delay is the cell delay from A to Y, with the 5% late derate, of the counted inverters on
the worst path to each endpoint. The worst slack and the SS hold slack agree with the sign-off
(+56.3 ps and +22.6 ps). Five of the ten paths carry one such inverter, for 15 to 22 ps, and none
carries more than one.

The first SS run read the SDC before marking the clock tree as built, so the port budgets were
not moved to the mean clock arrival. It showed -194.4 ps on ``d2d_tx_data[407]``. The script now
marks the tree as built before it reads the SDC, as the flow does after the tree is built.

Not measured
------------

- The TT run that gave the power figures ran before that fix. The fix moves only the port
  budgets, which power does not use, and the class counts of both runs are the same.
- Power is from a zero-delay activity run, so glitch power is left out, and the macro figures
  rest on their typical-only Liberty and are estimates.
- No run removed the inverters, so the area, power and slack that a layout without them would
  have are not known. Synthesis would have to absorb the inversions into the logic or the flop
  choice, which the frozen netlist rules out.
- The fast corner and the shift mode were not examined.
