Specification
=============

Maltese-C2C bridges CHI requests from the local mesh to the far die over a
512-bit die-to-die stream. Each compute die carries four of them, one for
each die-to-die link. The bridge sends every request speculatively with
AllowRetry set and without holding far-side credits. When the far side has
no room it answers RetryAck and later sends a PCrdGrant of the same credit
type, and the bridge then reissues the request from its own request store
with AllowRetry clear. Responses and read data come back by link tag, and
the bridge restores the requester's source and transaction IDs before they
leave on the mesh.

The block is one flat level in ASAP7 with about 48,000 placed cells and ten
SRAM macros. The base revision is designed to close at 1.02 GHz, and the
second revision to reach 1.06 GHz by timing ECO on the routed base
database. Every limit applies to this
one level.

What you see at the ports and registers, with every field, flow, bound and
race, is stated in the Interface chapter.

Design overview
---------------

Per cycle the bridge takes one request and one write-data beat from the
mesh and moves one 64-byte chunk in each direction. A request that the mesh
sends against a credit waits in the REQ ingress queue until a link tag is
free and, for a write, a dataless request or an ordered read, a line as
well. At allocation the bridge writes the request into the request store,
the requester's IDs into the reverse tag map and, where the request has a
line, into the response table. The first issue goes straight to the packer.

Write beats go into the data line of their tag, and leave on the link once
the far side has answered with DBIDResp and every expected beat is in. The
far side's responses come back in the response slot of each received chunk
and are remapped through the response table. Read data comes back in the
data slot and is remapped through the reverse map. Each slot has its own
lookup every cycle, so neither waits for the other.

RetryAck sets an entry waiting on its credit type. PCrdGrant picks one
waiting entry of that type round-robin, clears it in the same cycle and puts
it on the reissue queue. A grant that finds no waiting entry is banked for
its type and taken by the next RetryAck of that type.

Units
-----

Each unit is a module ``c2c_<name>`` in its own file. The instance names in
the top are fixed, because the floorplan scripts find macros and regions by
them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Instance
     - Job
   * - mesh ingress
     - ``u_mesh_ingress``
     - Takes REQ and DAT flits against the credits it has handed out and
       holds them in two 8-entry flop queues. Returns credits and runs the
       inbound link activation.
   * - tag allocator
     - part of ``u_tracker``
     - Picks a free tag and, where needed, a free line, and marks both used
       in the same cycle.
   * - tracker
     - ``u_tracker``
     - Keeps each entry's state in flops, takes RetryAck, PCrdGrant,
       DBIDResp, Comp, ReadReceipt and CompData, makes the grant pick and
       banks unmatched grants.
   * - request store
     - ``u_request_store``
     - Link requests for reissue.
   * - write-data store
     - ``u_write_data_store``
     - Write beats by line.
   * - byte-enable store
     - ``u_byte_enable_store``
     - Byte enables by line.
   * - reverse tag map
     - ``u_reverse_map``
     - Requester IDs by tag, for read data.
   * - response table
     - ``u_response_table``
     - Requester IDs in flops by line (128 entries), for responses to
       writes, dataless requests and ordered reads.
   * - packer
     - ``u_packer``
     - Fills each transmit chunk from a request slot and a data slot and
       drives the adapter.
   * - unpacker
     - ``u_unpacker``
     - Splits each received chunk into its response slot and data slot.
   * - mesh egress
     - ``u_mesh_egress``
     - Sends local DBIDResp and Comp, remapped responses and remapped read
       data against the mesh's credits. Runs the outbound link activation.
   * - register block
     - ``u_register_block``
     - AHB-Lite slave on ``clk_fabric``. The registers and counters it
       serves live in the core domain behind a request and acknowledge
       handshake.
   * - reset synchronizers
     - ``u_core_reset_sync``, ``u_fabric_reset_sync``
     - One for each domain.

SRAMs are instantiated only inside the wrappers ``c2c_regfile_128x64`` and
``c2c_ram_64x256``, clock gates only inside ``c2c_clock_gate``, and
synchronizers only inside ``c2c_sync`` and ``c2c_reset_sync``. Every flop is
reset synchronously except in the reset synchronizers.

Pipelines
---------

Cycles are counted in clock edges from the edge at which the received chunk
is taken at the pins, with the adapter and the mesh accepting. For a grant
that overtook its RetryAck they count from the RetryAck. The two bounds come
from the product's remote-memory latency budget.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Grant to reissue (at most 7)
     - Remote response to local response (at most 5)
   * - 1
     - Received chunk registered at the pins.
     - Received chunk registered at the pins.
   * - 2
     - Grant type and valid registered beside the tracker.
     - Response: flit remapped from the response table and registered.
       Data: lookup address sampled by the reverse map.
   * - 3
     - Grant pick. Winner registered and its waiting bit cleared.
     - Response: flit registered at the mesh output pins. Data: remapped
       flit registered beside the map.
   * - 4
     - Request store samples the winner's address.
     - Data: flit registered at the mesh output pins.
   * - 5
     - Request read out and registered with AllowRetry clear.
     - Spare, for the distance from the map to the egress.
   * - 6
     - Transmit chunk registered at the pins.
     - 
   * - 7
     - Spare, for the distance from the store to the packer.
     - 

The grant pick is a one-cycle loop across all entries: the winner is picked
and cleared in the cycle the grant reaches the tracker, so a grant in the
next cycle never picks it again. The tag free list has the same shape. A
forwarded response takes TXRSP ahead of the bridge's own DBIDResp, and at
most one arrives per cycle, so it never waits.

A first issue leaves the REQ queue into allocation, which writes the
request store, the reverse map and, where needed, the response table in the
same cycle and hands the link request to the packer. A reissue takes the
request slot ahead of a first issue. A mesh write beat is registered at the
pins and written into its macro on the next edge, and always wins its
macro. Each cycle the link read takes any beat of any released line whose
macro is not being written.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 6 38 22

   * - Store
     - Macro
     - Count
     - Organisation
     - Use per cycle
   * - request store
     - ``fakeregfile_128x64`` (two-port)
     - 4
     - 256 entries of 128 bits in two banks of two halves. Entry T is at
       address T[6:0] of bank T[7], bits [63:0] in one macro and [127:64] in
       the other. Each entry holds the link request (127 bits).
     - One write at allocation, one read for a reissue.
   * - write-data store
     - ``fakeram7_64x256`` (single-port)
     - 4
     - 128 lines of 64 bytes. Beat k (DataID[1]) of line L is in macro
       {L[0], k} at address L[6:1].
     - One beat written from the mesh, one beat read for the link, never in
       the same macro.
   * - byte-enable store
     - ``fakeregfile_128x64``
     - 1
     - 128 lines of 64 enables at address L. Beat k writes bits
       [32k+31:32k] by mask.
     - One write, one read.
   * - reverse tag map
     - ``fakeregfile_128x64``
     - 1
     - 256 tags of 32 bits, two tags per word. Tag T is in word T[7:1],
       bits [31:0] for even T and [63:32] for odd T, written by mask. The
       word holds SrcID [10:0], TxnID [22:11], QoS [26:23] and TraceTag
       [27].
     - One write at allocation, one lookup for the data slot.

The project's own simulation models of the two macros are written against
their Liberty pins, because the shipped models have the wrong ports or none.
They give these results, which the design relies on:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - ``fakeregfile_128x64``, read of a word written at the same edge
     - Returns the old word.
   * - ``fakeregfile_128x64``, ``ren_in`` low
     - ``rdata_out`` holds.
   * - ``fakeram7_64x256``, write cycle (``ce_in`` and ``we_in`` high)
     - ``rd_out`` is unchanged.
   * - ``fakeram7_64x256``, ``ce_in`` low
     - ``rd_out`` holds.

No store depends on a same-cycle bypass. The request store never reads the
entry it writes, because a newly allocated tag cannot be waiting for a
grant. A reverse-map lookup can meet a write to the other tag of its word,
and then gets the old word, whose half for the looked-up tag the masked
write leaves unchanged. The byte-enable and write-data stores are read only
for released lines, which receive no further writes.

The macros' Liberty is a typical view only (0.7 V, 25 C), so every path
through them carries a 10% derate and every figure that rests on them is an
estimate. Both macros give 218 ps from clock to output and ask 50 ps of
setup in that view. With the derate that is 240 ps and 55 ps.

.. list-table:: Macro figures (estimates)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Size (um)
     - Area (um2)
     - Count and total
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1,556
     - 4, 6,224 um2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 281
     - 6, 1,686 um2

The macros occupy 7,910 um2 in all. A path launched by a macro leaves about
584 ps of logic and wire at 0.943 ns (943 ps less 240 ps, 30 ps setup,
30 ps uncertainty and 30 ps clock derate, divided by 1.05), so the read data
is registered beside the macro before it travels. This is an estimate.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk_core``
     - 0.980 ns (base), 0.943 ns (ECO)
     - 30 ps, 8 ps
     - Everything but the AHB-Lite slave.
   * - ``clk_fabric``
     - 4 ns
     - 100 ps, 8 ps
     - The AHB-Lite slave only.
   * - both, shift mode
     - 10 ns
     - as above
     - Scan shift with ``scan_en`` high.

The two clocks are asynchronous. They meet only in the register block,
where the request, the acknowledge and the core's reset state cross through
``c2c_sync`` and the address, write data and read data are held steady by
the handshake for at least two cycles of the receiving clock before they are
used. The constraints therefore treat the two clocks as asynchronous groups.

Clock gates are integrated clock-gate cells (``ICGx1``) behind
``c2c_clock_gate``, one for each group of tracker entries and one for each
wide pipeline register. Their test-enable pin is ``test_mode``, which holds
every gate open for scan.

Every stage is designed for the ECO's 0.943 ns, so that the late change
needs only sizing, Vt swaps, buffering and moves. `Sizes and margins`_
derives the stage budget.

Resets and test
---------------

Each reset input passes a synchronizer in its own domain
(``c2c_reset_sync``). Its first two flops are ``DFFASRHQNx1`` cells with an
asynchronous set or clear, so that they catch the reset at once, also
between edges and with the clock stopped. Note that this cell's output
``QN`` is inverted: with SETN low ``QN`` is 0, with RESETN low ``QN`` is 1,
and after an edge ``QN`` is the inverse of D. Two plain flops on the same
clock follow. Only the last one's output resets the domain's logic and
gates the port handshake outputs (``d2d_rx_ready``, ``d2d_tx_valid``, the
mesh ``flitv``, ``lcrdv`` and link activation outputs), so the reset
reaches thousands of synchronous reset inputs and the ports on a timed path
just after a clock edge. The domain enters reset on the second edge after
the pin falls and leaves it on the fourth edge after the pin rises.
``test_mode`` selects the raw pin in place of the synchronizer.

A core reset discards the tracker, the stores' contents and the registers.
After it the bridge sends a link reset marker, drops every received chunk
until the far side returns it, and only then activates the mesh link, from
STOP and only once the mesh's side has been seen in STOP. The bridge then
stays disabled until software sets ENABLE. A fabric reset alone resets the
AHB-Lite slave and ends any access in flight, and the core keeps running
with its configuration unchanged. The Interface chapter states what each
port does during and after each reset.

Full scan uses 16 chains stitched by location after the first global
placement. Chain 15 holds the fabric domain and chains 0 to 14 hold the
core, so no chain crosses a clock domain, and no chain ends on the first
stage of a synchronizer. The reset synchronizers are the only flops outside
the chains. The core chains are of about equal length. The scan ports
are in the RTL from the start, with ``scan_out`` tied low until the chains
are stitched. Shift runs at 100 MHz on both clocks.

Floorplan
---------

The outline comes from cell and macro area at 50% starting utilization,
with the width about 2.5 times the height. The plan's estimate is
8,000 um2 of cells and 7,910 um2 of macros:

   core area = (8,000 + 7,910) / 0.5 = 31,820 um2

   height = sqrt(31,820 / 2.5) = 112.8 um, width = 2.5 x 112.8 = 282 um

The first synthesis replaces the cell estimate, and the outline is fixed from
its figure by the same rule at RTL freeze.

All data ports are on the north edge, 1,976 pins, in the neighbours' bit
order from west to east. At 282 um that is 0.143 um per pin. The pins
alternate between M5 (48 nm pitch) and M7 (64 nm pitch), so each layer
carries a pin every 0.285 um, which leaves about 5 M5 tracks and 4 M7 tracks
between neighbouring pins of one layer.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - North group, west to east
     - Pins
     - Width (um)
     - Ports
   * - adapter transmit
     - 514
     - 73.4
     - ``d2d_tx_data``, ``d2d_tx_valid``, ``d2d_tx_ready``
   * - adapter receive
     - 514
     - 73.4
     - ``d2d_rx_data``, ``d2d_rx_valid``, ``d2d_rx_ready``
   * - mesh inputs
     - 502
     - 71.6
     - REQ and DAT flits with valids, TX credits, activation inputs
   * - mesh outputs
     - 446
     - 63.6
     - RSP and DAT flits with valids, RX credits, activation outputs

The west edge carries AHB-Lite (93 pins), both clocks, both resets and the
test ports (38 pins), 131 pins over 113 um, on M4 and M6. The south and east
edges face the PHY and the seal ring and carry no pins.

Every macro is placed unrotated or mirrored about its vertical axis,
because its signal pins are on M4 at its left edge. Each macro's pin edge
faces a channel of standard cells. The macros block M1 to M4, so horizontal
signal routing over them has M6 alone.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Region
     - Contents
     - Reason
   * - north band, full width
     - Registers at the pins, packer, unpacker, ingress, egress and the
       wide buses between them.
     - The ports are here, and M4 and M6 run east to west over cells, not
       macros.
   * - south edge, west
     - Request store, two mirrored pairs placed back to back with their pin
       edges outward.
     - It is read only for reissues, which leave through the packer above.
   * - south edge, centre
     - Write-data store, each macro with its own pin channel, and the
       byte-enable store.
     - Between the mesh inputs that write it and the packer that reads it.
   * - south edge, east of centre
     - Reverse tag map.
     - Between the unpacker that looks it up and the egress that uses the
       result.
   * - middle band, centre
     - Tracker, grant pick, tag allocator.
     - Beside the unpacker and the ingress, which feed it.
   * - north band, east of centre
     - Response table.
     - Between the unpacker that reads it and the egress that uses the
       result.

With the mesh and the adapter side by side on one edge, each 512-bit flow
runs half the block's length. Requests and write data run west from the
mesh inputs to the packer, and responses and read data run east from the
unpacker to the egress. Pipeline registers on these buses are placed as a
cut across the bus.

Power grid
----------

M1 to M7 carry signals, and M8 and M9 carry power. The standard-cell rails
run east to west on M1 and M2. M8 also runs east to west, so it could reach
only the rails directly beneath it. The rails are therefore fed by via
stacks from the vertical M9 straps, with M8 landing pads, at every crossing
of an M9 strap with a rail of the same net. Horizontal M8 straps tie the M9
straps together. Over a macro the M9 straps reach the macro's horizontal M4
supply stripes by via stacks in the same way.

The grid is fed at bump positions on M9, which the IR check uses as its
sources, and not along every strap. The bumps stand on a regular pitch of
about 40 um over the core:

   columns = round(282 / 40) = 7, column pitch = 282 / 7 = 40.3 um

   rows = round(113 / 40) = 3, row pitch = 113 / 3 = 37.7 um

Bump site (i, j) is at x = (i + 0.5) x 40.3 um and y = (j + 0.5) x 37.7 um
from the core's lower left corner, for i = 0 to 6 and j = 0 to 2, 21 sites
in all. At each site one VDD bump lands on the nearest VDD M9 strap and one
VSS bump on the nearest VSS M9 strap. No cell is then more than about 28 um
(half the diagonal of a 40.3 by 37.7 um cell of the bump grid) from a bump
of each net. The pitch is recomputed by the same rule when the outline is
fixed.

Static IR drop is held to 3% per rail, with 3 mW charged to each SRAM
macro and the cell power taken from the workload run's activity. The 3%
is this level's own share, measured from these bump positions. The drop
from the package to the bumps belongs to the chip and adds to it.

Sizes and margins
-----------------

Stage budget
~~~~~~~~~~~~

Every stage is designed for 0.943 ns with LVT scan flops at SS (about 90 ps
from clock to output and 30 ps of setup), 30 ps of setup uncertainty and 5%
derate on data and clock paths. The clock derate acts on the part of the
clock tree that launch and capture do not share, taken as about 300 ps, so
it costs about 0.10 x 300 = 30 ps:

   1.05 x (90 + L) + 30 + 30 + 30 <= 943 ps, so L <= 722 ps

About 720 ps of logic and wire remains for each stage. A stage that fits
this budget meets 0.980 ns with about 35 ps to spare, which the base spends
on its lower Vt mix. A placed timing run at SS with scan flops, clock gates,
derate and uncertainty must come within about 5% of the period before a
netlist is called ready for trial.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Port group
     - Outside the block
     - Inside at 0.943 ns
     - Inside at 0.980 ns
     - Clock
   * - ``mesh_*``
     - 400 ps
     - 513 ps
     - 550 ps
     - ``clk_core``
   * - ``d2d_*``
     - 470 ps
     - 443 ps
     - 480 ps
     - ``clk_core``
   * - ``ahb_*``
     - 1.8 ns
     - 2.1 ns
     - 2.1 ns
     - ``clk_fabric`` (4 ns)

The inside figure is the period less the outside share and the setup
uncertainty, and it must also hold the port register's clock to output or
setup time. Every port is therefore registered within a few microns of its
pin, and ``d2d_tx_ready`` drives only the enables of the transmit register
and its skid register.

Tracker and lines
~~~~~~~~~~~~~~~~~

At one request per cycle the tags limit the rate only when a request holds
its tag for more than ``TRACKER_ENTRIES`` cycles. With 256 tags that is
241 ns of far-side round trip at 1.06 GHz, and with 160 tags it is 151 ns.
At the workload half the requests are writes, which need a line, so 128
lines last the same 256 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Rule
   * - ``TRACKER_ENTRIES``
     - 256 (planned). Set after the first synthesis.
     - The value within 160 to 256 whose placed cell count is closest to
       48,000.
   * - REQ ingress queue
     - 8 entries, 8 credits
     - Full rate with the mesh's share of the credit loop at most 5 edges
       and the bridge's at most 3.
   * - DAT ingress queue
     - 8 entries, 8 credits
     - As the REQ queue.
   * - Outbound credits held
     - up to 15 for each channel
     - The CHI maximum.
   * - Banked grants
     - one counter for each of the 16 credit types
     - A grant can overtake its RetryAck.

Throughput
~~~~~~~~~~

The link's peak is 64 bytes x 1.06 GHz = 67.8 GB/s. At the sustained
workload (half reads and half full-line writes, one request and one beat
offered per cycle) every channel runs at one transfer per cycle. This
includes the reverse-map lookup, which serves one read beat per cycle, and
TXRSP, which carries one local DBIDResp and one forwarded Comp per write, so
a lost cycle on any of them shows in the figure. The bar is 64.4 GB/s, 95%
of the peak. The Interface chapter defines the figure.

Cell mix
~~~~~~~~

The SLVT cap is 28% of cells. The base closes with at most 15% SLVT cells,
which leaves room under the cap for the ECO's Vt swaps. The ECO rounds
change at most 5% of instances in all, and logic, macro and pin placement,
the power grid and the clock tree stay frozen.

Verification
------------

The testbench is self-checking and is written from the Interface chapter.
Its reference model is a transaction-level SystemVerilog model that it uses
as its scoreboard: it follows every request by tag, predicts each response
and beat on the mesh with the requester's IDs, and checks the latency
bounds. Each run is selected by the plusarg ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every run checks the 7-edge grant to
reissue and 5-edge response bounds on every transaction it makes. The runs
together take under 40 s in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - ``workload``
     - Sustained workload: half reads, half full-line writes, one request
       and one write beat offered per cycle, write beats of two requesters
       interleaved. Prints ``FIGURE link_gbps G`` and gives the activity for
       power.
   * - ``grants``
     - RetryAck on many entries, then back-to-back PCrdGrants with one
       reissue per cycle. Round-robin among entries waiting on a type. A
       grant that overtakes its RetryAck. A grant and a RetryAck of one type
       on consecutive cycles.
   * - ``ordered``
     - Ordered writes W1 and W2 with W1 retried: the requester sees no
       DBIDResp for W1 before the far side's. Ordered reads with the
       ReadReceipt before and after the CompData beats.
   * - ``responses``
     - Back-to-back received chunks, each with a Comp in the response slot
       and a CompData beat of another tag in the data slot.
   * - ``partial``
     - Single-beat reads and writes (Size <= 5, both halves of the line)
       mixed with full lines. Slot formats.
   * - ``errors``
     - RetryAck to a reissue, a response to a free tag (counted and
       dropped), unsupported opcodes, ExpCompAck and Excl (local Comp with
       NDERR).
   * - ``races``
     - Two requests racing for the last tag and the last line. All tags in
       use. Two requests to one address. A mesh write beat and a link read
       on one write-data macro.
   * - ``core_reset``
     - ``rst_core_n`` alone in mid-traffic, asserted between clock edges
       and with the clock stopped. Link reset marker and late responses
       dropped. Mesh link back through STOP. Credit counts on both sides.
       AHB access during the reset gets ERROR. An access in the first cycle
       after the reset ends.
   * - ``fabric_reset``
     - ``rst_fabric_n`` alone in mid-traffic: the core keeps running and the
       configuration reads back unchanged. An access in the first cycle
       after the reset ends.
   * - ``registers``
     - Every register: reset values, read and write, counters and their
       clear, ENABLE gating the credits.
   * - ``random``
     - Random mix of every opcode, size, order, retries and grants, with
       random stalls on ``d2d_tx_ready``, ``d2d_rx_valid`` and the mesh
       credits. Seed from a plusarg.

Besides the bench, a short four-state simulation checks that no control
output is unknown after reset, and a scan shift simulation runs through
every chain.

Protocol models
~~~~~~~~~~~~~~~

Retry and replay are the block's main job, so the protocol was
model-checked before the tracker's RTL was written, with one Murphi model of
the messages and one of the tracker's pipeline. Each counterexample became a
bench test. The Protocol models chapter below gives what the models cover,
what they found, what they leave out and what their writer had to decide.
The Interface chapter and the Integration notes carry those decisions.

.. include:: models.rst
