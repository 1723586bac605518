Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and each fault shown with a failing case is a row below, with its
severity, the fix now in the plan and the bench run or check that covers it.
DR1 to DR12 come from the first review and R1 to R5 from the second, which
took the fixed plan through partial transfers, ordered reads and resets. R6
to R9 come from the review of the late RetryAck check before it was built.
That review read the changed sections of the specification and the
interface and release 1.0's tracker pipeline, not the RTL change, and ran
tracker-level cases of its own in a simulator. FR1 to FR4 come from a
functional review of release 2.0's RTL, which read the Interface chapter,
the specification and the RTL and worked its cases through the RTL by hand.
FR1 and FR2 were fixed in metal in revision 2.1, on release 2.0's routed
base database, and are fixed in the RTL of release 3.0. FR3 and FR4 are
fixed in the text. R10 and R11 come from
the review of revision 2.1's change, which read only the specification, the
Interface chapter and the RTL patch, worked its cases by hand and
simulated nothing. TD1 to TD8 come from two readings of the plan's section
on the tall derivative against the requirements, the locked limits and
release 3.0's floorplan scripts and settings, before the derivative was
built; each names the run that covers it, and the run record Tall
derivative holds the figures. FR5 and FR6 are faults of release 3.0's RTL that
were seen at the ports in RTL simulation, with ``TRACKER_ENTRIES`` at 160
and 256. They are fixed in the RTL of release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A requester gets the bridge's early DBIDResp for ordered write W1
       and sends ordered write W2, the far side retries W1 and accepts W2,
       and W2 reaches the endpoint first.
     - serious
     - A write with Order set gets its DBIDResp only when the far side's is
       forwarded, and an ordered read gets the far side's ReadReceipt.
     - ``ordered``
   * - DR2
     - Two far homes each retry a request with credit type 0, and a grant
       from one reissues the other's request without a reserved credit.
     - serious
     - The far side is one retry domain whose link agent sends every
       RetryAck and PCrdGrant, stated as an integration requirement.
     - ``grants``, message model
   * - DR3
     - Chunks that each carry a write's Comp and a read beat of another tag
       need two reverse-map lookups a cycle, so by the third chunk a Comp
       misses the 5-cycle bound and the backlog grows.
     - serious
     - Responses are remapped from a 128-entry flop response table indexed
       by line, and the reverse map serves the data slot alone. A second map
       macro was not taken, because the SRAM count is fixed at ten.
     - ``responses``
   * - DR4
     - With the write beats of two requesters interleaved, the mesh write
       wins the macro that the next link beat needs, and the data slot runs
       at 0.83 to 0.91 of a beat per cycle.
     - serious
     - Each cycle the link read takes any beat of any released line whose
       macro is free, so beats of different lines interleave on the link.
     - ``workload``
   * - DR5
     - A packer that alternates request-only and data-only chunks scores
       the peak figure while moving half the traffic.
     - moderate
     - The figure takes the lowest of four per-cycle rates: mesh requests,
       mesh write beats, beats sent and beats received.
     - ``workload``
   * - DR6
     - After a core reset alone the mesh still holds credits from before
       it, the bridge hands them out again, and the mesh overruns the
       ingress queues, while the bridge's own transmit credits are lost.
     - serious
     - The mesh port carries the CHI link activation handshake in each
       direction, and the bridge's link layer starts in STOP after a reset.
     - ``core_reset``
   * - DR7
     - After a core reset a new read takes tag 0 while the old tag 0 is
       still live on the far die, and the old CompData goes to the new
       requester. Banked grants are lost as well.
     - serious
     - After a core reset the bridge sends a link reset marker and drops
       received chunks until the far side returns it, having retired every
       tag and released its reserved credits.
     - ``core_reset``, message model
   * - DR8
     - A fabric reset alone makes the core load the reset defaults in
       mid-traffic, and a core reset alone leaves the core on defaults while
       reads return the programmed values.
     - serious
     - Every register lives in the core domain, and each AHB-Lite access
       crosses by handshake.
     - ``fabric_reset``, ``core_reset``
   * - DR9
     - The ports take chunks and return credits for three core edges after
       ``rst_core_n`` falls, a reset between edges or with the clock stopped
       can be missed, and an AHB-Lite access waits through the whole core
       reset.
     - moderate
     - The reset synchronizers catch the reset asynchronously, so a reset
       between edges or with the clock stopped is never missed, and the
       domain's reset gates the port handshake outputs, so no port transfers
       while the logic behind it is in reset (R5 gives the final form). The
       core's reset state and the raw ``rst_core_n`` are synchronized into
       ``clk_fabric``, so that an access during a core reset ends with
       ERROR.
     - ``core_reset``, four-state reset simulation
   * - DR10
     - A 90 ps flop overhead holds only for SLVT scan flops and the clock
       path derate was left out, so a 780 ps stage fails even at 0.980 ns.
     - serious
     - The stage budget is about 720 ps at 0.943 ns with LVT scan flops and
       derate on data and clock.
     - placed timing run
   * - DR11
     - A 128-bit request flit and its valid bit do not fit a 128-bit slot.
     - moderate
     - The link request replaces SrcID and TxnID with the 8-bit tag and
       fits in 127 bits below the slot's valid bit.
     - ``partial``
   * - DR12
     - M8 runs parallel to the rails, so an M8 strap reaches only the rails
       beneath it and most rails are left unconnected.
     - moderate
     - The rails are fed by via stacks from the vertical M9 straps at every
       crossing with a rail of the same net, and M8 ties the M9 straps
       together.
     - signoff grid and ir checks
   * - R1
     - A partial write (Size 5 or less) sends one beat, but the plan waited
       for two beats of every write, so its data was never released and its
       tag never freed.
     - serious
     - Fixed in the plan. A request with Size <= 5 moves exactly one beat
       with DataID = {Addr[5], 1'b0}, and Size 6 moves two. Data release and
       the tag's free count the beats from Size.
     - ``partial``
   * - R2
     - An ordered read whose CompData beats all arrive before its
       ReadReceipt has its tag freed on the last beat, so the ReadReceipt
       meets a free tag, is dropped, and the requester waits for it.
     - serious
     - Fixed in the plan. Tag and line of an ordered read are freed only
       after both its ReadReceipt and every CompData beat have been
       forwarded, in either order.
     - ``ordered``
   * - R3
     - After a core reset alone the mesh's side of the link still runs
       with its old credits, and the bridge, starting in STOP, sees
       ``mesh_rxlinkactivereq`` still high and acknowledges it at once, so
       the overrun of DR6 comes back.
     - serious
     - Integration requirement that the mesh's side of this link, credits
       included, is reset whenever ``rst_core_n`` is asserted. The bridge
       holds each direction in STOP until ``mesh_rxlinkactivereq`` and
       ``mesh_txlinkactiveack`` have been seen low together at an edge
       after ``rst_core_n`` falls, the reset included, then runs the
       activation handshake, also for a mesh that raises its request at
       the first edge after ``rst_core_n`` rises.
     - ``core_reset``
   * - R4
     - After a core reset the far side still waits for write beats that the
       bridge lost, so those tags never retire, the far side never returns
       the marker, and the link stays down.
     - serious
     - Integration requirement that on the marker the far link agent itself
       supplies every write beat it still awaits as cancelled data, so that
       every tag retires, and then returns the marker. The bridge keeps the
       mesh link in STOP until the marker is back.
     - ``core_reset``
   * - R5
     - With the ports gated straight from the asynchronous synchronizer
       stage, a reset that falls just before an edge reaches the handshake
       outputs and thousands of synchronous reset inputs on an untimed path,
       so a credit or valid can drop inside the partner's setup window.
     - moderate
     - Fixed in the plan. Two plain flops follow the two asynchronous ones.
       The last one resets the domain, and five copies of it, one beside
       each unit that drives port handshake outputs, gate those outputs.
       Ports therefore stop on the second edge after the reset falls, and
       transfers at the first two edges are taken and then lost. The reset
       is still caught between edges and with the clock stopped, and
       ``test_mode`` selects the raw pin for the domain's reset.
     - ``core_reset``, four-state reset simulation
   * - R6
     - Release 1.0 takes a RetryAck of tag 0 and the only CompData beat of
       that read in one chunk. The entry completes and is freed at the next
       edge while the grant pick still holds it waiting. Tag 0 then goes to
       a new write, and the next PCrdGrant of the RetryAck's type reissues
       that write with AllowRetry clear while its first issue is still in
       flight. A write's RetryAck taken in the chunk after its CompDBIDResp
       ends the same way once its beats leave.
     - moderate
     - The late RetryAck check closes both paths: with the check and the
       same-chunk bypass, an entry that waits can no longer complete. The
       outcome in release 1.0, which lacks the check, is stated in the
       specification's History of releases with its requirement on the far
       side.
     - ``races`` (a read's RetryAck beside its only CompData beat, a
       write's RetryAck in the chunk after its CompDBIDResp), ``errors``
       (a RetryAck six cycles after a write's CompDBIDResp and after a
       read's first beat)
   * - R7
     - The first text said that release 1.0 takes any RetryAck that follows
       a response as for a first issue. After a dataless Comp, the last beat
       of a read or the last response of an ordered read, the entry is
       already complete, and release 1.0 drops the RetryAck and counts it.
     - minor
     - Fixed in the text. Release 1.0 takes such a RetryAck only while the
       entry is not complete.
     - ``errors`` (a RetryAck six cycles after each kind of response)
   * - R8
     - The first rule let any same-tag CompData beat in the RetryAck's chunk
       count as taken first. A write's RetryAck beside a stray CompData beat
       is then dropped with the beat, the far side's PCrdGrant is banked, and
       the write holds its tag and line until a core reset.
     - minor
     - The bypass now counts the beat only for a read entry. A write or
       dataless entry drops the beat and takes the RetryAck. A read that
       gets a beat it does not expect beside its RetryAck still drops both,
       which the specification states.
     - ``races`` (a write's and a dataless request's RetryAck beside a
       CompData beat of its tag, and a read's beside a beat that does not
       fit)
   * - R9
     - With a credit of type 6 banked, a write takes its DBIDResp and then a
       RetryAck of type 6 in the next chunk. Retry and reissue and Banked
       grant said that the RetryAck takes the banked credit, while Opcodes
       said that it is dropped and the credit stays banked.
     - minor
     - Fixed in the text. Retry and reissue and Banked grant now apply to a
       RetryAck that fits its entry, as given in Opcodes.
     - ``errors`` (case with a banked credit)
   * - FR1
     - With the inbound link in RUN, ENABLE 1 and the bridge idle, the mesh
       holds 8 REQ and 8 DAT credits. Software clears ENABLE while STATUS
       shows no tags in use, and the mesh then sends five WriteNoSnpFull on
       REQ credits it already holds. Allocation has no ENABLE term, so each
       write takes a tag and gets DBIDResp, but the ten beats need more than
       the 8 DAT credits at the mesh, and release 2.0 hands out no DAT
       credit while ENABLE is 0. The last write never completes and keeps
       its tag until ENABLE is set again or a core reset. A deactivation
       and new activation of the inbound link do not release it, and the
       rule on STATUS cannot prevent it.
     - serious
     - Fixed in metal in revision 2.1 and in the RTL of release 3.0.
       ENABLE withholds REQ credits only, so every accepted write gets DAT
       credits for its beats. A DAT flit that matches no waiting write is
       already dropped and counted. The Interface chapter keeps the rule on
       clearing ENABLE, with its limit, for releases 2.0 and earlier alone.
     - ``enable_stall``, a second test of ``registers`` (fails on release
       2.0's RTL, passes on revision 2.1's RTL and netlist)
   * - FR2
     - The check that the mesh holds no credit is registered from the credit
       counts before the same cycle's handout. In the cycle in which the
       registered ``mesh_rxlinkactivereq`` first reads low, with the inbound
       direction still in RUN, the bridge hands out a credit while the mesh
       holds none. The check passes, the direction goes through DEACTIVATE
       to STOP, and ``mesh_rxlinkactiveack`` falls with a credit at the
       mesh, against the Link activation table. The next activation hands
       out 7 credits of that kind, and the next DEACTIVATE never ends before
       a core reset.
     - serious
     - Fixed in metal in revision 2.1 and in the RTL of release 3.0. The
       check also needs no credit of either kind handed out in the same
       cycle.
     - ``deactivate_race``, a second test of ``races`` (fails on release
       2.0's RTL, passes on revision 2.1's RTL and netlist)
   * - FR3
     - REISSUES counts a reissue at the request store's read, not when it
       is sent, while the Interface chapter said that it counted reissues
       sent on the link. With ``d2d_tx_ready`` held low, REISSUES runs
       ahead of the reissues that have left.
     - minor
     - Fixed in the text for both releases. Registers in the Interface
       chapter states when the count is taken and that it leads by at most
       5, as read in the RTL of the packer, the tracker and its reissue
       queue. Up to 3 counted reissues wait in the store read and the
       packer's queue of reissues, whose room is reserved when the read
       starts, and the skid and transmit registers hold one each. No metal
       change, because the count agrees again once the adapter takes the
       chunks, and a change there adds risk for no function.
     - none, a text correction
   * - FR4
     - The Interface chapter contradicted itself on an AHB access that waits
       when a core reset starts. Core reset alone gave OKAY when the core
       served it at the first two ``clk_core`` edges after ``rst_core_n``
       fell, and Ordering and races gave ERROR.
     - minor
     - Fixed in the text for both releases. An access that the core serves
       at the first two ``clk_core`` edges after ``rst_core_n`` falls ends
       OKAY or with ERROR, because the constraints set no order between the
       fall's path and the acknowledge's path into ``clk_fabric``, and its
       effect is lost in the reset. The chapter states both outcomes.
     - none, a text correction
   * - R10
     - The review of revision 2.1's patch worked FR1 and FR2 through it by
       hand and found both fixed in every case it built, with no live-lock,
       since neither credit term can be 1 outside RUN. It found that the
       new terms of ``credits_home`` change nothing with a mesh that keeps
       its request high until it sees the acknowledge: once DAT credits
       ignore ENABLE, the DAT count is at least 1 in every RUN cycle after
       the first, so the check already fails in the cycle that FR2 names.
     - moderate
     - Kept, as FR2's fix. The terms hold the rule of the Link activation
       table on their own, for a mesh that drops its request before the
       acknowledge and for any later change that gates DAT credits again.
       A mutant of the terms survives every bench run that keeps to the
       handshake, and the Specification's mutant list says so.
     - ``deactivate_race`` fails on release 2.0's RTL, and no run tells the
       terms apart on the fixed RTL
   * - R11
     - The same review found a stall outside ENABLE, unchanged from release
       2.0. A mesh that lowers ``mesh_rxlinkactivereq`` while it owes the
       beats of accepted writes beyond the DAT credits it holds gets no new
       DAT credit in DEACTIVATE, so those writes keep their tags until the
       mesh activates the link again.
     - low
     - No change to the design. The Integration notes require the mesh to
       send every beat it owes before it deactivates, or to activate the
       link again to send them.
     - none, an integration requirement
   * - TD1
     - The four write-data macros are 33.25 um wide each, 133 um side by
       side, and the tall core is 116.64 um wide, so the base's single row
       of macros along an edge cannot be placed.
     - serious
     - The macros stand as two pairs, each pin edge facing a channel of
       standard cells. Three arrangements were designed (A, B, C) and C was
       chosen from placed and globally routed timing at 943 ps and the
       congestion (Specification, Floorplan, Tall derivative).
     - The floorplan check places every macro at its place, inside the
       core and clear of the others, and fails a macro mirrored, moved
       and overlapping another (``make FLOORPLAN=tall check-floorplan-fails``);
       the record gives each arrangement's placed and global-route figures
   * - TD2
     - The base's core turned on end is 291.384 um tall, 539.6 pairs of
       0.54 um rows, so the flow would round the height and miss the
       outline it was given.
     - moderate
     - Core 116.640 by 291.600 um (540 pairs), die 118.80 by 293.76 um,
       34,898.7 um2, height 2.47 times the width.
     - The outline check on the derivative (die area 34,898.7 um2, die
       height over width 2.47, core 2.50) and the die-area and ratio goals
       of both its sign-off configurations
   * - TD3
     - The plan did not say which half each flow crosses, so a store
       placed by unit alone could sit in the other flow's half and double
       its wires.
     - moderate
     - The transmit flow crosses the north half and the receive flow the
       south half; the write-data, byte-enable and request stores stand in
       the north half and the reverse map in the south half.
     - The record's wire length (613,226 um routed against the base's
       692,620 um) and worst classes beside the base's
   * - TD4
     - Building the derivative in the same commit could move the released
       base unseen, since every stage wrote one results folder that the
       speed grade starts from.
     - serious
     - ``FLOORPLAN`` chooses the settings file and gives the derivative
       its own build folder (``build/tall/``); the base's settings moved
       unchanged into ``flow/settings/floorplan_base.tcl``.
     - The base's and the speed grade's DEF and GDS built from the new
       commits equal release 3.0's by SHA-256, recorded in the run record
   * - TD5
     - Stacked write-data macros could leave a 256-bit bus to cross each
       macro on M6 alone, as in the base, where 256 nets over 192 M6 tracks
       reached 121% to 122% at global route.
     - serious
     - Each arrangement's nets over each macro and along each channel
       were counted before placement (``scripts/macro_crossings.tcl``):
       A and C cross no RAM, with 769 nets along their shared channel
       against 1,159 vertical tracks (66%); B crosses its RAMs at 149% of
       the M6 tracks of their pin band, as the base does.
     - That count beside each arrangement's global-route overflow in the
       record (A 52 edges, B 10, C 10; the base 16)
   * - TD6
     - The IR sources were the base's bump sites, in the shared sign-off
       settings at x up to 273.78 um, outside a 118.8 um die, and included
       files cannot override each other.
     - serious
     - The sources stand in one file per outline:
       ``signoff/maltese_c2c.power.toml``, the base's unchanged, and
       ``signoff/maltese_c2c_tall.power.toml``, written by
       ``make power-sources FLOORPLAN=tall`` (3 columns 38.88 um apart, 7
       rows 41.66 um apart).
     - The derivative's IR check in both of its sign-off runs
   * - TD7
     - The base's spare grid of 8 by 2 tiles spreads the spares badly on
       the tall core: tiles of 14.6 by 145.8 um, up to 73 um from a
       cluster.
     - moderate
     - The grid turns with the outline (2 by 8), and the rule gives 16
       grid clusters and the 5 focus clusters, 605 cells.
     - ``scripts/spare_reach.py`` on the routed DEFs: farthest cell 65.9 um
       from a cluster (base 92.8 um), mean 20.0 um (base 19.7 um)
   * - TD8
     - The plan's edge pin counts were wrong: the west edge holds 948
       pins and the east edge 1,028, not 951 and 1,025.
     - moderate
     - Corrected in the plan; the floorplan check takes its counts from
       the port list and fails any port without an edge.
     - The floorplan check on the derivative: 948 west, 1,028 east and 131
       north pins, every port on its edge in order
   * - FR5
     - After a core reset the mesh, reset with the bridge, raises
       ``mesh_rxlinkactivereq`` at one of the first four ``clk_core``
       edges after ``rst_core_n`` rises and keeps it high. The bridge
       samples the two mesh inputs only after its domain reset, from copies
       reset high, so it never sees them low together, and both directions
       stay in STOP for good.
     - serious
     - Fixed in the RTL of release 4.0. The inputs are sampled at every
       edge, the reset included, the first edge of each reset drops what
       was seen before it, and a low pair at any later edge ends the hold
       once the marker is back.
     - ``early_activation``, a second test of ``core_reset`` (fails on
       release 3.0's RTL for k = 1 to 4 and after a short pulse)
   * - FR6
     - With the adapter stalled, a write's entry completes when its last
       beat is read from the write-data store, while the beat still waits
       in the packer. Its tag is offered again, and a new request's first
       issue on it leaves on the link before or beside the old write's last
       beat, so the far side can take that beat as the new request's data.
     - serious
     - Fixed in the RTL of release 4.0. The packer reports each write beat
       as the adapter takes its chunk, and the entry's sent flags, on which
       it completes, are set from that. Tag and line are freed together,
       so both wait for the adapter.
     - ``write_tag_reuse``, a second test of ``tags``, and the reference
       model's tag reuse check in every run (fails on release 3.0's RTL in
       ``tags``, ``random`` and ``races``)

Two smaller points went into the plan without a row. The reverse map's
model states what a read returns when the same word is written in the same
cycle (the old word). The 7-cycle reissue bound counts from the RetryAck
when its grant arrived first.

