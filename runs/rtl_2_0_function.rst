Release 2.0 function run
========================

This run checks the RTL frozen at commit c7ec15e, which holds the late RetryAck check and leaves
out the two pieces of logic without function (Specification, Grant pick and reissue, and Mutants
without an effect at the ports), with the testbench that carries the check's cases. It ran the sign-off
command's function checks only, on 4 threads, in the working tree at commit 2dfca10 with ``rtl/``
and ``tb/`` unchanged:

.. code-block:: sh

   export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
   signoff run signoff/maltese_c2c.toml --only lock,design,bench,coverage,mutants \
       --out build/signoff/rtl20_function -j 4

It took about 12 minutes and ended SIGNOFF PARTIAL, as every ``--only`` run does, with all five
checks passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        16 of 16 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 696 s
           note: survivor 22 (all): rtl/c2c_response_table.v:41: u_response_table.write_enable stuck at 1 in 'write_enable && (write_line == index)', in the logic of u_response_table.g_entry[102].u_gate.enable
   figures: bench_link_gbps=67.84 bench_cycles=3288

The report's items give the rest:

.. code-block:: text

   lines     100 % (at least 90), 674 of 674 covered
   branches  98.616 % (at least 90), 285 of 289 covered; not rtl/c2c_register_block.v:279 (cond_then), rtl/c2c_register_block.v:288 (cond_then), rtl/c2c_register_block.v:297 (cond_then), rtl/c2c_register_block.v:306 (cond_then)
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The bench's 16 items are its 12 runs, each ending ``BENCH PASS``, and its checks of the clocks,
the reset and the instance. The runs ``errors`` and ``races`` hold the late RetryAck cases: a
RetryAck in the next chunk and six cycles after each kind of response of its issue, once with a
credit of its type banked, and a RetryAck beside a CompData beat of its tag in the same chunk. The
four branches left uncovered are the saturation of the four 32-bit counters of the register block,
which no run reaches.

The one surviving mutant is the response table's ``write_enable`` term of entry 102, which the
specification's Mutants without an effect at the ports shows to have no logic function. It is kept
because it holds the entry's clock gate closed between allocations. The packer's and the REQ
ingress's survivors of release 1.0 cannot be drawn any more, because their logic is gone.

.. list-table:: Function checks by RTL (at 0.980 ns)
   :header-rows: 1

   * - Figure
     - Release 1.0's RTL, base
     - Revision 1.1's patched RTL
     - RTL of c7ec15e, this run
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines, branches covered
     - 100%, 98.6%
     - 100%, 98.6%
     - 100%, 98.6%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - workload link rate, cycles
     - 67.84 GB/s, 3,288
     - 67.84 GB/s
     - 67.84 GB/s, 3,288

The first two columns come from the clean-checkout ``make signoff`` of commit 984e20f (run record
Release 1.1 runs). Revision 1.1's workload ran at 0.943 ns, so its cycle count is not comparable.

Not run here: the gate-level bench, equivalence, every layout and timing check, and the own checks.
Release 2.0's layouts are not yet built, so this run says nothing about them.
