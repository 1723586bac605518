Release 4.0
===========

Release 4.0 mends two faults of release 3.0's RTL (Design review FR5 and FR6) and builds every
database again from the mended RTL: the base, signed off at 980 ps and 943 ps, the 1.10 GHz speed
grade made from it by the same timing ECO round, signed off at 909 ps, and the tall derivative,
signed off at 980 ps and 943 ps. The flow, constraints, limits and floorplans are release 3.1's.
This record gives the two faults, the bench cases and models that show them, the layouts against
release 3.0's and 3.1's, and the sign-off runs. Each section names the run that made its figures.

The two faults
--------------

**FR5, the mesh link after an early activation request.** ``c2c_mesh_link`` registered
``mesh_rxlinkactivereq`` and ``mesh_txlinkactiveack`` only after the core domain's reset had
ended, and reset both copies high so that the value held through the reset would not read as a
stopped mesh. The STOP hold ended only on a low pair seen by those copies. A mesh that is reset
with ``rst_core_n`` and raises its request at one of the first four ``clk_core`` edges after
``rst_core_n`` rises, as CHI lets a transmitter in STOP do, was therefore never seen stopped: both
directions stayed in STOP and the bridge took no request until the next core reset. With the
request raised after the fifth edge the link came up.

The inputs are now registered at every edge, the reset included. The reset synchronizer flags the
first edge of each reset (``reset_start``, from its third stage, one edge ahead of the domain
reset), and that edge drops what was seen before the reset and keeps its own sample. A low pair at
any later edge, in the reset or after it, ends the hold once the marker is back. The flag sits one
stage ahead of the domain reset so that a pulse shorter than a cycle, for which the first edge
after the rise is the only edge that sees the mesh in its reset, still counts.

**FR6, a write's tag offered again before its beats leave.** ``c2c_tracker`` set an entry's sent
flags when the line release read a beat from the write-data store into the packer. With
``d2d_tx_ready`` low the beat then waited in the packer's data queue, skid register or transmit
register while the entry completed on its forwarded Comp, and two cycles later its tag was offered
to the next request. First issues reach the request slot through a queue of their own, so a new
request's first issue on the tag left on the link before or beside the old write's last beat, and
the far side could take that beat as the new request's data.

The packer now reports each write beat as the adapter takes its chunk (``data_sent``, with the
beat's tag and DataID bit from the transmit register), a fourth tag decode in the tracker sets the
entry's sent flags from it, and a write completes on those flags. The flags of beats read from the
store are kept apart (``fetched_r``) for the line release's pick. Tags and lines are freed
together, so both wait for the adapter. The tag is offered again two cycles after the take of the
last beat, as the Specification's Allocation section states. ``d2d_tx_ready`` now also reaches the
320 sent flags through the decode; at sign-off the worst such path has +82.8 ps at 980 ps, behind
the skid register's clock gate enable (+73.9 ps), both from the same pin.

Both changes are in commit 4abcbfa. The workload still moves one transfer per cycle on every
channel: the bench's workload run gives 67.84 GB/s in Verilator, as before, and 67.81 GB/s in the
simulator (67.84 before), one data beat fewer in its 2,000-cycle window.

Bench cases and models
----------------------

Two cases join the bench as second tests (commit ecb8cb9), so the bench keeps its twelve runs:

* ``early_activation`` (``+test=core_reset +also=early_activation``). A core reset with the mesh
  reset alongside, and the mesh's request raised just after edge k from the rise, k = 1 to 5, and
  once more after a pulse shorter than a cycle. Both activation outputs must be high by the third
  edge after the later of the marker's return and the low pair.
* ``write_tag_reuse`` (``+test=tags +also=write_tag_reuse``). The transmit stall case of FR6, from
  an idle bridge and with every other tag held by reads, so that the new write must take the old
  write's tag. Its first issue must leave two or more edges after the chunk with the old write's
  last beat.

The reference model now fails, in every run, a first issue or a local DBIDResp on a tag whose write
still has a beat to send, a first issue in the same chunk as that beat, and a reuse within two edges
of the freeing event. It records the mesh inputs seen low together from the start of a core reset
on, and the bench's STOP hold check reads that record in place of its own flag, which counted only
edges out of reset and so would have failed the mended RTL. That check is also judged only once
the core domain has entered reset, since after a pulse shorter than a cycle the ports still run at
the first two edges. The random run adds about 70 long transmit stalls of 2 to 24 cycles; without
them seed 1 did not show FR6.

.. list-table:: Bench on release 3.0's RTL (83acd8b) and on the mended RTL, in the simulator
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Release 3.0's RTL
     - Mended RTL
   * - ``core_reset`` + ``early_activation``
     - FAIL: link held in STOP for k = 1 to 4 and after the short pulse
     - PASS, both directions in RUN 4 edges after the marker for every k
   * - ``tags`` + ``write_tag_reuse``
     - FAIL: N's first issue on tag 0 one edge before W's last beat
     - PASS, N's first issue on T 7 edges after W's last beat
   * - ``random`` (seed 1)
     - FAIL: a first issue in the same chunk as the last beat on its tag
     - PASS
   * - ``races`` + ``deactivate_race``
     - FAIL: a first issue one edge after the event that freed its tag
     - PASS
   * - the other eight runs
     - PASS
     - PASS

``make bench-fails`` now applies four patches from ``tests/cases/`` to copies of the RTL, the old
mesh link inputs, a beat counted as sent at the store read, a STOP hold that ignores the mesh and
the existing dropped second beat, and passes only when each expected run fails with its expected
error; it passed. One bench fix followed from the sign-off command's bench at 909 ps (commit
c7206c5): the second power-up of ``tags`` brought the link up before the fabric domain left its
reset, and the bench's own check failed its first STATUS poll, so the poll now waits for the
fabric domain. The workload's cycle counts did not change (3,288 at 980 ps, 3,299 at 943 ps,
3,308 at 909 ps).

The message model (Protocol models chapter) now holds the packer's data queue between the store
and the link and frees a write's tag only when every beat has been sent; its new fault switch
``FAULT_SENT_AT_STORE_READ`` fails the new check "a tag is free only when no beat of its write waits
to leave" (commit 20ad788). ``make model``: messages 2,928,673 states in 205 s, tracker_pipeline
374,379 states in 157 s, both pass; ``make -C model broken``: all nine switches fail their model.
The STOP hold after a core reset is not modelled, since it needs the clock edges through the
reset.

Coverage and mutants (``signoff run --only coverage,mutants`` on the mended RTL with the new
bench): lines 100% (676 of 676), branches 98.6% (287 of 291, the same four of
``c2c_register_block``), mutants 29 of 30 and 19 of 20. The mend moved the draw. The survivors are
the response table's ``write_enable`` term (Specification, Mutants without an effect at the ports)
and a new control mutant in the tracker's allocation load of entry 159, which changes no output
(the same section). The earlier bench left a third, ``'!rx_request' stuck at 0`` in the mended
``mesh_stopped`` term, which the short-pulse round of ``early_activation`` catches.

Layouts
-------

``make`` built both floorplans from the mended RTL with release 3.1's flow (working tree of
a3f3532, and the same files again in the clean checkouts below). Synthesis gives 52,554 cells
(52,000 recorded before), and the layout holds 16,005 flops; the mend adds the 320 sent flags of
the 160 entries. Flow figures at 943 ps:

.. list-table:: Flow timing at 943 ps, slow corner (flow extraction after routing)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Base, release 4.0
     - Base, release 3.0
     - Tall, release 4.0
     - Tall, release 3.1
   * - Placement, ideal clocks
     - -28.1 ps
     - not recorded
     - -51.6 ps
     - not recorded
   * - Clock tree, after repair
     - +32.1 ps
     - not recorded
     - +31.0 ps
     - not recorded
   * - Global route, after repair
     - +18.8 ps, 43 overflow edges
     - +21.9 ps, 16 edges
     - +25.3 ps, 16 edges
     - +24.1 ps, 10 edges
   * - Final, extracted
     - +25.4 ps, hold +5.0 ps
     - +27.3 ps, hold +5.2 ps
     - +40.9 ps, hold +7.2 ps
     - +34.2 ps, hold +8.5 ps
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - Placed cells
     - 64,551
     - 63,490
     - 65,965
     - 65,455
   * - SLVT share
     - 3.8%
     - 2.43%
     - 4.3%
     - 3.81%

The placement figures are before repair; the worst endpoints there are the tracker's event
registers (base) and the line release's pointers into the stores (derivative), both repaired by
the clock tree stage. The outline, pins, pin order, macro places and bump sites are unchanged: the
pin tables written from the new routed DEF files (``make pin-order``) equal the committed ones,
and the floorplan check passes on the derivative. The base carries 565 spares in 19 clusters and
the derivative 585 in 20 (605 in 21 before), placed again by the same rules.

The speed grade: round 0 timed the new base at 909 ps on the flow's extraction at -8.7 ps (release
3.0: -6.7 ps), and ``eco/round_1.tcl``, unchanged, repaired it to +20.7 ps (+20.9 ps after fill).
``make eco-check-caps``: 192 of 64,561 instances changed (0.30%, at most 5%): 141 resized or Vt
swapped, 1 moved and 50 with only their pins swapped; SLVT 3.88%; no macro moved and the grid
unchanged. The equivalence proof of the speed grade's netlist: EQUIVALENT. No ECO script or metal
patch was set aside, since round 1 is the same script on the new base.

Own checks on both floorplans (``make floorplan-checks``): scan shift through all 16 chains
(15 of 1,062 or 1,063 flops and 68 on ``clk_fabric``), four-state reset, SLVT share, outline,
retimed list (62 groups, written again from the new synthesis in commit a3f3532), the derivative's
floorplan check and its equivalence proof (EQUIVALENT), each also seen to fail on its bad input.

The build is repeatable: the clean checkout of a3f3532 gave the same SHA-256 as the working tree
for every DEF and GDS:

.. code-block:: text

   e9a80066...  flow/results/6_final.def       22b01a4f...  flow/results/6_final.gds
   9a638c5b...  eco/results/eco_final.def      e02d69db...  eco/results/eco_final.gds
   f522f6a4...  tall/flow/results/6_final.def  02602397...  tall/flow/results/6_final.gds

Sign-off runs
-------------

The base's two configurations were signed off with ``--record`` in a clean checkout of a3f3532
(build under ``build/``), side by side with ``-j 7``: SIGNOFF PASS on both, 28 checks each
(``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable).
Their runs took about 77 and 72 minutes; the timing audit (``sdc``, ``constrained``, ``exceptions``)
took about 70 minutes and ``rtl`` 77.

.. code-block:: text

   maltese_c2c       SIGNOFF PASS  setup +73.9 ps, hold +5.6 ps at 980 ps; 106.3 mW; IR 2.46% VDD, 2.37% VSS
                     rtl: 9,189 of 29,587 compare points rest on 20,000 random cycles
                     drc: 72,595 markers in 18 rules that stock blocks break too, not judged
   maltese_c2c_1g06  SIGNOFF PASS  setup +36.9 ps, hold +5.6 ps at 943 ps; 109.1 mW; IR 2.51% VDD, 2.43% VSS

Those runs used the bench before commit ecb8cb9, whose workload run is unchanged by the new cases
(the same cycle counts), so their figures stand for the new bench; their mutant check caught 28
of 30 and 19 of 20, with ``'!rx_request' stuck at 0`` among the survivors, which the new bench
catches. The derivative's two configurations and the speed grade were recorded with
``signoff run --record --only bench,size,placement,routing,power,timing -j 4`` on the working
tree's layouts, which equal the clean checkout's:

.. code-block:: text

   maltese_c2c_tall       setup +93.4 ps, hold +6.1 ps at 980 ps; 103.9 mW
   maltese_c2c_tall_1g06  setup +56.4 ps, hold +6.1 ps at 943 ps; 106.6 mW
   maltese_c2c_1g10       setup +31.2 ps, hold +5.7 ps at 909 ps; 112.0 mW
                          bench FAIL on the bench before c7206c5: the second power-up of
                          tags polled the fabric before its reset ended

**Release run.** In a fresh clean clone of c7206c5 beside the locked folder (build under
``build/``), ``make FLOORPLAN=base floorplan-build`` and ``make FLOORPLAN=tall floorplan-build``
ran side by side and then each floorplan's ``floorplan-checks`` (all passed, the equivalence
proofs EQUIVALENT). The clone was brought to bea1bfa, which adds the base's and the derivative's
figures to ``runs/signoff.csv`` and the pictures, and ``make signoff-only SIGNOFF_ARGS=--release
SIGNOFF_PARALLEL=3 SIGNOFF_CORES=5 SIGNOFF_STAGGER_S=300`` started. Commit 1ae6525, which adds only
the speed grade's figures, was pulled into the clone 15 minutes later, before the speed grade's
run started, so every record check read 1ae6525's file. The run took 193 minutes. Three runs at a time kept the whole within the session;
a 16 GB swap file guarded the memory, and up to 6 GB of it was used. Every DEF and GDS equals the
hashes above. All five ended SIGNOFF PASS with the release bars:

.. code-block:: text

   maltese_c2c            SIGNOFF PASS  29 checks, record 17 of 17; setup +73.9 ps, hold +5.6 ps; IR 2.46% / 2.37%
   maltese_c2c_1g06       SIGNOFF PASS  29 checks, record 17 of 17; setup +36.9 ps, hold +5.6 ps; IR 2.51% / 2.43%
   maltese_c2c_tall       SIGNOFF PASS  29 checks, record 18 of 18; setup +93.4 ps, hold +6.1 ps; IR 2.44% / 2.31%
   maltese_c2c_tall_1g06  SIGNOFF PASS  29 checks, record 18 of 18; setup +56.4 ps, hold +6.1 ps; IR 2.50% / 2.37%
   maltese_c2c_1g10       SIGNOFF PASS  30 checks (frozen 6 of 6, 0 changes), record 17 of 17;
                          setup +31.2 ps, hold +5.7 ps; 112.0 mW; IR 2.56% / 2.49%
   mutants (each)         29 of 30, 19 of 20 (the response table's term and the tracker's
                          allocation load of entry 159 survive)
   rtl                    9,189 of 29,587 points (base) and 9,195 of 29,557 (derivative, speed
                          grade) rest on 20,000 random cycles
   drc                    72,595 (base), 67,050 (derivative) and 72,586 (speed grade) markers in
                          18, 19 and 18 stock rules, not judged
   not applicable in all five: rebuilt, antenna (the kit has no rules), levels, faults; frozen in the
   four that freeze nothing

The new bench ran in every configuration's ``bench``, ``coverage``, ``mutants`` and ``gatesim``
(the bench on the synthesized and final netlists from four starts each).

CI (``.ci/run``) in a clean clone of b9e0807 with an empty HOME, at low priority beside the release
run: 6 passed, 0 failed, 2,607 s. Its failure-case step now includes ``make bench-fails``, whose four
faults each failed as expected.

What was not run or not judged: the DRC deck ran on 72 of the die's 360 windows and its markers in
the stock rules are not judged, and their rules were not compared one by one with release 3.0's;
the speed grade was not simulated at 909 ps (its throughput is scaled from the bench at 1.06 GHz);
the placed cells by class were not counted; figures through the SRAMs are estimates.
