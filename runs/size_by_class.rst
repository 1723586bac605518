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

Hold buffers by scene and path
------------------------------

The 8,201 hold buffers of the table above (643.9 um2) were traced and timed again by
``scripts/hold_buffers.tcl`` in OpenROAD, run as ``make hold-split`` with ``SIGNOFF_RUN`` set to
the folder of the base's sign-off run in the clean-checkout ``make signoff`` of commit f22bbd4
(SIGNOFF PASS, the same layout and figures as the base of release 1.0). It read that build's
``build/flow/results/6_final.def`` with the
platform's LEFs, the SS and FF Liberty of every threshold flavour, ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the SPEF of that sign-off run, whose SS and FF files hold one
extraction under two names (same SHA-256). Four scenes were timed, each mode at SS and at FF. The
run used 4 threads and took 14.4 minutes. In the functional mode its worst hold slack is +22.6 ps
at SS and +5.8 ps at FF, the sign-off's figure.

Each buffer is followed forward through buffers and inverters to the pins it ends at (6,011 pins
with a hold check, and 10 buffers that end on logic, which are timed through their own output),
and back to where its signal starts. The sinks are timed twice in every scene, first as built and
then with the cell delay of every hold buffer set to zero (``set_assigned_delay -cell`` from A to
Y). The scene that a buffer repairs is defined as the scene in which its worst sink has the least
hold slack in the second timing, with the delay of all hold buffers removed. Every scene within
0.05 ps of that slack is named, so a sink that both modes time alike counts under both. The kind
of path follows from the sink's pin and from the start of its worst path in that scene: an SI pin
reached from a register is scan shift, a D pin reached from a register is register to register, a
macro input reached from a register is register to macro, and any path from an input port is from
input ports. No buffer fell outside these four kinds.

.. list-table:: Hold buffers by kind of path and by the scene whose hold they repair (cells)
   :header-rows: 1
   :widths: 24 10 11 11 11 11 11 11

   * - Kind of path
     - Buffers
     - Area (um2)
     - Both modes, FF
     - Both modes, SS
     - Both modes, SS and FF
     - Shift only
     - Sinks
   * - scan shift (register to SI)
     - 4,631
     - 351.6
     - 4,626
     - 5
     - 0
     - 0
     - 3,943
   * - register to register (D)
     - 664
     - 52.1
     - 664
     - 0
     - 0
     - 0
     - 394
   * - register to macro
     - 801
     - 65.7
     - 801
     - 0
     - 0
     - 0
     - 387
   * - from input ports
     - 2,105
     - 174.5
     - 1,446
     - 625
     - 27
     - 7
     - 734
   * - all
     - 8,201
     - 643.9
     - 7,537
     - 630
     - 27
     - 7
     - 5,458

No buffer repairs the functional mode alone. The seven of the shift mode alone sit behind
``rst_core_n`` and ``rst_fabric_n``, whose hold is dropped in the functional mode. FF binds for
92% of the buffers. The 652 that bind at SS are almost all on the mesh and adapter inputs.

Shift mode needed one change in this analysis. With ``constraints/shift.sdc`` as written, the
timer reaches only 62 of the 6,011 sink pins in shift mode. ``test_mode`` holds the scan enable
of every clock gate at 1, and the gate's Liberty carries the rising edge from CLK to GCLK only in
an unconditioned timing group, beside a fall-only group whose condition (``ENA + !ENA*SE``) is
then true. OpenROAD's timer drops the unconditioned group when a conditional one is true, so no
rising edge passes a clock gate and no register behind one is clocked. The script therefore leaves
the SE pins of the 172 clock gates out of the shift mode's case analysis and holds the 4 other
pins that ``test_mode`` reaches at their value. Shift mode then times all 6,011 pins and gives the
functional mode's worst hold slack (+22.6 and +5.8 ps). The SI and D hold checks of the scan flop
also have unconditioned groups (the largest of the conditional ones), so each mode times both
pins, with the same hold time, and every SI and D sink ties between the modes.

.. list-table:: Worst sink of each buffer without the hold buffers' delay (buffers)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind of path
     - Fails
     - Meets, inside the 5 ps repair margin
     - Meets by 5 ps or more
     - Hold buffers per sink
   * - scan shift
     - 1,213
     - 1,213
     - 2,205
     - 1.17
   * - register to register
     - 139
     - 390
     - 135
     - 1.69
   * - register to macro
     - 650
     - 102
     - 49
     - 2.07
   * - from input ports
     - 2,015
     - 44
     - 46
     - 2.87
   * - all (area, um2)
     - 4,017 (331.0)
     - 1,749 (133.8)
     - 2,435 (179.1)
     -

The margin is the 5 ps that the flow's hold repair keeps after the clock tree and after global
routing. A sink fails at FF far more often than at SS: 1,213 scan shift buffers against 165, and
650 register to macro buffers against 38. The flow's logs show where the buffers came from: 5,185
were inserted after the clock tree on placement parasitics, 1,695 after global routing and 1,321
after detailed routing. As built, the buffered scan shift sinks keep a median of 22.6 ps of hold
slack at their worst scene and at least 12.8 ps (from the run's ``buffers.tsv``), because the
smallest buffer that repair may use (BUFx2) adds about 15 ps at FF.

Cause of the largest group
~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest group is scan shift bound at FF in both modes, 4,626 buffers. Every one of the 4,631
scan shift buffers sits on a plain wire from a chain register's QN to the next register's SI, with
no logic and no other buffer on it. The hold slack is lost to clock skew between the two registers
of a link. Of the 3,943 buffered links, none joins two registers on the same leaf net and 3,889
join registers under different clock gates. The capture clock arrives later than the launch clock
on every one of them, by a median of 29.1 ps. The chains are stitched by location after the first
global placement, before the tree is built, so a chain steps from bit to bit across the entries of
a queue or the tracker, 1.5 um apart at the median. The tree then gives each entry's clock gate a
subtree of its own, and the gates sit on different leaf buffers with different loads. The flop's
own clock to QN of 37.3 ps is left with too little to cover the skew, the 7.9 ps hold time and the
8 ps hold uncertainty, which CRPR reduces by 12.6 ps.

.. list-table:: Parts of the hold check, medians over the distinct sinks without the hold buffers' delay, in the binding scene (ps)
   :header-rows: 1
   :widths: 22 9 9 10 10 10 10 10 10

   * - Kind of path
     - Slack
     - Skew
     - Launch clock
     - Capture clock
     - Clock to Q
     - Wire and logic
     - Hold time
     - CRPR
   * - scan shift
     - 5.6
     - 29.1
     - 195.4
     - 224.5
     - 37.3
     - 0.2
     - 7.9
     - -12.6
   * - register to register
     - 3.0
     - 31.9
     - 195.4
     - 227.9
     - 32.5
     - 7.2
     - 5.4
     - -7.4
   * - register to macro
     - -6.8
     - 54.2
     - 196.8
     - 253.4
     - 33.6
     - 58.4
     - 50.0
     - -10.9
   * - from input ports
     - -22.1
     - 28.2
     - 196.1
     - 224.3
     -
     - 32.1
     - 5.7
     - 0.0

For a port the launch is the port's arrival, which the minimum input delay of 0 sets at the mean
clock arrival of the registers. The registers at the mesh and adapter inputs sit behind clock gates
and see the clock about 28 ps after that mean, which is why that group fails most and needs 2.87
buffers a sink. The register to macro group meets the SRAM model's 50 ps hold time and an SRAM
clock that arrives 54 ps after the launch, through the buffer that feeds each macro's clock pin.

The typical path of the largest group, at FF in the functional mode, is bit 114 of the mesh
egress data queue, from entry 1 to entry 4 (1.1 um apart). Without its one BUFx2 the link keeps
5.6 ps of slack, and with it 20.6 ps:

.. code-block:: text

   Startpoint: u_mesh_egress.u_data_queue.g_entry[1].value[114]$_DFF_P_
   Endpoint: u_mesh_egress.u_data_queue.g_entry[4].value[114]$_DFF_P_
      5   18.3   16.4   18.8  101.2 ^ clkbuf_3_3__f_clk_core/Y (BUFx12_ASAP7_75t_L)
      6   21.7   18.8   26.7  127.9 ^ clkbuf_leaf_14_clk_core/Y (BUFx12_ASAP7_75t_L)
      1    1.4    6.1   14.2  142.0 ^ u_mesh_egress.u_data_queue.g_entry[1].u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
                 16.9    2.2  198.0 ^ u_mesh_egress.u_data_queue.g_entry[1].value[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      2    1.3   16.6   37.7  235.6 v u_mesh_egress.u_data_queue.g_entry[1].value[114]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      1    0.6    5.2   15.1  250.8 v hold13711/Y (BUFx2_ASAP7_75t_R)
                  5.2    0.0  250.8 v u_mesh_egress.u_data_queue.g_entry[4].value[114]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      9   32.0   24.3   29.5  143.2 ^ clkbuf_leaf_13_clk_core/Y (BUFx12_ASAP7_75t_L)
      1    1.6    7.2   18.2  161.4 ^ u_mesh_egress.u_data_queue.g_entry[4].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
                 18.8    2.4  225.5 ^ u_mesh_egress.u_data_queue.g_entry[4].value[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         8.0  233.5   clock uncertainty
                       -12.6  221.0   clock reconvergence pessimism
                         9.2  230.2   library hold time
                               20.6   slack (MET)

Run and checks
~~~~~~~~~~~~~~

The run was ``make hold-split SIGNOFF_RUN=<base sign-off run>``. It writes to
``build/sizing_hold``: ``summary.txt`` with the tables, ``buffers.tsv`` with one line per buffer
(start, kind, scene, and slack per scene as built and without the buffers' delay), ``sinks.tsv``
with the parts of each sink's check, the typical path as built and without the buffers' delay, and
``report_clock_skew`` for each scene. The script was seen to fail on three bad inputs, each with
exit status 1 or 2 and its reason: a DEF that does not exist (``Hold buffers: no ...``), the placed
DEF, which holds no hold buffers (``Hold buffers: none found in .../3_place.def``), and a sign-off
folder without parasitics (``Hold split: FAIL, no .../parasitics/SS.spef``).

Not checked
~~~~~~~~~~~

- Removing a buffer's delay by annotation leaves its input pin and its wires on the net, so the
  driver's load and the wire delay stay as built. A layout without the buffers was not built or
  timed, and the area recovery that the last table suggests was not tried.
- A sink's slack without the buffers is taken with all hold buffers removed at once, so a sink
  behind two or more may need some of them.
- The timing is OpenROAD's, on the sign-off run's parasitics. The router's own timer, which
  placed the buffers, gives +8.9 ps at FF on its own extraction, against +5.8 ps here.
- The change to the shift mode's case analysis is this script's own, for OpenROAD's timer.
  ``constraints/shift.sdc`` is unchanged. The place-and-route tool's timer does not need it: the
  same script, run under that tool on the same inputs, timed all 6,011 sinks in the shift mode as
  written, so the flow's shift-mode timing covers the registers behind clock gates. The sign-off
  command's own handling of the gates was not examined.
- The split was not taken from the place-and-route tool for two reasons, both seen in that run
  (4 threads, on the inputs above). Its timing as built gave a hold slack of +6.3 ps at FF and
  +22.5 ps at SS, against the sign-off's +5.8 and +22.6, which OpenROAD's timer gives exactly. And
  it did not get past the step that takes the 8,201 buffers' delay out (32,804 annotations): it
  was stopped after 31 minutes there, where OpenROAD took under two.
- The SRAMs have a typical-only Liberty, so the register to macro figures are estimates.
- Only the base layout was analyzed.

Release 2.0
-----------

The tables above are release 1.1's base. Release 2.0's base (run record Release 2.0 runs) was
split the same way, by ``make size-classes`` and ``make hold-split`` with ``SIGNOFF_RUN`` set to the
base's folder of the clean-checkout ``make signoff`` of commit 5194c8a, before the release-bar
runs emptied it. The class list gains a first class, spare cells (instances named ``spare_*``),
ahead of the others, so the spare flops and tie cells count there and not as registers or tie
cells. The run record Recovery for release 2.0 gives the causes of each change.

.. list-table:: Placed cells of release 2.0's base by class
   :header-rows: 1
   :widths: 34 14 12 14 12 14

   * - Class
     - Cells
     - Share
     - Area (um2)
     - Share
     - Power at TT (mW)
   * - spare cells
     - 565
     - 0.9%
     - 62.2
     - 0.6%
     - 0.030
   * - registers
     - 15,689
     - 25.0%
     - 5,726.3
     - 58.4%
     - 13.355
   * - inverters beside registers
     - 3,035
     - 4.8%
     - 141.7
     - 1.4%
     - 0.648
   * - hold buffers
     - 2,604
     - 4.2%
     - 168.7
     - 1.7%
     - 0.632
   * - repair buffers
     - 7,508
     - 12.0%
     - 539.0
     - 5.5%
     - 6.342
   * - clock tree
     - 1,345
     - 2.1%
     - 313.8
     - 3.2%
     - 6.682
   * - clock gates
     - 172
     - 0.3%
     - 111.9
     - 1.1%
     - 0.354
   * - tie cells
     - 334
     - 0.5%
     - 14.6
     - 0.1%
     - 0.000
   * - logic
     - 31,479
     - 50.2%
     - 2,733.5
     - 27.9%
     - 1.189
   * - placed cells
     - 62,731
     -
     - 9,811.6
     -
     - 74.528 with the macros' 45.296

The sign-off count agrees to the cell and to the hundredth of a um2. Of the 3,035 inverters beside
registers, 2,855 follow a QN, 179 feed a D pin and one does both. As before, repair inverters are
left out of that class: 1,251 of them touch a register (655 in release 1.1). The repair buffers
are 5,788 ``rebuffer*``, 853 ``output*``, 722 ``input*`` and 145 ``load_slew*``.

.. list-table:: Hold buffers of release 2.0's base by kind of path
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Kind of path
     - Buffers
     - Area (um2)
     - Sinks
     - Per sink
     - Fail without them
   * - scan shift
     - 136
     - 8.0
     - 121
     - 1.12
     - 34
   * - register to register
     - 1,226
     - 73.9
     - 712
     - 1.72
     - 1,119
   * - register to macro
     - 562
     - 36.4
     - 340
     - 1.65
     - 433
   * - from input ports
     - 680
     - 50.4
     - 573
     - 1.19
     - 541
   * - all
     - 2,604
     - 168.7
     - 1,746
     -
     - 2,127

FF binds for 2,554 of them (98.1%). The largest group is now register to register at FF, whose
sinks lose a median of 34.6 ps to skew; its typical path ends at
``u_write_data_store.be_write_data[21]``. Without their delay the worst sink of 423 buffers would
still meet hold, 96 of them on scan links. The shift mode as written reaches 26 of the 1,986 sink
pins, for the reason given above, and the script again lifts the case analysis on the gates'
SE pins for its own timing.
