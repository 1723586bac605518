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

The block is one flat level in ASAP7 with ten SRAM macros. The plan put it
at about 48,000 placed cells, and release 2.0's RTL gives 51,151 synthesized
and 62,731 placed cells (Tracker size). The base revision is designed to close at 1.02 GHz,
and the second revision to reach 1.06 GHz by timing ECO on the routed base
database. Every limit applies to this one level.

What you see at the ports and registers, with every field, flow, bound and
race, is stated in the Interface chapter. This chapter describes how the
RTL is built.

Design overview
---------------

Per cycle the bridge takes one request and one write-data beat from the
mesh and moves one 64-byte chunk in each direction. A request that the mesh
sends against a credit waits in the REQ ingress queue until a link tag is
free. A write, a dataless request or an ordered read also needs its tag's
line to be free. At allocation the bridge writes the request into the
request store, the requester's IDs into the reverse tag map and, where the
request has a line, into the response table. The first issue goes straight
to the packer.

Write beats go into the data line of their tag, and leave on the link once
the far side has answered with DBIDResp and every expected beat is in. The
far side's responses come back in the response slot of each received chunk
and are remapped through the response table. Read data comes back in the
data slot and is remapped through the reverse map. Each slot has its own
lookup every cycle, so neither waits for the other.

RetryAck sets an entry waiting on its credit type. PCrdGrant picks one
waiting entry of that type round-robin, clears it in the same cycle and
hands it to the reissue queue. A grant that finds no waiting entry is banked
for its type and taken by the next RetryAck of that type.

Units
-----

Each unit is a module ``c2c_<name>`` in its own file. The instance names in
the top are fixed, because the floorplan scripts find macros and regions by
them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Instance
     - Job
   * - mesh ingress
     - ``u_mesh_ingress``
     - Takes REQ and DAT flits against the credits it has handed out.
       Holds requests in an 8-entry flop queue and passes write beats from
       its pin register to the write-data store. Returns credits.
   * - mesh link
     - ``u_mesh_link``
     - Runs the link activation handshake of both mesh directions.
   * - tracker
     - ``u_tracker``
     - Keeps each entry's state in flops and takes RetryAck, PCrdGrant,
       DBIDResp, CompDBIDResp, Comp, ReadReceipt, CompData and the mesh's
       write beats.
   * - tag allocator
     - ``u_tracker.u_tag_alloc``
     - Offers a free tag for each kind of request, marking its line used
       where the request needs one.
   * - grant pick
     - ``u_tracker.u_grant_pick``
     - Keeps each entry's waiting flag and credit type, makes the grant
       pick and banks unmatched grants.
   * - reissue queue
     - ``u_tracker.u_reissue_queue``
     - Holds grant winners until the request store can read them.
   * - link read pick
     - ``u_tracker.u_line_release``
     - Picks the next released write beat for the link.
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
     - Splits each received chunk into its response slot and data slot,
       and drops every chunk until the link reset marker has returned.
   * - mesh egress
     - ``u_mesh_egress``
     - Sends local DBIDResp and Comp, remapped responses and remapped read
       data against the mesh's credits.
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
synchronizers only inside ``c2c_sync`` and ``c2c_reset_sync``. Every flop
that has a reset is reset synchronously, except in the reset synchronizers.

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

The grant pick is a one-cycle loop across all entries. The winner is picked
and cleared in the cycle the grant reaches the tracker, so a grant in the
next cycle never picks it again. The tag allocator has the same shape. A
forwarded response takes TXRSP ahead of the bridge's own DBIDResp and local
Comp. At most one arrives per cycle, so with the mesh's credits in hand it
never waits.

A first issue leaves the REQ queue at allocation. The allocated request is
registered beside the queue, and at the next edge it is written into the
request store, the reverse map and, where needed, the response table, and
taken into the packer's first-issue register. A reissue takes the request
slot ahead of a first issue. A mesh write beat is registered at the pins,
registered again beside the write-data macros and written into its macro
at the following edge. The mesh write always wins its macro. Each cycle
the link read takes any beat of any released line whose macro is not being
written.

Tracker
-------

Tags and lines
~~~~~~~~~~~~~~

The tracker has ``TRACKER_ENTRIES`` entries (160 as built), one for each
link tag. There are 128 lines, each with a data line in the write-data and
byte-enable stores and an entry in the response table. The line of tag T is
always T[6:0], so tags T and T + 128 share a line (tags 0 to 31 and 128 to
159 at 160 entries). The allocator never lets both tags of a pair hold the
line at once. No entry has a line field, and the stores and the response
table are addressed straight from the tag.

Because the line is tied to the tag, a request that needs a line can be
refused while a line is free. That line's tags are then all held by
requests that need no line. At 160 entries this happens only while at least
128 tags are in use.

Allocation
~~~~~~~~~~

The allocator keeps two registered candidates, both as an index and
one-hot, and refreshes them every cycle from the free tags with this
cycle's allocation already removed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Candidate
     - Tag offered
   * - line
     - The lowest free tag whose line is free. Taken by writes, dataless
       requests and ordered reads.
   * - plain
     - The lowest free tag whose line its partner already holds, or else
       the line candidate. Taken by unordered reads, which keeps free
       lines for the requests that need them.

The head of the REQ queue takes one of the two by its class, and one
request can be allocated in every cycle, back to back. An entry takes its
last event at one edge and clears at the next, and the candidates see it
free one edge later. A tag is therefore offered again two cycles after the
event that completed it.

An entry completes as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Request
     - Completes when
   * - write
     - Its completion has been forwarded and every beat has been sent on
       the link. A beat counts as sent at the edge at which the adapter
       takes the chunk that carries it, not when it is read from the
       write-data store.
   * - dataless
     - Its Comp has been forwarded.
   * - read
     - Every CompData beat has been forwarded, and for an ordered read its
       ReadReceipt as well.

Grant pick and reissue
~~~~~~~~~~~~~~~~~~~~~~

A RetryAck or PCrdGrant is taken from the receive register (edge 1) and
registered beside the entries (edge 2) with its tag and type. The
round-robin pointer of its type is registered with it, and where the pick
of that cycle updates the same pointer, the winner is taken in its place.
Each entry keeps its waiting flag, its credit type and a match bit. The
match bit compares the entry's type with the next event's type a cycle
ahead, from a second copy of the pin register's PCrdType field.

At edge 3 the pick runs over the entries that wait and match. It searches
above the pointer and from tag 0 in parallel, each a find-first in groups
of 16, and takes the first entry above the pointer, or else the first from
0. The winner's waiting flag is cleared and the pointer takes its tag.
After reset every pointer stands at the top index, so the first search of
each type starts at tag 0.

The winner is loaded into the reissue head register, which the request
store reads at edge 4. A winner that finds the head busy is parked on a
flag of its own entry. Parked entries leave round-robin by tag, ahead of
new winners. Every entry has its flag, so the queue can never refuse a
winner.

A grant that finds no entry waiting is banked in a 9-bit counter for its
type, one counter for each of the 16 types. A counter stops at 511, and a
further grant of that type is dropped. A RetryAck that finds a banked
credit takes it at once, and its entry goes to the reissue head without
waiting.

A RetryAck that comes after a response of the same issue is dropped. The
tracker reads the entry's flags at edge 1, in the cycle in which
the RetryAck stands in the receive register, beside the other accept terms.
An entry has taken a response when ``done_r`` (Comp, CompDBIDResp or
ReadReceipt) or ``released_r`` (DBIDResp or CompDBIDResp) is set, or, for a
read, when either ``arrived_r`` bit (a CompData beat) is set. A flag is set
at the edge after its response stands in the receive register, so a
RetryAck in the next chunk finds it. The data slot of the same chunk is
read through a bypass: a taken CompData beat (DataID bit 0 clear) whose tag
equals the RetryAck's counts as taken first when the entry is a read. The
response slot carries one response a chunk, so no other response can share
a chunk with the RetryAck.

Such a RetryAck is a protocol error. Its accept term stays low, so it is
counted in PROTOCOL_ERRORS and never reaches the grant pick's stage
register. It takes no banked credit, sends nothing to the reissue head and
leaves the entry's flags as they were, and the entry completes normally.
The check adds gates ahead of the stage register and the entry flags but no
pipeline stage, so the bounds of Latency and throughput hold, and a reissue
still leaves every cycle under back-to-back grants.

The bypass looks at the entry's class, not at the beat's DataID. A beat
beside the RetryAck that the read does not expect is itself dropped and
counted, and the RetryAck with it, so the read then waits for data that a
far side which really retried it never sends. Such a far side breaks two
rules in one chunk. A write or dataless entry ignores a CompData beat of its
tag, which is dropped and counted, and takes the RetryAck.

Release 1.0 lacks this check (`History of releases`_).

Link read pick
~~~~~~~~~~~~~~

A write's beats become ready for the link once the far side's DBIDResp or
CompDBIDResp has arrived and every expected beat is in. Each of the four
write-data macros has its own round-robin pick over its 64 lines. A second
round-robin pick then chooses among the macros that are not being written
in this cycle. Each macro is read at the line of its own pick, so only the
final choice waits for the write. A picked beat waits in the packer's data
queue, skid or transmit register until the adapter takes its chunk, and
only then counts as sent (`Allocation`_).

The STATUS count of tags in use is a pipelined population count, two
cycles behind the entries.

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
       address T[7:1] of bank T[0], bits [63:0] in one macro and [127:64]
       in the other. Each entry holds link request bits [112:0], up to
       RSVDC. The marker and zero bits are not stored.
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
for released lines. A released line's last beat can still be on its way
into its macro, but that macro is then busy and is not read. A byte-enable
read of the line's other beat in that cycle gets the old word, whose half
for that beat the masked write leaves unchanged.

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
30 ps uncertainty and 30 ps clock derate, divided by 1.05). This is an
estimate. The reverse map's output is registered beside the map. The
request store's and the write-data store's outputs are not registered
beside the macros. They run to the packer's reissue and link data queues
in the cycle after the read. The write data passes a 4:1 multiplexer whose
one-hot select is held in four registered copies, one for each quarter of
the bits.

Queues
------

Every queue is a flop FIFO with one clock gate for each entry. Where a
queue is fed by a pipeline that cannot stall, the sender reserves room when
the item starts, and the queue's ready flag is registered.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Queue
     - Entries
     - Depth reason
   * - REQ ingress
     - 8
     - One for each REQ credit. Full rate with the mesh's share of the
       credit loop at most 5 edges and the bridge's at most 3.
   * - packer, first issues
     - 4
     - An allocation reaches the queue three edges later, so three are
       always in flight at one per cycle and the registered ready needs a
       fourth place.
   * - packer, reissues
     - 3
     - A store read lands two edges after it starts, so two are always in
       flight and the registered ready needs a third place.
   * - packer, link data
     - 3
     - As the reissue queue.
   * - egress, own responses
     - 4
     - A local DBIDResp or Comp reaches the queue two edges after
       allocation, so three places keep one per cycle. The fourth covers a
       cycle in which a forwarded response takes TXRSP first.
   * - egress, forwarded responses
     - 4
     - The smallest depths at which ``d2d_rx_ready`` stays high while the
       mesh takes one flit per cycle, counting the flits already between
       the pins and the queue.
   * - egress, CompData
     - 5
     - As the forwarded responses.

DAT has no ingress queue. A write beat never waits, because the mesh write
always wins its macro, so the DAT path is the pin register and one register
beside the macros, with 8 DAT credits counted at the mesh. Credit return
flits (opcode 0 on REQ or DAT) free their credit and never enter a queue.
``d2d_rx_ready`` is a flop, computed from the items in flight and the egress
queues' occupancy.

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
     - 0.980 ns (1.02 GHz), 0.943 ns (1.06 GHz), 0.909 ns (1.10 GHz)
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
used. The raw ``rst_core_n`` is synchronized into ``clk_fabric`` as well, so
that an access ends with ERROR during a core reset even with ``clk_core``
stopped. The functional constraints declare no clock groups. They bound
every path between ``clk_core`` and ``clk_fabric`` to one core period and
check no hold on them.

Clock gates are integrated clock-gate cells (``ICGx1``) behind
``c2c_clock_gate``, 172 in all. There is one for each wide pipeline
register, one for each FIFO entry and one for each of the 128 response-table
entries, in place of load-enable multiplexers. The tracker has none. Their
test-enable pin is ``test_mode``, which holds every gate open for scan.

Every stage is designed for the ECO's 0.943 ns, so that the late change
needs only sizing, Vt swaps, buffering and moves. `Sizes and margins`_
derives the stage budget.

From release 3.0 on, the block ships in three bins. The base database is
implemented for 0.943 ns and signed off at 0.980 ns (1.02 GHz) and at
0.943 ns (1.06 GHz). The 1.10 GHz speed grade, at 0.909 ns, is made from the
routed base by timing ECO under the rules of the late change, so the netlist
does not wait on the faster bin. Only the core period differs between the
bins' constraints; every budget, uncertainty and limit holds for all three.

The clock tree is built by the flow's tree builder from the ``clk_core``
pin, with a skew target of 20 ps and a slew target of 45 ps
(``flow/settings/cts.tcl``). The SRAM clock pins are taken off the
tree while it is built and hung on the nearest leaf net of the ungated
tree, and the registers behind the mesh and adapter inputs are moved to
lead the mean arrival at the fast corner by about 10 ps. The worst classes of path in
release 3.0 run from the tracker's entries and the grant pick's stage
registers, whose clocks arrive 38 to 63 ps after those of the registers
and macros that capture them. The tall derivative keeps this plan, with
its root on the north edge: its tracker registers lie 44 to 49 ps later in
insertion delay than the reissue queue's and the grant pick's entry
registers, and 13 to 31 ps later than the byte-enable and write-data
stores' clock pins, which the flow's extraction at 943 ps reads for its ten
worst classes (run record Tall derivative). Useful skew on those paths is
left to the tree builder; no class needed it to meet the derivative's
targets.

Resets and test
---------------

Each reset input passes a synchronizer in its own domain
(``c2c_reset_sync``). Its first two flops are ``DFFASRHQNx1`` cells with an
asynchronous set or clear, so that they catch the reset at once, also
between edges and with the clock stopped. Note that this cell's output
``QN`` is inverted: with SETN low ``QN`` is 0, with RESETN low ``QN`` is 1,
and after an edge ``QN`` is the inverse of D. Two plain flops on the same
clock follow. The last one's output resets the domain's logic, so the reset
reaches thousands of synchronous reset inputs on a timed path just after a
clock edge.

The core synchronizer also builds five copies of that last flop, one for
each unit that drives port handshake outputs: the mesh link
(``mesh_rxlinkactiveack``, ``mesh_txlinkactivereq``), the mesh ingress
(``mesh_rxreq_lcrdv``, ``mesh_rxdat_lcrdv``), the mesh egress (the mesh
``flitv`` outputs), the packer (``d2d_tx_valid``) and the unpacker
(``d2d_rx_ready``). Each copy gates only its own unit's outputs and is
placed beside them. A single gating flop would drive a net along the whole
north edge, and a tap of the domain's reset tree would arrive late, and
neither fits the port budget. The copies load from the same third flop, so
they change at the same edge as the domain reset.

The domain therefore enters reset, and its ports are gated, on the second
edge after the pin falls. It leaves reset on the fourth edge after the pin
rises. Transfers at the first two edges after the pin falls are taken and
then lost in the reset. The mesh and the adapter run on ``clk_core``, so no
transfer happens while that clock is stopped. The fabric synchronizer has
no copies, because the AHB-Lite outputs are registered and reset with the
domain.

``test_mode`` selects the raw pin in place of the synchronizer for the
domain reset. The port copies stay outside that selection, because the
multiplexer would not fit the port budget, and in test the scan chains
control them.

A core reset discards the tracker, the stores' contents and the registers.
After it the bridge sends a link reset marker, drops every received chunk
until the far side returns it, and only then activates the mesh link, from
STOP and only once the mesh's side has been seen in STOP. The bridge then
hands out DAT credits but no REQ credits, so it takes no request, until
software sets ENABLE. A fabric reset alone resets the AHB-Lite slave and
ends any access in flight, and the core keeps running with its
configuration unchanged. The Interface chapter (Resets) states
what each port does during and after each reset.

The register block learns of a core reset in two ways. The core holds a
reset notice until the fabric echoes it, so even a short core reset ends
the access that waited on it. The raw pin is synchronized into
``clk_fabric`` too, for the case of a stopped core clock. After
``rst_core_n`` rises, accesses end with ERROR for about 6 ``clk_fabric``
cycles, until the notice has cleared and crossed back. In simulation the
first access to end OKAY completed 36 ns after the pin rose.

Full scan uses 16 chains stitched by clock gate and location after the
first global placement, and ordered again by leaf clock net once the clock
tree is built, so that few shift links join registers whose clocks part
high in the tree. Chain 15 holds the 68 flops of the fabric domain and chains 0 to
14 hold the core, 1,041 or 1,042 flops each, so no chain crosses a clock
domain and no chain ends on the first stage of a synchronizer. The four
asynchronous flops of the two reset synchronizers and the 24 spare flops
(Spare cells) are the only flops outside the chains. The scan ports are in the RTL from the start, with
``scan_out`` tied low until the chains are stitched. Shift runs at 100 MHz
on both clocks.

Floorplan
---------

The outline comes from cell and macro area at 50% starting utilization,
with the width about 2.5 times the height. The plan's estimate was
8,000 um2 of cells and 7,910 um2 of macros:

   core area = (8,000 + 7,910) / 0.5 = 31,820 um2

   height = sqrt(31,820 / 2.5) = 112.8 um, width = 2.5 x 112.8 = 282 um

The floorplan step applies the same rule to the synthesized netlist, with
every flop counted as its scan twin, and rounds the height up to an even
number of rows and the width up to whole sites. At the first placement
(160 entries) that gave a core of 289.17 x 116.10 um (aspect 2.49) inside
a die of 291.33 x 118.26 um, with 49.8% utilization at the start. At
release 1.0's RTL freeze the same rule gave the outline that the block
keeps: a core of 291.384 x 116.640 um (aspect 2.50) inside a die of
293.544 x 118.800 um, with 9,067 um2 of cells (scan flops counted) and
7,910 um2 of macros, 50.0% utilization at the start. The floorplan step now
holds the core at this size for every netlist, so the outline stays the one
handed over with release 1.0, and the utilization only reports where a
netlist starts.

All data ports are on the north edge, 1,976 pins, in the neighbours' bit
order from west to east. At the first placement's width they stand
0.146 um apart. The pins alternate between M5 (48 nm pitch) and M7 (64 nm
pitch), so each layer carries a pin every 0.292 um, about six M5 tracks or
four and a half M7 tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - North group, west to east
     - Pins
     - Width (um)
     - Ports
   * - adapter transmit
     - 514
     - 75.0
     - ``d2d_tx_data``, ``d2d_tx_valid``, ``d2d_tx_ready``
   * - adapter receive
     - 514
     - 75.0
     - ``d2d_rx_data``, ``d2d_rx_valid``, ``d2d_rx_ready``
   * - mesh inputs
     - 502
     - 73.2
     - REQ and DAT flits with valids, TX credits, activation inputs
   * - mesh outputs
     - 446
     - 65.1
     - RSP and DAT flits with valids, RX credits, activation outputs

The west edge carries AHB-Lite (93 pins), both clocks, both resets and the
test ports (38 pins), 131 pins on M4 and M6, about 0.5 um apart from the
north corner down to the top of the macro row. The south and east edges
face the PHY and the seal ring and carry no pins.

Every macro is placed unrotated or mirrored about its vertical axis,
because its signal pins are on M4 at its left edge. The ten macros form one
row along the south edge, from west to east: the four request store
macros, the byte-enable store, the four write-data macros and the reverse
map. Each macro's pin edge faces a channel of standard cells. Neighbouring
macros either face one shared channel or abut back to back. The channels
before the register files are 14.04 um wide, and the channels before the
write-data macros share the rest of the width, because each of them
carries over twice as many pins. The macros block M1 to M4, so horizontal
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
     - Request store.
     - It is read only for reissues, which leave through the packer above.
   * - south edge, centre
     - Byte-enable store and write-data store, each macro with its own pin
       channel.
     - Between the mesh inputs that write it and the packer that reads it.
   * - south edge, east end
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

Tall derivative
~~~~~~~~~~~~~~~

The tall derivative is the same netlist in the same area turned on end,
for a die on which the bridge stands between the mesh, to its west, and
the die-to-die adapter, to its east (``flow/settings/floorplan_tall.tcl``,
built with ``make FLOORPLAN=tall``). The base's core turned on end would
be 291.384 um tall, which is 539.6 pairs of 0.54 um rows, so the height is
rounded to 540 pairs:

   core 116.640 x 291.600 um, die 118.800 x 293.760 um = 34,898.7 um2

   height over width: core 2.50, die 2.47

The synthesized netlist with scan flops counted starts at 48.7% of this
core. The locked limits hold the die area to 34,800 to 34,950 um2 and the
die's height to 2.4 to 2.6 times its width, and the outline check
(``scripts/check_outline.tcl``) states both.

The west edge carries the mesh inputs, then the mesh outputs, north to
south: 948 pins (502 and 446) over 290.6 um, 0.307 um apart. The east edge
carries the adapter transmit, then receive, north to south: 1,028 pins
(514 each) over 290.6 um, 0.283 um apart. Both edges alternate between M4
and M6, the horizontal layers, so each layer carries a pin about every
0.6 um, twice the base's spacing per layer on its north edge. The north
edge carries the base's 131 west-edge pins in the same order, west to east,
0.89 um apart on M5 and M7, with ``clk_core`` among them, so the clock
enters from the north. Within each port the bit order is the base's,
running north to south from bit 0. The south edge carries no pins.

The four write-data RAMs are 133 um wide side by side, wider than the
core, so they stand as two pairs. Requests and write data run east across
the north half from the mesh inputs to the packer, and responses and read
data west across the south half from the unpacker to the egress, so the
transmit flow's stores stand in the north half. Three arrangements were
designed and placed, and C was chosen from their placed and globally
routed timing at 943 ps and their congestion (run record Tall derivative):

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Name
     - Places
     - Reason
   * - A
     - Two RAM pairs stacked at the north edge (tops at 280.8 and 217.8 um),
       each pair's pin edges facing a shared 21.6 um channel; the request
       store's two mirrored pairs and the byte-enable store in a row below
       them; the reverse map in the south half.
     - The write register and the read multiplexer join all four RAMs in
       one channel, so no RAM bus crosses a RAM.
   * - B
     - A's places, with each pair's pin edges facing outward, the western
       RAMs to the mesh inputs and the eastern ones to the packer.
     - Each RAM faces the unit that writes or reads it; the buses to the
       far RAMs cross a RAM on M6.
   * - C (chosen)
     - The request store's pairs and the byte-enable store in a row along
       the north edge (y 254 um), the RAM pairs below them (y 196 and
       133 um) facing a shared 21.6 um channel, the reverse map in the
       south half (y 60 um).
     - A's shared channel, with the RAMs moved towards the tracker at the
       middle, and the request store beside the packer's and the mesh
       inputs' registers in the north band.

Every arrangement keeps a band of standard cells across the full width
between the RAM pairs and below them.

Power grid
----------

M1 to M7 carry signals, and M8 and M9 carry power. The standard-cell rails
run east to west on M1 and M2. M8 also runs east to west, so it could reach
only the rails directly beneath it. The rails are therefore fed by via
stacks from the vertical M9 straps, with M8 landing pads, at every crossing
of an M9 strap with a rail of the same net. A stack is left out where its
M4 pad would lie on a track into a macro pin. Horizontal M8 straps tie the
M9 straps together. Over a macro, vertical M5 straps cross the macro's
horizontal M4 supply stripes and are joined by via stacks to the M8 straps
of the same net above them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Layer
     - Use
     - Width (um)
     - Pitch of one net (um)
   * - M9
     - vertical straps, VSS and VDD 3.6 um apart
     - 2.4
     - 7.2
   * - M8
     - horizontal straps, one midway between every two rails
     - 0.08
     - 0.54
   * - M8 over a RAM
     - horizontal straps in place of the core's
     - 0.08
     - 10.8
   * - M5 over a macro
     - vertical straps
     - 0.216
     - 4.32
   * - M1, M2
     - rails
     - 0.018
     - 0.54

Only 7 of the 40 M9 straps of each net carry a bump, so most of the
current reaches its strap sideways over M8. The kit's M8 has about 0.4 ohm
per square, so a strap of 0.08 um has 5 ohm per um, and the straps are
placed in every gap between two rails: the 216 straps of each net over the
core's height give about 0.17 ohm across one M9 pitch. The narrow strap
leaves room for the rail stacks on either side, whose M8 pads and V8 cuts
keep the layer's spacing. At the M9 pitch at least one strap of each net
crosses every pin channel, and the strap width sets how well a bump's
current spreads along its strap. Over a RAM the core's M8 straps are
replaced by sparser ones of the RAM's own, because a via stack at each
core strap would close most of the M6 tracks that cross the RAM's pin
band.

The grid is fed at bump positions on M9, which the IR check uses as its
sources, and not along every strap. The bumps stand on a regular grid of
about 40 um over the core:

   columns = round(core width / 40), rows = round(core height / 40)

   column pitch = core width / columns, row pitch = core height / rows

Bump site (i, j) is at x = (i + 0.5) x column pitch and y = (j + 0.5) x
row pitch from the core's lower left corner. At each site one VDD bump
lands on the nearest VDD M9 strap and one VSS bump on the nearest VSS M9
strap. For the frozen core of 291.384 x 116.640 um that is 7 columns
41.63 um apart and 3 rows 38.88 um apart, 21 sites in all, and no cell is
more than about 29 um (half the diagonal of one cell of the bump grid) from
a bump of each net. The sign-off configuration lists the 21 VDD and 21 VSS
feed points, each at its site's row and on the nearest strap of its net, as
``make power-sources`` writes them from the final layout.

On the tall derivative's core of 116.640 x 291.600 um the same rule gives 3
columns 38.88 um apart and 7 rows 41.66 um apart, again 21 sites for each
net. VDD feeds at x = 21.780, 57.780 and 100.980 um and VSS at x = 18.180,
61.380 and 97.380 um from the die's lower left corner, each at y = 21.909,
63.566, 105.223, 146.880, 188.537, 230.194 and 271.851 um. The feed points
of each outline stand in a file of their own,
``signoff/maltese_c2c.power.toml`` for the base and
``signoff/maltese_c2c_tall.power.toml`` for the derivative, which
``make power-sources FLOORPLAN=tall`` writes. The grid's straps, pitches
and via stacks are the base's.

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
pin, and each unit gates its handshake outputs from its own copy of the
reset (`Resets and test`_). ``d2d_tx_ready`` drives the enables of the
transmit register and its skid register, and also the tracker's sent flags
through a tag decode, since a write's tag must be offered again two cycles
after the adapter takes its last beat (`Allocation`_). That path is the one
long path from an input pin, and it stays within the inside figure above.

Tracker size
~~~~~~~~~~~~

At one request per cycle the tags limit the rate only when a request holds
its tag for more than ``TRACKER_ENTRIES`` cycles. With 256 tags that is
241 ns of far-side round trip at 1.06 GHz, and with 160 tags it is 151 ns.
At the workload half the requests are writes, which need a line, so 128
lines last the same 256 cycles.

``TRACKER_ENTRIES`` is 160. The rule was to take the value within 160 to
256 whose placed cell count is closest to the planned 48,000. The tracker
sets most of the block's size, and the first synthesis gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First synthesis
     - 256 entries
     - 160 entries
   * - cells
     - 65,486
     - 49,496
   * - of which in the tracker
     - 38,959
     - 25,223
   * - registers
     - 17,193
     - 15,252

Both counts lie above 48,000 and fall with the entry count, so the smallest
allowed value is the closest. The table below gives the first synthesis and
placement at 160 entries, before the timing changes of the grant,
allocation and link-read paths.

.. list-table:: First synthesis and placement, 160 entries
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - synthesized cells
     - 49,496 (15,252 registers, 172 clock gates, 10 macros)
   * - synthesized area, macros included
     - 15,419 um2
   * - placed cells
     - 55,238, and 4,272 taps
   * - placed cells by Vt
     - 18,719 LVT, 36,519 RVT, 0 SLVT
   * - core
     - 289.17 x 116.10 um
   * - utilization
     - 49.8% at the start, 51.8% placed
   * - worst setup slack at 0.980 ns, SS, ideal clocks, scan flops, derate
       and uncertainty
     - +6.6 ps (``u_tracker.u_tag_alloc``, line candidate to plain
       candidate)

Release 2.0's RTL at 160 entries synthesizes to 51,151 cells (15,689
registers and 172 clock gates, the ten macros not counted), and its
signed-off base layout holds 62,731 placed cells with 9,812 um2 of cell
area, 565 of them spare cells. These figures replace the planned 48,000.
They come from the clean-checkout sign-off run of release 2.0 (run record
Release 2.0 runs), split by ``make size-classes``. Placed cells are every
standard cell except taps and fill, as the sign-off counts them, and each
cell goes to the first class whose rule it meets.

.. list-table:: Placed cells of the base layout by class
   :header-rows: 1
   :widths: 26 12 12 50

   * - Class
     - Release 1.1
     - Release 2.0
     - Rule
   * - spare cells
     - none
     - 565
     - ``spare_*`` (Spare cells)
   * - registers
     - 15,762
     - 15,689
     - Flops, all scan flops but the four DFFASRHQNx1 of the reset
       synchronizers
   * - inverters beside registers
     - 6,855
     - 3,035
     - A synthesis inverter driven by a register's QN or driving a
       register's D pin directly
   * - hold buffers
     - 8,201
     - 2,604
     - Added by hold repair (``hold*``)
   * - repair buffers
     - 6,230
     - 7,508
     - Added by timing and port repair (``rebuffer*``, ``output*``,
       ``input*``, ``load_slew*``)
   * - clock tree
     - 1,240
     - 1,345
     - ``clkbuf*`` and the ten macro clock buffers
   * - clock gates
     - 172
     - 172
     - ``ICG*``
   * - tie cells
     - 345
     - 334
     - ``TIEHI*``, ``TIELO*``
   * - logic
     - 27,093
     - 31,479
     - All other cells
   * - placed cells
     - 65,898
     - 62,731
     - Taps, fill and the ten macros not counted

Every flop of the layout has only an inverted output (QN). Release 1.1's
synthesis kept each register in its RTL polarity, which left an inverter
beside most of them. Release 2.0's synthesis lets a register store the
complement where its loads can take it, and may use the inverting gates of
fractional drive, so that logic reads QN directly. Its scan chains keep to
one clock gate's registers where they can, and hold is repaired once, on
extracted parasitics. The run record Recovery for release 2.0 gives the
causes, the changes and what they cost, and the run record Placed cells by
class splits both layouts.

Other sizes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Rule
   * - REQ credits
     - 8
     - One for each entry of the REQ ingress queue.
   * - DAT credits
     - 8
     - Full rate with the mesh's share of the credit loop at most 5 edges
       and the bridge's at most 3. Write beats never wait, so no queue
       stands behind them.
   * - Outbound credits held
     - up to 15 for each channel
     - The CHI maximum.
   * - Banked grants
     - up to 511 for each of the 16 credit types
     - A grant can overtake its RetryAck.

The internal queues are sized in `Queues`_.

Throughput
~~~~~~~~~~

The link's peak is 64 bytes x 1.06 GHz = 67.8 GB/s. At the sustained
workload (reads and full-line writes alternating, one request and one beat
offered per cycle) every channel runs at one transfer per cycle. This
includes the reverse-map lookup, which serves one read beat per cycle, and
TXRSP, which carries one local DBIDResp and one forwarded Comp per write, so
a lost cycle on any of them shows in the figure. The bar is 64.4 GB/s, 95%
of the peak. The Interface chapter (Latency and throughput) defines the
figure.

Cell mix
~~~~~~~~

The SLVT cap is 28% of cells. The base closes with at most 15% SLVT cells,
which leaves room under the cap for the ECO's Vt swaps. The ECO rounds
change at most 5% of instances in all, and logic, macro and pin placement,
the power grid and the clock tree stay frozen.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a late logic fix can be made in
metal alone. The set is about 1% of the placed cells. Global placement of
the frozen netlist holds 56,240 placed cells, so the set has 565 cells: 522
gates and flops and 43 tie cells, with 62 um2 of cell area. Repair and the
clock tree then add about 6,000 cells, and the set ends at 0.9% of the
routed layout's cells. Those figures are release 2.0's. In release 3.0,
global placement holds 57,210 cells, the same set of 565 is 0.99% of them,
and it is 0.9% of the 63,490 cells of the routed base.

The tall derivative takes the same rules with the grid of tiles turned
with the outline, 2 columns by 8 rows in place of the base's 8 by 2, so
that each tile is about 58 by 36 um rather than 15 by 146 um (Design
review TD7). No tile of the derivative falls under the 500-cell floor, so
the rule gives 16 grid clusters of the 20-cell kit and the same five focus
clusters of the 57-cell kit, 605 cells in all. On the routed layouts the
farthest cell lies 65.9 um from its nearest cluster in the derivative
against 92.8 um in the base, and the mean is 20.0 um against 19.7 um
(``scripts/spare_reach.py`` on each routed DEF).

The mix follows the fixes that this block has needed. Revision 1.1's rounds
(run record Revision 1.1 rounds) added 1,931 cells: 804 NAND2 and NAND3
gates (42%), 485 AND2 to AND4 gates (25%), 322 AOI and OAI gates (17%), 197
other AND-OR and OR-AND gates (10%), 101 buffers (5%), 12 inverters, 8 XNOR
gates, one NOR2 and one OR2. Most of them repeat one pattern for the 160
tracker entries, and each round chose its cells freely. A metal fix can use
only the kinds that stand ready, so NAND, AND, AOI and OAI gates make about
half of the set's gates, and the rest complete them to any function.
Inverters and NOR gates give the other polarity, AO22 gates serve as 2:1
multiplexers because the library has no multiplexer cell, XOR and XNOR
gates serve compares such as round 1's same-tag compare, buffers drive
fanout, and a few scan flops hold a new state bit or pipeline stage.

.. list-table:: Kits of spare cells
   :header-rows: 1
   :widths: 28 28 14 14 16

   * - Kind
     - Cell
     - Grid kit
     - Focus kit
     - In the set
   * - inverter
     - ``INVx2`` RVT
     - 3
     - 6
     - 72
   * - buffer
     - ``BUFx4`` RVT
     - 1
     - 3
     - 29
   * - NAND2, NAND3
     - ``NAND2x1``, ``NAND3x1`` RVT
     - 3, 0
     - 9, 3
     - 87, 15
   * - NOR2
     - ``NOR2x1`` RVT
     - 2
     - 5
     - 53
   * - AND2, AND3
     - ``AND2x2``, ``AND3x1`` RVT
     - 1, 0
     - 5, 3
     - 39, 15
   * - OR2
     - ``OR2x2`` RVT
     - 1
     - 2
     - 24
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1`` RVT
     - 1, 1
     - 2, 2
     - 24, 24
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1`` RVT
     - 1, 1
     - 3, 3
     - 29, 29
   * - AO22 (multiplexer)
     - ``AO22x1`` RVT
     - 1
     - 3
     - 29
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1`` RVT
     - 0, 1
     - 1, 2
     - 5, 24
   * - scan flop
     - ``SDFHx1`` LVT
     - 1
     - 2
     - 24
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1`` LVT
     - 1, 1
     - 1, 2
     - 19, 24
   * - all
     -
     - 20
     - 57
     - 565

A grid of 8 by 2 tiles spreads the grid kit over the core, one cluster at
the centroid of the placed cells of each tile. Two tiles of the south row,
where the RAMs fill most of the rows, hold fewer than 500 placed cells and
get none, so there are 14 grid clusters. Each region where late fixes are likely (the
grant pick, the tracker entries, the tag allocator, the packer and the REQ
ingress) gets a focus kit at the centroid of its registers, nearly three
times a grid cluster, on top of the grid. Half the set (285 cells) therefore
stands in those regions. A centre that falls on a macro or a RAM pin channel
moves just north of it. The Integration notes (Spare cells) list the
clusters.

Each input is tied to a tie cell of its cluster, with at most 64 pins on
one tie cell. Inputs of NOR, OR and OAI gates are tied high and all others
low, so that each gate's series stack is off and leaks least. Every output
is open. The gates, tie cells and tie nets are dont_touch, so that no repair
step resizes, buffers or removes them. The flops are not, because the tree
builder stops at a flop that it may not change, and their clock pins are on
``clk_core``, so that each is a sink of the tree like any other register. A
flop with its clock pin tied low was tried first, and the placement stage's
constraint check failed on its unclocked clock pin. The repair after the
tree turns the spare flops RVT, as it does most registers. The spare flops
stand outside the scan chains.

Departures from the plan
------------------------

The RTL departs from the plan in these places. The sections above describe
the RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Plan
     - RTL, and why
   * - line of a tag
     - A separate line, taken from a free list of 128 in the same cycle as
       the tag.
     - The line is always tag[6:0]. This removed the line field and the
       line free list, about 16,000 cells. A request that needs a line can
       be refused while a line is free, but only while at least 128 of the
       160 tags are in use (`Tags and lines`_).
   * - DAT ingress
     - An 8-entry queue, like REQ.
     - No queue. A write beat never waits, because the mesh write always
       wins its macro, so the pin register and one register beside the
       macros suffice, with 8 DAT credits.
   * - port gating in reset
     - Straight from the asynchronous synchronizer stage, so ports stop at
       once, even with the clock stopped.
     - From copies of the synchronizer's last plain flop, so ports stop on
       the second edge after the reset falls. A reset that falls just
       before an edge would otherwise reach the handshake outputs on an
       untimed path, inside the partner's setup window. Transfers at the
       first two edges are taken and then lost in the reset. The neighbours
       run on ``clk_core``, so nothing transfers while it is stopped.
   * - AHB-Lite after a core reset
     - Accesses end with ERROR during the reset.
     - Accesses also end with ERROR for about 6 ``clk_fabric`` cycles after
       the reset ends, while the reset notice clears. Software polls STATUS
       until an access ends OKAY.
   * - clock gates
     - One for each group of tracker entries and one for each wide
       pipeline register.
     - None in the tracker. One for each wide pipeline register, FIFO
       entry and response-table entry.

RTL freeze
----------

The RTL of release 4.0 is frozen at commit 4abcbfa. It is release 3.0's RTL,
frozen at commit 231fab7, with the fixes of Design review FR5 and FR6: the
mesh link samples its two handshake inputs through the reset, and a write
beat counts as sent when the adapter takes its chunk (`Allocation`_). The
testbench passes all 12 runs on this RTL, with the two cases of the fixes as
second tests of ``core_reset`` and ``tags``.

Release 3.0's RTL, frozen at commit 231fab7, is release 2.0's RTL with the
fix of Design review FR1 and FR2 that revision 2.1 made in metal: ENABLE
withholds REQ credits only, and the inbound mesh link leaves DEACTIVATE only
once no credit was handed out in the cycle before.

No RTL change for speed was made before either freeze. Release 3.0's first
base placed and routed for 943 ps was timed at 909 ps, the 1.10 GHz speed
grade's period, and no endpoint failed there on the flow's extracted
parasitics (run record Release 3.0, section Speed grade assessment before
the freeze), so no class of path needs a repair beyond the rules of a timing
ECO. Release 4.0's base missed 909 ps by 8.7 ps in the flow before its
round, and one ECO round closed it (run record Release 4.0).

From a freeze on, an RTL change needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message. The outline
stays that of release 1.0 for every netlist of the base (`Floorplan`_).

Release 2.0's RTL was frozen at commit c7ec15e, which made the late
RetryAck check (`Grant pick and reissue`_) and the removal of two pieces of
logic without function (`Mutants without an effect at the ports`_) part of
the RTL, after release 1.1 had made the same change by functional ECO.

History of releases
-------------------

No release is tagged. Each is named by the commit that holds it, and you
rebuild one by checking out that commit in a clean clone and running
``make signoff``, which builds its databases from the RTL and signs them
off.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Release
     - Commit
     - Content
   * - 1.0
     - 2c58a54
     - The base at 1.02 GHz and the 1.06 GHz revision made from it by
       timing ECO, from the RTL frozen at commit 5ee7844, without the late
       RetryAck check. Built and signed off at commit 1fc4f9a. Commit
       2c58a54 adds only the records of those runs.
   * - 1.1
     - 984e20f
     - Release 1.0's two databases unchanged, and revision 1.1, the
       1.06 GHz revision with the late RetryAck check and the two removals,
       made by functional ECO on its routed database. Signed off at 943 ps
       (run record Release 1.1 runs).
   * - 2.0
     - 5194c8a
     - The base and the 1.06 GHz revision, built from the RTL frozen at
       commit c7ec15e, with the recovered hold buffers and inverters and
       565 spare cells. Signed off at 980 ps and 943 ps from a clean
       checkout of this commit (run record Release 2.0 runs).
   * - 2.1
     - 99dd35e
     - Release 2.0's two databases unchanged, and revision 2.1, release
       2.0's routed base database with two faults of the mesh ingress fixed
       in metal alone with its spare cells. Signed off at 943 ps and at
       980 ps (run record Revision 2.1).
   * - 3.0
     - da0ed11
     - A new base with revision 2.1's fix in the RTL (frozen at 231fab7),
       implemented for 943 ps and signed off at 980 ps and at 943 ps, and
       the 1.10 GHz speed grade made from it by timing ECO, signed off at
       909 ps (run record Release 3.0).
   * - 3.1
     - 4e2bf89
     - Release 3.0 unchanged (its DEF and GDS files byte-identical), and
       the tall derivative: the same RTL in an outline turned on end,
       implemented for 943 ps and signed off at 980 ps and at 943 ps (run
       record Tall derivative).
   * - 4.0
     - 1ae6525
     - The base, the 1.10 GHz speed grade and the tall derivative, all
       built again from the RTL frozen at commit 4abcbfa, which fixes
       Design review FR5 and FR6, with release 3.1's flow, constraints,
       limits and floorplans. Signed off at 980 ps and 943 ps (base and
       derivative) and 909 ps (speed grade) (run record Release 4.0).

Release 1.0 lacks the late RetryAck check. While the entry is not complete
it takes a RetryAck that follows a response of its issue as for a first
issue: the entry waits on its credit, and a later PCrdGrant reissues it. An entry that completes while it
waits is freed with its waiting flag still set in the grant pick, so a
later PCrdGrant of that type reissues whatever request then holds the tag,
with AllowRetry clear. A read whose only CompData beat shares a chunk with
the RetryAck, and a write whose RetryAck follows its CompDBIDResp before
its beats have left, both end this way. After the entry is complete,
release 1.0 drops the RetryAck and counts it, as a response to a free tag.
A chip that uses a release 1.0 database must keep the far side from
sending a RetryAck after any other response of the same issue.

Release 1.0's netlist was frozen, so revision 1.1 was a functional ECO. Its
RTL and testbench changes were patches in ``eco/r11/`` (``rtl.patch`` and
``bench.patch``) that make applied to copies, its three rounds were
scripts in the same folder, and it had its own sign-off configuration
(``signoff/maltese_c2c_r11.toml``) with the same limits, a ``[frozen]``
table and the 1.06 GHz goals. The make targets ``r11-rounds``,
``r11-final``, ``r11-views`` and ``r11-own-checks`` built and checked it.
Round 1 added the check, round 2 repaired setup on extracted parasitics,
and round 3 removed the two pieces of logic without function. The sign-off
equivalence check compares the netlist with the patched RTL on each
register's next state, which the removals change only in unreachable
states, so round 3 moved three gate pins of the packer from the marker
register to ``reissue_pending`` and rebuilt the fan-in cones of the six
``head_class`` registers from a synthesis of the patched RTL. In all the
rounds added 1,931 gates, removed 50 and resized 24, 3.04% of the
instances, with no change to registers, ports, pins or the clock tree. The
run records Revision 1.1 rounds and Release 1.1 runs hold the figures of
each round and of the sign-off. With the freeze at c7ec15e these files and
targets left the current commit, and release 1.1's commit still holds them.

Revision 2.1 fixes the two faults of release 2.0's mesh ingress that the
Design review lists as FR1 and FR2. Clearing ENABLE could leave accepted
writes stalled, and the inbound mesh link could leave DEACTIVATE with a
credit at the mesh. The fix is made in metal alone on release 2.0's routed
base database, with its spare cells (`Spare cells`_), so the base layers,
pins, outline, macros, power grid and clock tree stay those of release 2.0.
Its RTL change was a patch in ``eco/r21/`` that make applied to a copy,
and ``rtl/`` stayed release 2.0's. The fix uses 3
spare cells and reroutes 10 nets. The revision is
signed off at 943 ps, with +7.9 ps of setup slack and
+4.6 ps of hold slack, and at 980 ps, with
+44.9 ps and +4.6 ps (run record
Revision 2.1).

Release 3.0 takes the fix into the RTL. ``rtl/`` itself holds it, no patch
is applied, and the two cases that show the faults are part of the bench
(`Verification`_). The Interface chapter describes the fixed behaviour and
gives that of releases 2.0 and earlier in a section of its own. Revision
2.1's patches, sign-off configurations and make targets have left the
current commit, and release 2.1's commit still holds them.

Release 3.0 is also a new base tape-out. Its flow targets the 1.06 GHz bin,
so the one routed base database is signed off at 980 ps and at 943 ps,
and the 1.10 GHz speed grade is made from it by one timing ECO round. The
outline, pins, pin order, macro placement and power grid are release
2.0's, and the 565 spare cells are placed again by the same rules. The
sign-off figures of the three bins are in the run record Release 3.0.

Release 3.1 adds the tall derivative (`Floorplan`_, Tall derivative). The
RTL, the constraints and every limit are release 3.0's; the outline, pin
plan, macro arrangement, bump sites, spare grid and clock entry are the
derivative's own and stand in a settings file of their own, beside the
base's, which the same scripts read. Release 3.0's base and speed grade
build unchanged from the same commit.

Release 4.0 changes the RTL, so every database is new and a tape-out of any
of them needs a full mask set. Releases 3.0 and 3.1 carry FR5 and FR6. With
their databases, a mesh must raise ``mesh_rxlinkactivereq`` no earlier than
the fifth ``clk_core`` edge after ``rst_core_n`` rises, or the link stays
down until the next core reset. While ``d2d_tx_ready`` is held low, a new
request's first issue can leave on the link ahead of an old write's last
beat on the same tag, which can corrupt or lose that write's data.


Verification
------------

The testbench is self-checking and is written from the Interface chapter.
Its reference model is a transaction-level SystemVerilog model that it uses
as its scoreboard: it follows every request by tag, predicts each response
and beat on the mesh with the requester's IDs, and checks the latency
bounds. It drops and counts a late RetryAck by the rule of `Grant pick and
reissue`_, and the bench compares its counts with RETRY_ACKS, REISSUES and
PROTOCOL_ERRORS. Each run is selected by the plusarg ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every run checks the 7-edge grant to
reissue and 5-edge response bounds on every transaction it makes, and
checks that no first issue or local DBIDResp takes a tag whose last write
still has a beat to send, that no first issue shares a chunk with the last
beat of the write before it on its tag, and that a freed tag is not taken
again within two edges of the event that freed it. The runs together take
under 40 s in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - ``workload``
     - Sustained workload: reads and full-line writes alternating, one request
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
     - RetryAck to a reissue. A RetryAck six cycles after each kind of
       response of its issue (DBIDResp, Comp, CompDBIDResp, a CompData
       beat, ReadReceipt), once with a credit of its type banked that must
       stay banked. A response to a free tag (counted and dropped),
       unsupported opcodes, ExpCompAck and Excl (local Comp with NDERR).
   * - ``races``
     - Two requests racing for the last tag and the last line. All tags in
       use. Two requests to one address. A mesh write beat and a link read
       on one write-data macro. A response and a RetryAck of one tag in
       consecutive chunks, for each kind of response. A read's RetryAck
       beside a CompData beat of its tag in the same chunk, with the beat
       fitting and not. A RetryAck beside a same-tag beat that does not
       count (a write's, a dataless request's, DataID bit 0 set), which is
       taken. Then ``deactivate_race`` from a new power-up.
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
       clear, ENABLE gating the REQ credits while the mesh holds 8 DAT
       credits. Then ``enable_stall`` from a new power-up.
   * - ``random``
     - Random mix of every opcode, size, order, retries and grants, with
       random stalls on ``d2d_tx_ready``, ``d2d_rx_valid`` and the mesh
       credits, and about 70 long transmit stalls of 2 to 24 cycles. Seed
       from a plusarg.
   * - ``tags``
     - Two parts on one bring-up. First, reads hold tags 0 to 31 and
       full-line writes take every tag from 32 to 159, so tags 128 to 159
       write the lines of the reads. Every write takes both beats, and every
       entry clears once the far side completes. Then reads hold tags 0 to
       146, and ten reads retried on their own credit types take tags 147
       to 156. Their grants arrive in tag order while ``d2d_tx_ready`` is
       low, so the later winners are parked. This is done twice, first with
       the parked pointer at its reset value, then with it at tag 156, where
       the next parked entry to leave is the lowest. Each part also runs
       alone as ``upper_tags`` and ``parked_order``.

A run may add ``+also=NAME`` to run a second test after the first, from a
new power-up. A bench has twelve runs at most, so the four cases below are
part of the bench as second tests, run as
``+test=registers +also=enable_stall``,
``+test=races +also=deactivate_race``,
``+test=core_reset +also=early_activation`` and
``+test=tags +also=write_tag_reuse``. Each also runs alone as
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - ``enable_stall``
     - Design review FR1. ENABLE is cleared with no tag in use and the mesh
       holding 8 credits of each kind, then the mesh sends five
       WriteNoSnpFull on its held REQ credits. Every write must complete,
       STATUS must show no tag in use, and write beats may not wait 64
       cycles in RUN without a DAT credit.
   * - ``deactivate_race``
     - Design review FR2. The mesh lowers its request at the edge after a
       write beat, and then, with ENABLE set again just as the request
       falls, at offsets swept around a measured credit latency until a
       credit is handed out in the last RUN cycle. The acknowledge may not
       fall while the mesh holds a credit.
   * - ``early_activation``
     - Design review FR5. With the link up and idle, ``rst_core_n`` falls
       between edges and rises 12 cycles later, with the mesh reset
       alongside. The mesh raises ``mesh_rxlinkactivereq`` just after edge
       k from the rise, k from 1 to 5, one reset each, and once more with
       k = 1 after a pulse shorter than one cycle. Both activation outputs
       must be high by the third edge after the later of the marker's
       return and the mesh inputs seen low together, and a write and a
       read must then complete.
   * - ``write_tag_reuse``
     - Design review FR6. Write W takes tag T and has both beats in, the
       adapter stalls while two reads fill the transmit and skid
       registers, the far side's CompDBIDResp for T arrives and Comp is
       forwarded, then write N arrives and the adapter resumes. Run from an
       idle bridge and again with every other tag held by reads, so that N
       must take T. N's first issue on T must leave at least two edges
       after the chunk with W's last beat.

The first two cases failed on release 2.0's RTL and passed on revision
2.1's RTL and netlist (run record Revision 2.1). The last two failed on
release 3.0's RTL and pass on release 4.0's (run record Release 4.0). Every
run checks that
``mesh_rxlinkactiveack`` never falls while the mesh holds a credit. The
``errors`` run sends its DAT flit without a credit in DEACTIVATE, where no
DAT credit comes back. The bench does not check ``scan_out`` for unknown
values, because a routed netlist started from unknown values leaves the
chain ends unknown and the Interface chapter defines ``scan_out`` in shift
mode only.

Besides the bench, a short four-state simulation checks that no control
output is unknown after reset, and a scan shift simulation runs through
every chain.

You can run the bench outside the sign-off command with ``make bench``. It
runs every run of the bench section of ``design.json`` in the simulator, in
four states, on the RTL with the SRAM models and with models of the kit
cells that the RTL instantiates, which ``make`` generates from the kit's
Liberty. It writes one log a run under ``build/checks/bench/`` and fails
when any run fails. ``make bench-fails`` runs the bench on copies of the
RTL with one fault each, from the patches in ``tests/cases/``, and passes
only when each expected run fails with its expected error:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Patch
     - Fault
     - Runs that must fail
   * - ``bench_second_beat_136``
     - tracker entry 136 never takes a second write beat
     - ``tags``
   * - ``bench_early_activation``
     - the mesh link samples its inputs only after the domain reset, from
       copies reset high
     - ``core_reset`` (``early_activation``)
   * - ``bench_write_beat_fetched``
     - a write beat counts as sent when it is read from the store
     - ``tags`` (``write_tag_reuse``), ``random``, ``races``
   * - ``bench_stop_hold_open``
     - the STOP hold ends without the mesh seen stopped
     - ``core_reset``

Mutants without an effect at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check draws its mutants at random with a fixed seed.
On release 1.0's RTL three of those it drew changed logic whose value never
reaches a port or a register, so no run of the bench could kill them. The
reasoning for each follows from the signals involved. Each was also applied
by hand to a copy of that RTL, and ``make bench`` on that copy passed every
run. The first and the third pieces of logic had no function and are
removed from the RTL. The second stays.

*Link reset marker ahead of a reissue.* In release 1.0's RTL the mutant
dropped the term ``~marker_pending`` from ``take_reissue`` in
``c2c_packer``. A core reset
sets ``marker_pending``, clears ``skid_valid`` and empties the packer's
reissue queue at the same edge. In the first cycle after the reset the
marker alone makes ``chunk_valid`` high while ``skid_valid`` is low, so
``chunk_fire`` is high and ``marker_pending`` clears at the next edge. A
reissue needs a RetryAck to a first issue, and first issues leave only
behind the marker, so the reissue queue is still empty in that cycle.
``reissue_pending`` is therefore low whenever ``marker_pending`` is high,
and the term never changes ``take_reissue``. The same holds for the term in
``take_issue``, because ``issue_valid`` is also reset.

*Response table entry 102.* The mutant opens the clock gate of entry 102 of
``c2c_response_table`` whenever ``write_line`` is 102, with or without
``write_enable``. ``write_line`` and ``write_requester`` come from
registers that load together at every pop of the REQ ingress queue, so the
entry can only load again the requester of the last popped request whose
candidate tag was 102. With 160 tracker entries, line 102 belongs to tag
102 alone. The entry is read only by a response forwarded on tag 102. Such
a response needs tag 102 to hold a write, a dataless request or an ordered
read, and that request wrote the entry at its own allocation. While it
holds the tag, no candidate is tag 102 (a candidate is always a free tag,
or tag 0 when none is free), so the next pop moves ``write_line`` away from
102. A load without ``write_enable`` therefore writes the same requester
again, or writes one that no response reads before the next allocation of
tag 102 rewrites the entry. The argument covers entries 32 to 127. Entries
0 to 31 are shared with tags 128 to 159, and there the term is needed.

*Head class of the REQ ingress queue.* In release 1.0's RTL the mutant
changed ``queue_count > 4'd1`` to ``queue_count > 4'd0`` where
``c2c_mesh_ingress`` updates ``head_class`` at a pop. The two differ only
at a pop that empties the queue without a push in the same cycle, where the
mutant loads the stale class of the next queue entry. The queue is then empty and
``head_valid`` is low. Every use of ``head_class`` (``alloc_valid``,
``local_fire``, and through them the tag allocation, the request registers
and the own-response push) is gated by ``head_valid``. The next push finds
the count at 0 and loads ``head_class`` from the pushed flit in both forms,
so the class is the same whenever the queue holds a request.

The table lists what the RTL does with each.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Change
   * - ``c2c_packer``
     - ``~marker_pending`` is removed from ``take_reissue`` and
       ``take_issue``. It had no function.
   * - ``c2c_mesh_ingress``
     - The second branch of the ``head_class`` update tests ``queue_pop``
       alone, without the compare of ``queue_count`` with 1. The compare
       had no function.
   * - ``c2c_response_table``
     - None. The ``write_enable`` term of entries 32 to 127 has no logic
       function, but it keeps the entry's clock gate closed between
       allocations and so saves clock power.

With the two removals the packer's and the REQ ingress's mutants no longer
exist. On the RTL frozen at commit c7ec15e the mutant check caught 29 of 30
mutants and 20 of 20 control mutants (run record Release 2.0 function run).
Its one survivor is the response table's ``write_enable`` term above, at
line 41 of ``c2c_response_table.v``, and it survives wherever the check
draws it.

*Credit terms of credits_home.* ``credits_home`` in ``c2c_mesh_ingress``
also needs ``~req_credit_next & ~dat_credit_next`` (Design review FR2),
which revision 2.1 added in metal and release 3.0 holds in the RTL. With
DAT credits free of ENABLE, the DAT count is at least 1 in every RUN cycle
after the first, because a credit goes out whenever the count is below 8
and the mesh spends at most one a cycle. ``credits_home`` therefore already reads 0 in the cycle that
FR2 names, as long as the mesh keeps ``mesh_rxlinkactivereq`` high until it
sees the acknowledge, as the Link activation table requires. A mutant that
removes either term then survives every bench run. The terms stay, because
they keep the rule of the Link activation table without that argument (Design
review R10).

*Allocation load of a tracker entry.* On release 4.0's RTL the control
sample holds a mutant that sticks ``alloc_fire`` at 1 in the load of
``arrived_r`` in ``c2c_tracker``, at line 319, for entry 159. The entry's
flags are then cleared whenever the entry is the allocation candidate of
the request's class, whether or not the request is allocated. A candidate
is always a free tag, because the allocator builds it from the free tags
with this cycle's allocation removed, and only an allocation makes a tag
valid. The flags of a free entry are read only through terms gated by
``valid_r``, and the entry's allocation loads them again. The mutant
therefore changes no output. The same change applied by hand to every entry
of a copy of the RTL passed every run of ``make bench``. With the new
sample, ``signoff run --only coverage,mutants`` on release 4.0's RTL caught
29 of 30 mutants and 19 of 20 control mutants, with this mutant and the
response table's term as the survivors.

Protocol models
~~~~~~~~~~~~~~~

Retry and replay are the block's main job, so the protocol was
model-checked before the tracker's RTL was written, with one Murphi model of
the messages and one of the tracker's pipeline. Each counterexample became a
bench test. The Protocol models chapter below gives what the models cover,
what they found, what they leave out and what their writer had to decide.
The Interface chapter and the Integration notes carry those decisions.

.. include:: models.rst
