Revision 1.1 rounds
===================

Revision 1.1 adds the late RetryAck check (Specification, Grant pick and reissue) to the routed
database of the 1.06 GHz revision (``build/eco/results/eco_final.odb``) by functional ECO, and is
timed with that revision's constraints at a core period of 943 ps. The reference is the patched
RTL (``eco/r11/rtl.patch`` applied to a copy of ``rtl/``) through the frozen synthesis script
with its settings unchanged (``build/r11/results/1_synth.v``). Each round is a script that make
runs as a stage (``make r11-rounds``), and ``eco/finish.tcl`` then fills, checks and writes the
final database (``make r11-final``). The figures of rounds 1 and 2 are from the rounds as
committed at 04b3c42, and round 3's from 124ab79, each run in the working tree on the 1.06 GHz
database of release 1.0. The clean-checkout ``make signoff`` of commit f22bbd4 ran rounds 1 and 2
again, and that of 984e20f all three, and each printed the same figures.

The patch changes the next state of two flags of each of the 160 tracker entries (``retried_r``
and ``awaiting_r``) and the accept term of a RetryAck, which three registers take
(``u_grant_pick.stage_retry``, ``retry_ack_event`` and ``rsp_error_event``). The RTL writes the
term so that it reads registers only, with no new register, so the round gates the D pin of each
of those registers with an AND of the old D net and the new term. The registers are found by the
names that synthesis keeps, and the round fails if any is missing.

Round 1: the check
------------------

``eco/r11/round_1.tcl`` adds 1,884 cells and changes 2,207 nets:

- 16 taps on the tag bits of the receive register's two slots, with both polarities of the
  response slot's tag for the select trees;
- the same-tag compare of the data slot (8 XNOR, 3 AND4) and a BUFx12f with a buffer tree to the
  160 entries;
- per entry, ``responded`` (3 cells), ``~awaiting & read`` (AND3), the late term (AO22), its
  gate with ``~retried`` (NAND2), the two AND2 at the flags' D pins, and a leaf of the responded
  tree (NAND2);
- two select trees of 159 cells each, which pick ``responded & ~awaiting`` and
  ``~awaiting & read`` of the RetryAck's tag with alternating AOI22 and OAI22 levels;
- the three AND3 and AO21 cells at the accept term's registers, and the select buffers.

Every cell of the start is held in place while the router's edit session places the new cells in free
sites and fillers next to their fan-in and routes the changed nets in detail
(``tools/eco_hook.tcl``). The route left 2 gcell edges over the detailed router's share and no
marker.

.. list-table:: Round 1, flow timing on extracted parasitics (ps; TNS is 0 wherever the slack is positive)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, slow (SS)
     - -10.7
     - -28.4
     - +24.3
     - 0
   * - func, fast (FF)
     - +255.0
     - 0
     - +8.9
     - 0
   * - shift, slow (SS)
     - +7,106.9
     - 0
     - +24.3
     - 0
   * - shift, fast (FF)
     - +7,533.8
     - 0
     - +8.9
     - 0

Changed instances: 1,884 added, none resized, moved or removed; SLVT 1,531 of 67,782 cells (2.26%),
macros and grid identical to the start (``scripts/check_eco_caps.py`` on a DEF written from
``round_1.odb`` in the clean-checkout build of f22bbd4). The netlist of the round was
proved equal to the patched RTL (the equivalence job of ``make r11-equivalence`` run by hand on
``round_1.odb``: EQUIVALENT). The round was not signed off, since its own timing missed setup.

How the round came to this form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round was run seven times in a scratch folder before it was committed. Each run took about a
minute.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Form of the round
     - Setup WNS
     - Cause and fix
   * - one select tree over the per-entry late term, same-tag term inside the leaves
     - -438.0
     - The same-tag compare (arrival 792 ps) went through the 8-level AO22 tree. The tree was
       split into register-only trees with the same-tag term joined after them.
   * - two AO22 trees, taps driving both polarities from the register's QN
     - -62.5
     - The tree levels cost 55 to 70 ps each, and the extra loads on the tag registers' QN slowed
       their own paths (``rsp_pin[7]`` QN 165 ps). AOI22 and OAI22 levels replaced AO22.
   * - the beat's DataID in each leaf
     - -236.3
     - The first review fix counted a same-chunk beat only where the read expected its DataID,
       which brought the beat's DataID to 160 leaves through a buffer tree ahead of the trees.
       The rule was narrowed to a read entry, whose fit needs no DataID.
   * - low select through the high select's buffer tree
     - -33.6
     - The low select was inverted after the high select's tree. Each polarity now has its own
       driver from a tap.
   * - same-tag term driven straight by an AND4 into 11 buffers
     - -46.0
     - 47.8 fF at the AND4's output. A BUFx12f now drives the entries' buffer tree.
   * - as committed, without holding the start's cells
     - -10.0
     - 111 cells of the start moved to make room, 16 registers among them. The committed round
       holds every start cell, and the new cells take fillers only (-10.7 ps).

The first form also failed in the sign-off command, not in the flow: each new cell and its output
net had the same name, and Yosys refuses a cell named as a wire. The nets now end in ``_out``.

Round 2: setup repair
---------------------

``eco/r11/round_2.tcl`` repairs setup on extracted parasitics with a margin of 10 ps and routes
the repaired nets again (the router's own repair of a routed database, with hold left out;
``tools/eco_hook.tcl``). It resized 25 cells, 21 of
them by a threshold swap, swapped the inputs of 8 cells of the start, and left no router
marker. One of the 25 resized cells is the round's own ``eco1_rsp_error_event`` (AO21x1 R to AO21x2
L), so the caps count 24 resized cells of the start. SLVT: 1,538 of 67,782 cells (2.27%).

.. list-table:: Round 2, flow timing on extracted parasitics (ps)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, slow (SS)
     - +11.0
     - 0
     - +24.3
     - 0
   * - func, fast (FF)
     - +255.0
     - 0
     - +8.9
     - 0
   * - shift, slow (SS)
     - +7,106.9
     - 0
     - +24.3
     - 0
   * - shift, fast (FF)
     - +7,533.8
     - 0
     - +8.9
     - 0

The round's netlist was proved equal to the patched RTL as well (EQUIVALENT). Two earlier tries of
this round failed in ways worth keeping:

- With the hold pass of the same command and the base's 5 ps hold margin, the repair inserted
  1,796 hold buffers and resized 1,074 cells, although hold was already +8.9 ps at the fast
  corner. Round 2 now repairs setup only.
- Without the flow's dont-use list, the repair chose ``xp`` cells that the flow never uses. Both
  rounds now read it.

Round 3: logic without function
-------------------------------

The specification lists, under Mutants without an effect at the ports, two changes of logic
that has no function, promised for the next functional revision: the marker term of the packer's
``take_reissue`` and ``take_issue``, and the compare of ``queue_count`` with 1 in the ``head_class``
update of the REQ ingress. ``eco/r11/rtl.patch`` now makes both, and ``eco/r11/round_3.tcl`` builds
them on round 2's database. The patched RTL's reference netlist changes with them (51,053
synthesized cells by the sign-off's count, against 51,040).

Before the round, a random-pattern compare of round 2's netlist with the new reference
(``eco/r11/cone_patch.py --compare``: every register D pin and clock-gate enable, 4,096 patterns,
scan enable at 0) found 250 of 15,934 points differing: the 113 bits of each of
``transmit_request`` and ``skid_request``, the counts and read pointers of both packer queues,
``reissue_reserved``, ``reissue_ready``, ``issue_reserved`` and ``issue_space`` of the REQ
ingress, and the six ``head_class`` registers.

- Packer. The marker register's QN and its inverter reach three gates of those cones: an AND2
  (``take_reissue``), an AND3 (its pop, with ``~skid_valid``) and an OR3 (``~take_issue``). The
  round finds them by query from the marker and the reissue queue's count registers, fails unless
  each is found exactly once, and moves each gate's marker pin to ``reissue_pending``, which the
  gate already reads. No cell is added or removed.
- REQ ingress. The new ``head_class`` value at a pop of the last entry is the queue's second
  entry, which the old cones did not compute apart from the push data. ``eco/r11/cone_patch.py``
  simulates round 2's netlist and the reference on the same patterns, walks the reference's cones
  of the six D pins, and takes every net whose pattern word the start already has (words with
  fewer than 64 ones or zeros of 4,096 are never matched); it copies the rest. The result,
  ``eco/r11/round_3_cone.tcl``, is committed with its generator, and ``make r11-cone-check``
  writes it again and compares: 47 cells, all RVT. The round adds them next to their fan-in,
  moves the six D pins, and removes the 50 gates of the old cones that then drive nothing (one
  of them SLVT).

The router placed the 47 cells in free sites with every start cell held, and routed the changed
nets: no overflow, no violation, no marker after its marker repair
(``build/r11/reports/round_3_route.txt``).

.. list-table:: Round 3, flow timing on extracted parasitics (ps)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, slow (SS)
     - +11.0
     - 0
     - +24.3
     - 0
   * - func, fast (FF)
     - +255.0
     - 0
     - +8.9
     - 0
   * - shift, slow (SS)
     - +7,075.1
     - 0
     - +24.3
     - 0
   * - shift, fast (FF)
     - +7,515.1
     - 0
     - +8.9
     - 0

After the round the random-pattern compare finds 0 of 15,934 points differing, and the
equivalence proof of the final database, whose netlist is round 3's with fill, is EQUIVALENT.
SLVT: 1,537 of 67,779 cells (2.27%). No setup repair round followed, since the func SS slack is
round 2's.

Two things failed on the way and were fixed before the round was committed:

- The generator's first form numbered a copied cell by the count of nets mapped so far, so two
  cells could take one name; the compare of the patched scratch netlist then never ended, on the
  loop that the shared names made. Cells are now numbered by the count of cells allocated.
- The caps script failed the final database on its 50 removed instances, a rule written for the
  1.06 GHz revision, which may only add, resize and move. For revision 1.1 it now counts removed
  instances in the changed share (``--allow-removed``), and its failing case runs with the option
  too.

Rounds 1 and 2 now take their shared procedures from ``eco/r11/edits.tcl``; run again after that
change, both wrote byte-identical databases.

Final database
--------------

``eco/finish.tcl`` on round 3 laid the fill again and found no router marker. Its timing equals
round 3's. ``make r11-check-caps`` against the 1.06 GHz revision:

.. code-block:: text

   ECO caps: added 1931, resized or swapped 24, moved 0, removed 50
   ECO caps: changed instances: PASS (2005 of 65908 = 3.04% of the base, at most 5.0%)
   ECO caps: removed instances: counted in the changed share (50)
   ECO caps: SLVT share: PASS (1537 of 67779 cells = 2.27%, at most 28.0%)
   ECO caps: macro placement: PASS (0 macros moved)
   ECO caps: power grid: PASS (special nets identical)

``make r11-equivalence`` proved the final netlist equal to the patched RTL (EQUIVALENT, with
``scan_en`` held at 0).

The caps script counts an instance as changed when its master or place changes, so a cell of the
start that keeps both but has a pin on another net is not in its count. Before round 3 (the
clean-checkout build of f22bbd4) 331 instances of the start had such a pin: the registers whose D
pin round 1 gates, and the 8 cells whose inputs round 2 swapped; the changed instances counted
with them were 2,239 of 65,908 (3.40%). Round 3 adds 9: the three packer gates whose pin it moves
and the six ``head_class`` registers. With the 340 such instances of the final netlist (its
instances compared pin by pin with the 1.06 GHz revision's netlist in the working tree at
124ab79), the changed instances are 2,345 of 65,908 (3.56%), still within the 5% of the
specification. The script was not changed for this, since it is also the 1.06 GHz revision's own
check of release 1.0.

Bench cases on both RTLs
------------------------

The revision's bench cases stand in the runs ``errors`` (a RetryAck 6 cycles after each kind of
response, and one with a credit of its type banked) and ``races`` (a RetryAck in the very next
chunk after each kind of response, and a RetryAck beside a CompData beat of its tag in the same
chunk). ``make r11-bench`` ran all 12 runs on the patched RTL and each passed, and
``make r11-bench-release`` ran ``errors`` and ``races`` on the release 1.0 RTL, where both failed
(run record Release 1.1 runs). A failing run stops at 30 errors, so the release 1.0 runs show the
first cases only.

Each case was therefore also run alone, by hand, on both RTLs, in the clean-checkout build of
f22bbd4: a scratch copy of the patched bench took a plusarg that skips every revision 1.1 case but
the one named, and the 27 cases of the two runs were run one at a time (54 simulations, 78 s). The
copy was not committed.

.. list-table:: Each case alone (release 1.0 RTL, then the patched RTL)
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Release 1.0
     - Revision 1.1
   * - write, RetryAck 6 cycles after its DBIDResp, a credit of its type banked
     - FAIL
     - PASS
   * - after a DBIDResp (write without and with Order), 6 cycles and next chunk: 4 cases
     - FAIL each
     - PASS each
   * - after a Comp (write), 6 cycles and next chunk: 2 cases
     - FAIL each
     - PASS each
   * - after a Comp (dataless request), 6 cycles and next chunk: 2 cases
     - PASS each
     - PASS each
   * - after a CompDBIDResp (write without and with Order), 6 cycles and next chunk: 4 cases
     - FAIL each
     - PASS each
   * - after the first CompData beat (two-beat read), 6 cycles and next chunk: 2 cases
     - FAIL each
     - PASS each
   * - after the CompData, before the ReadReceipt (ordered read), 6 cycles and next chunk: 2 cases
     - FAIL each
     - PASS each
   * - after the ReadReceipt (ordered two-beat read), 6 cycles and next chunk: 2 cases
     - FAIL each
     - PASS each
   * - beside a CompData beat that the read takes (two-beat, single-beat, ordered, other half): 4 cases
     - FAIL each
     - PASS each
   * - beside a CompData beat that is not taken (odd DataID, two writes, dataless): 4 cases
     - PASS each
     - PASS each

21 cases fail on the release 1.0 RTL, at the ports: a reissue with no grant picked, a response
past its 5-edge bound, or a transaction that never completes. The 6 that pass there pass by their
nature. A dataless request is complete at its Comp, so its tag is free when the RetryAck comes,
and release 1.0 already drops a RetryAck to a tag that holds no waiting first issue and counts it.
In the four cases of the last row the RetryAck is a first issue's and must be taken; they check
that the new check does not drop it.

Sign-off
--------

Only the final database was signed off; the rounds were judged by the flow's timing above. In the
clean-checkout ``make signoff`` of commit 984e20f (run record Release 1.1 runs), the rounds
rebuilt with the same figures as above, and ``signoff/maltese_c2c_r11.toml`` ended SIGNOFF PASS at
943 ps, 29 checks passed, ``frozen``, ``equiv`` and the goals for period, setup and hold among
them:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 372 s
   setup/func/SS 0.01712 ns (at least 0), u_tracker.u_tags_in_use.group_count[6]$_DFF_P_/QN to u_tracker.u_tags_in_use.count[7]$_DFF_P_/D
   hold/func/FF 0.005447 ns (at least 0), u_write_data_store.write_data[244]$_DFF_P_/QN to u_write_data_store.g_macro[3].u_ram.u_macro/wd_in[244]
   SIGNOFF PASS maltese_c2c_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The earlier clean-checkout build of f22bbd4, with rounds 1 and 2 only, had also ended SIGNOFF
PASS (setup +17.1 ps, hold +5.4 ps; run record Release 1.1 runs).

.. list-table:: Revision 1.1 by stage (ps; flow timing for the rounds, the sign-off command's for the final database)
   :header-rows: 1

   * - Stage
     - Setup WNS, func SS
     - Setup TNS
     - Hold WNS, SS and FF
     - Changed instances
     - SLVT share
     - Equivalence
     - Sign-off
   * - round 1
     - -10.7
     - -28.4
     - +24.3, +8.9
     - 1,884 added
     - 2.26%
     - EQUIVALENT
     - not run (setup missed)
   * - round 2
     - +11.0
     - 0
     - +24.3, +8.9
     - 1,884 added, 24 resized
     - 2.27%
     - EQUIVALENT
     - not run (a later round followed)
   * - round 3
     - +11.0
     - 0
     - +24.3, +8.9
     - 1,931 added, 24 resized, 50 removed
     - 2.27%
     - random-pattern screen 0 of 15,934 differ; proof on the final database
     - not run (the final database is judged)
   * - final
     - +17.1 (sign-off)
     - 0
     - +22.6, +5.4 (sign-off)
     - 1,931 added, 24 resized, 50 removed (3.04%)
     - 2.27%
     - EQUIVALENT (own proof and the sign-off's equiv check)
     - SIGNOFF PASS

Shift-mode setup and the fast corner, from the same sign-off run: func FF setup +254.3 ps, shift
SS setup +7,092.1 ps, hold in both modes +22.6 ps at SS and +5.4 ps at FF, TNS 0 in every scene.

The flow's shift rows cover the registers behind the clock gates. The place-and-route tool's
timer, which gives them, reached all 6,011 hold sinks of the base's hold buffers in the shift mode
as written, where OpenROAD's timer reached only 62 (run record Placed cells by class, Hold buffers
by scene and path). The scan flop's SI and D hold checks have the same hold time in both modes, so
the flow's hold figures of the two modes are alike.
