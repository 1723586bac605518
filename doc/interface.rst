Interface
=========

Maltese-C2C takes CHI requests from the local mesh and sends them over a
512-bit die-to-die stream to the far die. Every request goes out
speculatively with AllowRetry set. When the far side has no room it answers
RetryAck, later sends a PCrdGrant of the same credit type, and the bridge
then reissues the request from its own store with AllowRetry clear.
Responses and read data come back by link tag, and the bridge restores the
requester's IDs before they leave on the mesh.

This chapter states what you see at the ports and registers. It is written
to verify from, and it gives once every number and rule that a testbench
needs. The plan behind it is in the Specification.

Ports
-----

The top module is ``maltese_c2c`` with the parameter ``TRACKER_ENTRIES``
(256 planned, 160 to 256 allowed). Tags are 8 bits wide whatever the
parameter, and only tags 0 to ``TRACKER_ENTRIES`` - 1 are used.

The budget column gives the share of the clock period that is spent outside
the block (input or output delay). The reset column gives the value that the
output holds while its domain is in reset, as defined in `Resets`_. An
output marked "any" carries no meaning while its valid is low, and the
testbench must not check it then.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 44 8 10

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Reset
     - Budget
   * - ``clk_core``
     - 1
     - in
     - 
     - Core clock, 0.980 ns (1.02 GHz bin), 0.943 ns (1.06 GHz bin) or
       0.909 ns (1.10 GHz speed grade).
     - 
     - 
   * - ``clk_fabric``
     - 1
     - in
     - 
     - Fabric clock for AHB-Lite, 4 ns, asynchronous to ``clk_core``.
     - 
     - 
   * - ``rst_core_n``
     - 1
     - in
     - async
     - Core domain reset, active low.
     - 
     - none
   * - ``rst_fabric_n``
     - 1
     - in
     - async
     - Fabric domain reset, active low.
     - 
     - none
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 selects the reset pins in place of the reset synchronizers and
       opens every clock gate. Held at 0 in functional operation.
     - 
     - none
   * - ``scan_en``
     - 1
     - in
     - both
     - 1 shifts the scan chains. Held at 0 in functional operation.
     - 
     - shift mode only
   * - ``scan_in[15:0]``
     - 16
     - in
     - both
     - Scan chain inputs. Chain 15 is clocked by ``clk_fabric``, chains 0 to
       14 by ``clk_core``.
     - 
     - shift mode only
   * - ``scan_out[15:0]``
     - 16
     - out
     - both
     - Scan chain outputs.
     - any
     - shift mode only

Adapter transmit and receive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions are valid/ready streams on ``clk_core``. A chunk moves at a
rising edge at which valid and ready are both high. The bridge holds
``d2d_tx_valid`` and ``d2d_tx_data`` steady until the chunk is taken, and
never makes ``d2d_tx_valid`` depend on ``d2d_tx_ready``. The adapter must do
the same for ``d2d_rx_valid`` and ``d2d_rx_data``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 44 8 10

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Reset
     - Budget
   * - ``d2d_tx_data``
     - 512
     - out
     - core
     - Transmit chunk (`Transmit chunk`_).
     - any
     - 470 ps
   * - ``d2d_tx_valid``
     - 1
     - out
     - core
     - Transmit chunk valid. High only when at least one slot is valid.
     - 0
     - 470 ps
   * - ``d2d_tx_ready``
     - 1
     - in
     - core
     - Adapter takes the transmit chunk.
     - 
     - 470 ps
   * - ``d2d_rx_data``
     - 512
     - in
     - core
     - Receive chunk (`Receive chunk`_).
     - 
     - 470 ps
   * - ``d2d_rx_valid``
     - 1
     - in
     - core
     - Receive chunk valid.
     - 
     - 470 ps
   * - ``d2d_rx_ready``
     - 1
     - out
     - core
     - Bridge takes the receive chunk. High whenever the core domain is out
       of reset and the egress has room. It stays high while the mesh
       returns TXRSP and TXDAT credits at one per cycle.
     - 0
     - 470 ps

Mesh port
~~~~~~~~~

The mesh port is a CHI link on ``clk_core`` with two inbound channels (REQ
and DAT, named RX from the bridge's side) and two outbound channels (RSP and
DAT, named TX). A flit is valid in the cycle its ``flitv`` is high, and each
``lcrdv`` pulse is one link credit.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 44 8 10

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Reset
     - Budget
   * - ``mesh_rxreq_flit``
     - 128
     - in
     - core
     - Request flit (`REQ flit`_).
     - 
     - 400 ps
   * - ``mesh_rxreq_flitv``
     - 1
     - in
     - core
     - Request flit valid. Uses one REQ credit.
     - 
     - 400 ps
   * - ``mesh_rxdat_flit``
     - 368
     - in
     - core
     - Write data flit (`DAT flit`_).
     - 
     - 400 ps
   * - ``mesh_rxdat_flitv``
     - 1
     - in
     - core
     - Write data flit valid. Uses one DAT credit.
     - 
     - 400 ps
   * - ``mesh_txrsp_lcrdv``
     - 1
     - in
     - core
     - One TXRSP credit from the mesh.
     - 
     - 400 ps
   * - ``mesh_txdat_lcrdv``
     - 1
     - in
     - core
     - One TXDAT credit from the mesh.
     - 
     - 400 ps
   * - ``mesh_rxlinkactivereq``
     - 1
     - in
     - core
     - Mesh asks to activate the inbound link.
     - 
     - 400 ps
   * - ``mesh_txlinkactiveack``
     - 1
     - in
     - core
     - Mesh acknowledges the outbound link.
     - 
     - 400 ps
   * - ``mesh_txrsp_flit``
     - 72
     - out
     - core
     - Response flit (`RSP flit`_).
     - any
     - 400 ps
   * - ``mesh_txrsp_flitv``
     - 1
     - out
     - core
     - Response flit valid. Uses one TXRSP credit.
     - 0
     - 400 ps
   * - ``mesh_txdat_flit``
     - 368
     - out
     - core
     - Read data flit (`DAT flit`_).
     - any
     - 400 ps
   * - ``mesh_txdat_flitv``
     - 1
     - out
     - core
     - Read data flit valid. Uses one TXDAT credit.
     - 0
     - 400 ps
   * - ``mesh_rxreq_lcrdv``
     - 1
     - out
     - core
     - One REQ credit to the mesh.
     - 0
     - 400 ps
   * - ``mesh_rxdat_lcrdv``
     - 1
     - out
     - core
     - One DAT credit to the mesh.
     - 0
     - 400 ps
   * - ``mesh_rxlinkactiveack``
     - 1
     - out
     - core
     - Bridge acknowledges the inbound link.
     - 0
     - 400 ps
   * - ``mesh_txlinkactivereq``
     - 1
     - out
     - core
     - Bridge asks to activate the outbound link.
     - 0
     - 400 ps

AHB-Lite
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 44 8 10

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Reset
     - Budget
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - Slave select.
     - 
     - 1.8 ns
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - Byte address. Bits [1:0] are ignored.
     - 
     - 1.8 ns
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - NONSEQ or SEQ starts an access. IDLE and BUSY get a zero-wait OKAY.
     - 
     - 1.8 ns
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - 1 for a write.
     - 
     - 1.8 ns
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - Ignored. Every access is taken as a word access.
     - 
     - 1.8 ns
   * - ``ahb_hburst``
     - 3
     - in
     - fabric
     - Ignored.
     - 
     - 1.8 ns
   * - ``ahb_hprot``
     - 4
     - in
     - fabric
     - Ignored.
     - 
     - 1.8 ns
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - Write data, in the data phase.
     - 
     - 1.8 ns
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - Bus ready. An address phase is taken when ``ahb_hsel``,
       ``ahb_hready`` and ``ahb_htrans[1]`` are high.
     - 
     - 1.8 ns
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - Slave ready. Low for wait states.
     - 1
     - 1.8 ns
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - 0 OKAY, 1 ERROR.
     - 0
     - 1.8 ns
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - Read data, valid in the last cycle of an OKAY read.
     - any
     - 1.8 ns

Mesh link layer
---------------

Credits
~~~~~~~

The bridge has an 8-entry REQ ingress queue and 8 REQ credits. Write beats
never wait in the bridge, so DAT has no queue behind its pin register, and
the bridge has 8 DAT credits. It pulses ``mesh_rxreq_lcrdv`` or
``mesh_rxdat_lcrdv`` once for each credit that it hands to the mesh, at
most one per cycle on each channel. A credit comes back to the bridge when
the flit that used it leaves the REQ queue or the DAT pin register, or
when the mesh returns it unused with a credit return flit. The mesh never
holds more than 8 credits of each kind.

On the outbound channels the bridge counts every ``mesh_txrsp_lcrdv`` and
``mesh_txdat_lcrdv`` pulse that arrives while ``mesh_txlinkactivereq`` is
high, and sends one flit for each credit. It holds up to 15 credits on each
channel, the most that CHI allows. The bridge never sends a credit return
flit.

Full rate needs the credit loop to fit the credits. From a flit registered at
the bridge's input pins, the bridge hands out the freed credit (``lcrdv``
registered at its output pin) at most 3 edges later when the flit leaves the
queue at once. The mesh's share of the loop, from that ``lcrdv`` to the next
flit that uses it at the bridge's input pins, must therefore be at most 5
edges for the REQ and DAT channels to run at one flit per cycle. On the
outbound channels the bridge can send a flit at most 2 edges after a credit
is registered at its input pin, so the mesh must give at least as many
credits as its own share of the loop in edges plus 2 to take one flit per
cycle.

A flit that arrives on REQ or DAT in RUN or DEACTIVATE while the mesh holds
no credit of that kind is dropped and counted in PROTOCOL_ERRORS.

CTRL.ENABLE gates the REQ credits only. While ENABLE is 0 the bridge hands
out no REQ credits, and it hands out DAT credits as it does with ENABLE set,
up to 8 at the mesh while the inbound direction is in RUN. REQ credits that
the mesh already holds stay valid, and the requests that use them are
handled normally, so every accepted write gets DAT credits for all its
beats. A DAT flit that matches no waiting write is dropped and counted, as
at any time (`Opcodes`_).

Link activation
~~~~~~~~~~~~~~~

Each direction has the CHI link states below, named by its request and
acknowledge signals. For the inbound direction the request is
``mesh_rxlinkactivereq`` (mesh) and the acknowledge is
``mesh_rxlinkactiveack`` (bridge). For the outbound direction the request is
``mesh_txlinkactivereq`` (bridge) and the acknowledge is
``mesh_txlinkactiveack`` (mesh).

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 35 35

   * - State
     - Req
     - Ack
     - Inbound (REQ, DAT into the bridge)
     - Outbound (RSP, DAT out of the bridge)
   * - STOP
     - 0
     - 0
     - No credits are handed out. Flits are ignored.
     - No flits are sent. The mesh must send no credits in STOP (an
       ``lcrdv`` pulse in STOP is counted, and the mesh must not rely on
       this).
   * - ACTIVATE
     - 1
     - 0
     - The bridge raises ``mesh_rxlinkactiveack`` within 3 edges unless it
       holds the link in STOP (see below).
     - The bridge has raised ``mesh_txlinkactivereq`` and counts credits. No
       flits are sent.
   * - RUN
     - 1
     - 1
     - Credits are handed out, up to 8 of each kind. REQ credits need
       ENABLE 1 (`Credits`_). Flits are taken.
     - Flits are sent against credits.
   * - DEACTIVATE
     - 0
     - 1
     - No new credits are handed out. Flits and credit return flits are
       taken. The bridge lowers ``mesh_rxlinkactiveack`` once the mesh holds
       no credit of either kind.
     - Not entered by the bridge except through a core reset, which forces
       ``mesh_txlinkactivereq`` low.

The bridge registers ``mesh_rxlinkactivereq`` and then decides each credit
a cycle ahead of its ``lcrdv`` pulse, so a credit that it hands out in its
last RUN cycle can reach the mesh up to the third ``clk_core`` edge after
the request falls. The mesh counts such a credit and returns it in
DEACTIVATE like any other. This is common on DAT, since DAT credits are
handed out whenever the mesh holds fewer than 8, ENABLE or not. The bridge
counts a credit as held by the mesh from the cycle in which it decides to
hand it out, so such a credit keeps ``mesh_rxlinkactiveack`` high until it
comes back.

A credit return flit is a REQ flit with Opcode 0x00 (ReqLCrdReturn) or a DAT
flit with Opcode 0x0 (DataLCrdReturn). It returns one credit to the bridge,
takes no queue entry and draws no response.

After a core reset both directions start in STOP and the bridge holds them
there until all of these have happened: the far side has returned the link
reset marker (`Link reset marker`_), and ``mesh_rxlinkactivereq`` and
``mesh_txlinkactiveack`` have been seen low together at one ``clk_core``
edge after ``rst_core_n`` falls, during the reset or after it. The bridge
then raises ``mesh_txlinkactivereq`` and acknowledges
``mesh_rxlinkactivereq`` when it rises. With the request already high, both
outputs are high by the third edge after the later of the edge that takes
the returned marker and the edge at which the low pair is seen. The mesh
may raise ``mesh_rxlinkactivereq`` at any edge after ``rst_core_n`` rises.
The hold
keeps the bridge from meeting a mesh that still runs on credits from before
the reset.

STATUS bit 1 shows the inbound direction in RUN and STATUS bit 2 the
outbound direction in RUN.

Flit formats
------------

All fields are listed from the least significant bit.

REQ flit
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use in the bridge
   * - [3:0]
     - QoS
     - Copied to the link request and to every response.
   * - [14:4]
     - TgtID
     - Copied to the link request.
   * - [25:15]
     - SrcID
     - Kept in the reverse map and response table, returned as TgtID.
   * - [37:26]
     - TxnID
     - Kept in the reverse map and response table, returned as TxnID.
   * - [44:38]
     - Opcode
     - Decides forwarding (`Opcodes`_).
   * - [47:45]
     - Size
     - Decides the number of data beats (`Beats`_).
   * - [95:48]
     - Addr
     - Copied. Addr[5] gives DataID for a single-beat request.
   * - [96]
     - NS
     - Copied.
   * - [97]
     - AllowRetry
     - Ignored. The bridge sets it on the link.
   * - [99:98]
     - Order
     - Copied. Non-zero makes the request ordered.
   * - [103:100]
     - PCrdType
     - Ignored. The bridge sets it on the link.
   * - [107:104]
     - MemAttr
     - Copied.
   * - [108]
     - SnpAttr
     - Copied.
   * - [109]
     - ExpCompAck
     - 1 makes the request unsupported.
   * - [110]
     - Excl
     - 1 makes the request unsupported.
   * - [118:111]
     - LPID
     - Copied.
   * - [119]
     - TraceTag
     - Copied to the link request and to every response.
   * - [127:120]
     - RSVDC
     - Copied.

RSP flit
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value sent by the bridge
   * - [3:0]
     - QoS
     - The request's QoS.
   * - [14:4]
     - TgtID
     - The request's SrcID.
   * - [25:15]
     - SrcID
     - NODE_ID.
   * - [37:26]
     - TxnID
     - The request's TxnID.
   * - [42:38]
     - Opcode
     - See `Responses to the mesh`_.
   * - [44:43]
     - RespErr
     - From the far side, 2'b00 for a local DBIDResp, 2'b11 for a local
       Comp.
   * - [47:45]
     - Resp
     - From the far side, 0 for a local response.
   * - [50:48]
     - FwdState
     - From the far side, 0 for a local response.
   * - [62:51]
     - DBID
     - The link tag, zero-extended. 0 for a local Comp.
   * - [66:63]
     - PCrdType
     - Always 0.
   * - [67]
     - TraceTag
     - The request's TraceTag.
   * - [71:68]
     - zero
     - Always 0.

DAT flit
~~~~~~~~

The same format is used for write data from the mesh and read data to the
mesh.

.. list-table::
   :header-rows: 1
   :widths: 15 20 32 33

   * - Bits
     - Field
     - Write data in (used)
     - Read data out (value sent)
   * - [3:0]
     - QoS
     - Ignored.
     - The request's QoS.
   * - [14:4]
     - TgtID
     - Ignored.
     - The request's SrcID.
   * - [25:15]
     - SrcID
     - Ignored.
     - NODE_ID.
   * - [37:26]
     - TxnID
     - Tag of the write (the DBID that the requester was given). Bits
       [11:8] must be 0.
     - The request's TxnID.
   * - [48:38]
     - HomeNID
     - Ignored.
     - NODE_ID.
   * - [52:49]
     - Opcode
     - 0x0 is a credit return. Any other value is taken as write data and
       not checked.
     - CompData (0x4).
   * - [54:53]
     - RespErr
     - Ignored.
     - From the far side.
   * - [57:55]
     - Resp
     - Ignored.
     - From the far side.
   * - [69:58]
     - DBID
     - Ignored.
     - The link tag, zero-extended.
   * - [71:70]
     - CCID
     - Ignored.
     - Always 0.
   * - [73:72]
     - DataID
     - Beat position, 0 or 2.
     - From the far side.
   * - [74]
     - TraceTag
     - Ignored.
     - The request's TraceTag.
   * - [79:75]
     - zero
     - Ignored.
     - Always 0.
   * - [111:80]
     - BE
     - Byte enables, sent on the link.
     - All ones.
   * - [367:112]
     - Data
     - Sent on the link.
     - From the far side.

Chunk formats
-------------

Each chunk has a 128-bit slot in bits [127:0] and a 384-bit data slot in bits
[511:128]. The top bit of each slot is its valid bit (chunk bits 127 and
511). A field that the tables mark zero is sent as 0 and ignored on receive.
A slot whose valid bit is 0 carries no meaning.

Transmit chunk
~~~~~~~~~~~~~~

The request slot carries a link request: the REQ flit with SrcID and TxnID
removed and the tag in their place.

.. list-table:: Request slot
   :header-rows: 1
   :widths: 15 15 20 50

   * - Slot bits
     - Chunk bits
     - Field
     - Value
   * - [3:0]
     - [3:0]
     - QoS
     - From the request.
   * - [14:4]
     - [14:4]
     - TgtID
     - From the request.
   * - [22:15]
     - [22:15]
     - Tag
     - Link tag.
   * - [29:23]
     - [29:23]
     - Opcode
     - From the request.
   * - [32:30]
     - [32:30]
     - Size
     - From the request.
   * - [80:33]
     - [80:33]
     - Addr
     - From the request.
   * - [81]
     - [81]
     - NS
     - From the request.
   * - [82]
     - [82]
     - AllowRetry
     - 1 on the first issue, 0 on a reissue.
   * - [84:83]
     - [84:83]
     - Order
     - From the request.
   * - [88:85]
     - [88:85]
     - PCrdType
     - 0 on the first issue, the granted type on a reissue.
   * - [92:89]
     - [92:89]
     - MemAttr
     - From the request.
   * - [93]
     - [93]
     - SnpAttr
     - From the request.
   * - [94]
     - [94]
     - ExpCompAck
     - 0 (only such requests are forwarded).
   * - [95]
     - [95]
     - Excl
     - 0 (only such requests are forwarded).
   * - [103:96]
     - [103:96]
     - LPID
     - From the request.
   * - [104]
     - [104]
     - TraceTag
     - From the request.
   * - [112:105]
     - [112:105]
     - RSVDC
     - From the request.
   * - [113]
     - [113]
     - Marker
     - 1 for the link reset marker, when every other field but valid is 0.
   * - [126:114]
     - [126:114]
     - zero
     - Always 0.
   * - [127]
     - [127]
     - Valid
     - 1 when the slot carries a request or the marker.

.. list-table:: Transmit data slot
   :header-rows: 1
   :widths: 15 15 20 50

   * - Slot bits
     - Chunk bits
     - Field
     - Value
   * - [255:0]
     - [383:128]
     - Data
     - One 32-byte beat of write data.
   * - [287:256]
     - [415:384]
     - BE
     - The beat's byte enables.
   * - [295:288]
     - [423:416]
     - Tag
     - Link tag of the write.
   * - [297:296]
     - [425:424]
     - DataID
     - Beat position, as the requester sent it.
   * - [301:298]
     - [429:426]
     - Opcode
     - NonCopyBackWrData (0x3).
   * - [382:302]
     - [510:430]
     - zero
     - Always 0.
   * - [383]
     - [511]
     - Valid
     - 1 when the slot carries a beat.

Receive chunk
~~~~~~~~~~~~~

.. list-table:: Response slot
   :header-rows: 1
   :widths: 15 15 20 50

   * - Slot bits
     - Chunk bits
     - Field
     - Meaning
   * - [7:0]
     - [7:0]
     - Tag
     - Link tag. Ignored for PCrdGrant.
   * - [12:8]
     - [12:8]
     - Opcode
     - RSP opcode (`Opcodes`_).
   * - [14:13]
     - [14:13]
     - RespErr
     - Forwarded.
   * - [17:15]
     - [17:15]
     - Resp
     - Forwarded.
   * - [20:18]
     - [20:18]
     - FwdState
     - Forwarded.
   * - [24:21]
     - [24:21]
     - PCrdType
     - Credit type of a RetryAck or PCrdGrant.
   * - [25]
     - [25]
     - Marker
     - 1 when the far side returns the link reset marker.
   * - [126:26]
     - [126:26]
     - zero
     - Ignored.
   * - [127]
     - [127]
     - Valid
     - 1 when the slot carries a response or the marker.

.. list-table:: Receive data slot
   :header-rows: 1
   :widths: 15 15 20 50

   * - Slot bits
     - Chunk bits
     - Field
     - Meaning
   * - [255:0]
     - [383:128]
     - Data
     - One 32-byte beat of read data.
   * - [263:256]
     - [391:384]
     - Tag
     - Link tag of the read.
   * - [267:264]
     - [395:392]
     - Opcode
     - CompData (0x4).
   * - [269:268]
     - [397:396]
     - RespErr
     - Forwarded.
   * - [272:270]
     - [400:398]
     - Resp
     - Forwarded.
   * - [274:273]
     - [402:401]
     - DataID
     - Forwarded.
   * - [382:275]
     - [510:403]
     - zero
     - Ignored.
   * - [383]
     - [511]
     - Valid
     - 1 when the slot carries a beat.

The bridge sends a transmit chunk whenever either slot has something to
carry, and fills both slots in one chunk when it can. A reissue takes the
request slot ahead of a first issue.

Opcodes
-------

A request with one of the opcodes below, ExpCompAck = 0 and Excl = 0 is
forwarded. Any other request (another opcode, ExpCompAck = 1 or Excl = 1)
takes no tag and is completed locally with an RSP Comp with RespErr = 2'b11
(NDERR). The bridge gives such a request no DBIDResp, so no data is sent for
it, and counts it in LOCAL_COMPLETIONS. REQ Opcode 0x00 is a credit return
and not a request.

.. list-table:: Forwarded requests
   :header-rows: 1
   :widths: 25 10 15 50

   * - Request
     - Opcode
     - Class
     - Needs
   * - ReadOnce
     - 0x03
     - read
     - A tag. An ordered read (Order not 0) also needs a line.
   * - ReadNoSnp
     - 0x04
     - read
     - As ReadOnce.
   * - CleanShared
     - 0x08
     - dataless
     - A tag and a line.
   * - CleanInvalid
     - 0x09
     - dataless
     - A tag and a line.
   * - MakeInvalid
     - 0x0A
     - dataless
     - A tag and a line.
   * - WriteUniquePtl
     - 0x18
     - write
     - A tag and a line.
   * - WriteUniqueFull
     - 0x19
     - write
     - A tag and a line.
   * - WriteNoSnpPtl
     - 0x1C
     - write
     - A tag and a line.
   * - WriteNoSnpFull
     - 0x1D
     - write
     - A tag and a line.

.. list-table:: Response and data opcodes
   :header-rows: 1
   :widths: 25 10 65

   * - Message
     - Opcode
     - Handling
   * - RetryAck (RSP)
     - 0x3
     - Received. The entry waits for a grant of its PCrdType. Not forwarded.
   * - Comp (RSP)
     - 0x4
     - Received for writes and dataless requests and forwarded. Sent
       locally with NDERR for unsupported requests.
   * - CompDBIDResp (RSP)
     - 0x5
     - Received for writes. Forwarded as Comp or CompDBIDResp (`Responses
       to the mesh`_).
   * - DBIDResp (RSP)
     - 0x6
     - Received for writes. Forwarded for ordered writes only. Sent locally
       for unordered writes.
   * - PCrdGrant (RSP)
     - 0x7
     - Received. Picks a waiting entry of its type or is banked. Not
       forwarded.
   * - ReadReceipt (RSP)
     - 0x8
     - Received for ordered reads and forwarded.
   * - NonCopyBackWrData (DAT)
     - 0x3
     - Write data beats on the link.
   * - CompData (DAT)
     - 0x4
     - Read data beats, received and forwarded.

A response that does not fit its tag is a protocol error: it is dropped and
counted in PROTOCOL_ERRORS. The responses that fit are listed below, each
at most once per issue and beat. Everything else is an error, including any
response to a free tag and a RetryAck to a reissue. A RetryAck fits only
before any other response of its issue, as given below the table.

.. list-table:: Expected responses
   :header-rows: 1
   :widths: 25 75

   * - Request class
     - Responses that fit
   * - Write
     - RetryAck (first issue only), DBIDResp and Comp in either order, or
       CompDBIDResp.
   * - Read, Order = 0
     - RetryAck (first issue only), CompData beats (1 or 2).
   * - Read, Order not 0
     - RetryAck (first issue only), ReadReceipt, CompData beats, with the
       ReadReceipt before, between or after the beats.
   * - Dataless
     - RetryAck (first issue only), Comp.

A mesh write beat whose TxnID does not name a write that still awaits a beat
with that DataID is also a protocol error, dropped and counted. A marker in
the response slot while the link is up is dropped and counted too, and a
beat in the data slot of the same chunk is handled as usual. A
DBIDResp, Comp, CompData or ReadReceipt for an entry that waits on a credit
is a protocol error as well. When a RetryAck to a reissue is dropped, the
entry stays as it was and waits for its completion.

The bridge also drops and counts a RetryAck whose entry has already taken
a response of the same issue: a DBIDResp, Comp, CompDBIDResp, ReadReceipt
or CompData beat. The RetryAck takes no banked credit and sends nothing to
the reissue queue, the entry stays as it was and completes normally, and
RETRY_ACKS does not count it. A response taken in one chunk counts for a
RetryAck in any later chunk, the next one included. For a read, a CompData
beat with DataID bit 0 clear in the data slot of the same chunk as the
RetryAck, with the same tag, counts as taken before it. The beat is
forwarded if it fits and dropped and counted if not. For a write or
dataless request such a beat is dropped and counted, and the RetryAck is
taken.

Beats
-----

A request with Size <= 5 (32 bytes or less) moves exactly one data beat,
with DataID = {Addr[5], 1'b0}. A request with Size 6 moves two beats, with
DataID 0 and 2. This holds for reads and writes alike. Size 7 (128 bytes)
is larger than a line, so such a request takes no tag and is completed
locally like an unsupported opcode (see `Opcodes`_).

Beats of one line may go on the link in either order, and beats of
different lines interleave. Beats from the far side may arrive in either
order and are forwarded in the order they arrive.

Responses to the mesh
---------------------

Every response and data flit that the bridge sends carries the IDs of the
request it belongs to, as the RSP and DAT tables show.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Received from the far side
     - Request
     - Sent on the mesh
   * - DBIDResp
     - write, Order = 0
     - Nothing. The requester already has the bridge's DBIDResp.
   * - DBIDResp
     - write, Order not 0
     - DBIDResp, DBID = tag.
   * - CompDBIDResp
     - write, Order = 0
     - Comp.
   * - CompDBIDResp
     - write, Order not 0
     - CompDBIDResp, DBID = tag.
   * - Comp
     - write or dataless
     - Comp.
   * - ReadReceipt
     - read, Order not 0
     - ReadReceipt.
   * - CompData beat
     - read
     - CompData beat, BE all ones, CCID 0.

When both wait for TXRSP in one cycle, a forwarded response goes ahead of
the bridge's own DBIDResp and local Comp. The bridge's own responses leave
in the order of their requests.

Transactions
------------

A request is taken from the REQ queue only when a tag is free and, if it
needs one, a line is free (`Opcodes`_). There are 128 lines. A request that
needs a line waits while a line is free only while 128 or more tags are in
use. Requests leave the queue in the
order they arrived. A request at the head that waits for a tag or a line
holds back every request behind it, and the queue keeps the credits of its
waiting entries, so the mesh sees the back-pressure as withheld REQ
credits. A request that is completed locally needs neither and leaves the
queue in its turn. The bridge never answers a mesh request with RetryAck.
The tag and line numbers that are chosen are free to the implementation, and
the testbench must not predict them.

Write without Order
~~~~~~~~~~~~~~~~~~~

1. The write takes a tag T and a line, and is sent on the link with
   AllowRetry = 1.
2. The bridge sends its own DBIDResp to the requester with DBID = T.
3. The requester sends its beats (1 or 2) with TxnID = T. They are kept in
   the line.
4. The far side sends DBIDResp (not forwarded) and Comp (forwarded), or a
   CompDBIDResp (forwarded as Comp).
5. Once the far side's DBIDResp or CompDBIDResp has arrived and every beat
   is in, the beats are sent on the link in the data slot.
6. Tag and line are freed once the completion has been forwarded and every
   beat has been sent, that is, taken by the adapter. No later request on
   tag T leaves on the link before or beside the last beat.

Write with Order
~~~~~~~~~~~~~~~~

The bridge sends no DBIDResp of its own. The far side's DBIDResp is
forwarded with DBID = T, and a CompDBIDResp is forwarded as CompDBIDResp.
Only then can the requester send its beats, so a retried ordered write never
lets the requester's next ordered write reach the far side first. Steps 3,
5 and 6 of the unordered write apply unchanged.

Read
~~~~

The read takes a tag T and is sent on the link. Each CompData beat is
forwarded with the requester's IDs from the reverse map. The tag is freed
when the last beat (1 or 2, from Size) has been forwarded.

Ordered read
~~~~~~~~~~~~

A read with Order not 0 takes a tag and a line. The far side's ReadReceipt
is forwarded. Tag and line are freed only after both the ReadReceipt and
every CompData beat have been forwarded, in whichever order they came.

Dataless
~~~~~~~~

CleanShared, CleanInvalid and MakeInvalid take a tag and a line, move no
data, and are freed when the far side's Comp has been forwarded.

Retry and reissue
~~~~~~~~~~~~~~~~~

A RetryAck that fits its entry (see Opcodes) sets the entry waiting on its
PCrdType and is counted in RETRY_ACKS. A PCrdGrant of type P picks one entry waiting on P
and clears its waiting state in the same cycle, so the next grant never
finds it. The picked entry is reissued from the request store with
AllowRetry = 0 and PCrdType = P, and each reissue is counted in REISSUES
when it is read from the store (`Registers`_). Reissues leave in the order
they were picked, one per cycle under back-to-back grants, while the
transmit side takes every chunk. A winner
that finds the reissue queue's head busy (for example while
``d2d_tx_ready`` is low) is parked, and so is every winner picked while
any entry is parked. Parked entries leave ahead of new winners, one each
time the head frees, round-robin by tag: the lowest parked tag above the
tag of the last parked entry to leave, or, if there is none, the lowest
parked tag. After reset no parked entry has left, so the first one to leave
is the lowest parked tag.

The pick is round-robin within each credit type. Each type keeps the tag of
its last winner. The next winner is the waiting entry of that type with the
lowest tag above the last winner, or, if there is none, the waiting entry of
that type with the lowest tag. After reset no type has a last winner, so the
first pick of each type takes its lowest waiting tag, tag 0 included. Banked credits
are counted up to 511 for each type.

The far side is one retry domain: its link agent sends every RetryAck and
PCrdGrant for the homes behind it, so a credit type names a credit on this
link. This is an integration requirement.

Banked grant
~~~~~~~~~~~~

A PCrdGrant that finds no entry waiting on its type is banked in a counter
for that type (one counter for each of the 16 types). A later RetryAck of
that type that fits its entry takes a banked credit at once, and its entry
is reissued as if the grant had come after it. A RetryAck that takes a
banked credit leaves its type's last winner unchanged. This covers a grant
that overtakes its RetryAck on the far die.

Link reset marker
~~~~~~~~~~~~~~~~~

After a core reset the first chunk that the bridge offers carries the link
reset marker in the request slot (bit 113 set, every other field but valid
0, data slot empty). Until the far side returns the marker (response slot
bit 25), the bridge takes every received chunk and drops it whole, without
counting it. The chunk that returns the marker is dropped whole as well.
STATUS bit 0 is then set, and mesh link activation follows.

The far side returns the marker only after it has retired every tag of this
link and released the credits that it reserved. It drops every request that
it has retried and not yet seen reissued, with the grants it owes for them.
For a write whose beats it still awaits, the far link agent itself supplies
those beats as cancelled data, so that every tag can retire. These are
integration requirements. While the bridge waits for the marker it takes no
request from the mesh, because the mesh link is not yet active.

Latency and throughput
----------------------

Edges are counted from the edge at which the received chunk is taken
(valid and ready high), which is edge 1. Both bounds hold while the
adapter takes every transmit chunk and, for a flit to the mesh, the bridge
holds a credit of its channel, once whatever an earlier stall left waiting
has gone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bound
     - Rule
   * - Grant to reissue, at most 7
     - The reissued request is registered onto ``d2d_tx_data``, with
       ``d2d_tx_valid`` high, at edge 7 or earlier. For a grant that was
       banked, edge 1 is the edge that took the RetryAck.
   * - Remote response to local response, at most 5
     - A forwarded RSP flit or CompData beat is registered onto the mesh
       output, with its ``flitv`` high, at edge 5 or earlier.

Every bench run checks both bounds on every transaction it makes.

Per cycle the bridge takes one request and one write beat from the mesh and
moves one 64-byte chunk each way. The throughput figure is

   link_gbps = 64 bytes x 1.06 GHz x min(Rreq, Rwr, Rtx, Rrx)

where each rate is counted per cycle over the measured window: Rreq the
requests taken from the mesh, Rwr the write beats taken from the mesh, Rtx
the data beats sent to the adapter and Rrx the data beats received from the
adapter. The workload alternates reads and full-line writes, with one
request and one write beat offered per cycle and the write beats of two
requesters interleaved. The link's peak is 67.8 GB/s and the bar is 64.4
GB/s (95%).

Registers
---------

The AHB-Lite slave decodes word addresses. Unmapped addresses read 0 and
ignore writes, with an OKAY response. Every register lives in the core
domain, so each access crosses to ``clk_core`` by a request and acknowledge
handshake and takes wait states (at most 12 with ``clk_core`` at 1.02 GHz or
faster). The testbench must not rely on an exact number of wait states.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE. 0 withholds REQ credits (`Credits`_). Other bits read
       0.
   * - 0x004
     - NODE_ID
     - RW
     - 0
     - [10:0] node ID sent as SrcID and HomeNID. Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] far marker returned (link up), [1] inbound mesh link in RUN, [2]
       outbound mesh link in RUN, [24:16] tags in use. Other bits read 0.
   * - 0x010
     - RETRY_ACKS
     - RO, write clears
     - 0
     - RetryAcks taken for first issues.
   * - 0x014
     - REISSUES
     - RO, write clears
     - 0
     - Reissued requests read from the request store for the link.
   * - 0x018
     - PROTOCOL_ERRORS
     - RO, write clears
     - 0
     - Responses, beats, flits and markers dropped as protocol errors.
   * - 0x01C
     - LOCAL_COMPLETIONS
     - RO, write clears
     - 0
     - Requests completed locally with NDERR.

The counters are 32 bits and saturate at 0xFFFFFFFF. A write of any value
clears a counter. An event in the same core cycle as the clear is not
counted.

REISSUES counts a reissue when the bridge reads it from the request store,
two ``clk_core`` edges or more before the adapter can take the chunk that
carries it. Up to 5 counted reissues can wait inside the bridge: 3 in the
store read and the packer's queue of reissues, whose room is reserved when
the read starts, and one each in the transmit register and its skid
register. From a core reset on, REISSUES therefore never falls behind the
reissues that the adapter has taken, and it can lead them by up to 5, for
example while ``d2d_tx_ready`` is low. The two agree once the adapter has
taken every chunk. A clear also discards the count of the reissues that
still wait, so from a clear on REISSUES can be up to 5 below or up to 5
above the reissues taken since the clear.

You can clear ENABLE at any time. Requests already accepted, and those that
the mesh sends on REQ credits it still holds, are handled normally
(`Credits`_).

Resets
------

Each reset input passes a synchronizer in its own domain. The domain enters
reset on the second edge of its clock after the reset input falls, and
leaves it on the fourth edge after the input rises. ``d2d_rx_ready`` and
``d2d_tx_valid`` rise at the fifth ``clk_core`` edge at the earliest, so the
first chunk moves at the sixth. An input that changes within
the synchronizer's setup window of an edge may take one edge more. A reset
pulse of any width is caught, also between edges or with the clock stopped,
and then takes effect once the clock runs. From the edge at which the core
domain enters reset until it leaves it, ``d2d_rx_ready``, ``d2d_tx_valid``
and the mesh ``flitv``, ``lcrdv`` and link activation outputs are held low,
so no port takes or offers a transfer while the logic behind it is in reset.
Transfers at the first two edges after the input falls are taken normally
and then lost in the reset. The AHB-Lite outputs follow `Fabric reset
alone`_.

With ``test_mode`` high the reset pins reset the logic directly, without
the synchronizers. The copies of the last synchronizer flop that gate the
port handshake outputs are scan flops and still follow the synchronizer, so
the handshake outputs are held low over the same edges as stated above. The
logic behind them is reset at each edge of its clock at which the input is
low, so a pulse that spans no edge does not reset it, and it is out of reset
from the first edge after the input rises. ``d2d_rx_ready`` rises at the
fourth ``clk_core`` edge after the input rises, and a chunk can move at the
fifth. ``d2d_tx_valid`` offers the link reset marker from the fourth edge
only if the pulse spans a ``clk_core`` edge and ``d2d_tx_ready`` is low at
the second to fourth edges after the input rises. Otherwise the marker is
not offered.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset discards the tracker, the queues, the stores' contents and all
registers (ENABLE, NODE_ID and counters return to 0). The fabric domain keeps
running.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Port
     - During the core reset
     - After it
   * - ``d2d_tx_valid``
     - 0
     - The first chunk offered carries the link reset marker.
   * - ``d2d_rx_ready``
     - 0
     - 1 from the fifth ``clk_core`` edge after ``rst_core_n`` rises.
       Chunks are taken and dropped until the far side returns the marker.
   * - ``mesh_rxreq_lcrdv``
     - 0
     - 0 until the inbound link is in RUN and ENABLE is set.
   * - ``mesh_rxdat_lcrdv``
     - 0
     - 0 until the inbound link is in RUN.
   * - ``mesh_*_flitv``
     - 0
     - 0 until the outbound link is in RUN.
   * - ``mesh_rxlinkactiveack``, ``mesh_txlinkactivereq``
     - 0
     - STOP until the marker has returned and both mesh activation inputs
       have been seen low together since ``rst_core_n`` fell, then the
       activation handshake.
   * - ``ahb_*``
     - An access gets the two-cycle ERROR response, also one that was
       already waiting for the core when the reset started, unless the core
       serves it at the first two ``clk_core`` edges.
     - ERROR until the fabric sees the core out of reset, then normal
       accesses, with the registers at their reset values.

The fabric sees the core's reset state through two-flop synchronizers on
``clk_fabric``: one from the core's own reset state, and one from the
``rst_core_n`` pin itself, so the fabric sees a core reset even while
``clk_core`` is stopped. An access whose address phase is taken at the fourth
``clk_fabric`` edge after ``rst_core_n`` falls, or later while the reset
lasts, gets ERROR. An access that is already waiting when the reset starts
gets ERROR if the core has not served it by the second ``clk_core`` edge
after ``rst_core_n`` falls. An access that the core serves at the first two
``clk_core`` edges after ``rst_core_n`` falls ends OKAY or with ERROR, and
its effect is lost in the reset. An access that the core served before
``rst_core_n`` fell ends OKAY if its acknowledge reaches the fabric first,
and with ERROR if both arrive at the same edge. With ``clk_core`` stopped,
an access during the reset also ends with ERROR, from about the third
``clk_fabric`` edge after ``rst_core_n`` falls.

An access whose address phase is taken at the first ``clk_fabric`` edge
after ``rst_core_n`` rises always gets ERROR, because the core leaves reset
only on its fourth edge and the fabric sees that two of its own edges later.
Software polls until an access ends OKAY.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset alone resets the AHB-Lite slave and ends any access in
flight. The core domain keeps running, and its configuration and counters
are unchanged, so a read after the reset returns the values programmed
before it.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Port
     - During the fabric reset
     - After it
   * - ``ahb_hreadyout``
     - 1, as AHB requires of a slave in reset.
     - 1 when idle.
   * - ``ahb_hresp``
     - 0 (OKAY).
     - Normal.
   * - ``ahb_hrdata``
     - any
     - Normal.
   * - Every other port
     - Unaffected.
     - Unaffected.

The AHB-Lite outputs are registered, so they reach these values on the
third ``clk_fabric`` edge after ``rst_fabric_n`` falls, one edge after the
domain enters reset. The slave takes no address phase while the fabric
domain is in reset. A data phase that was in flight ends OKAY at once and a
read in it returns no data. A write in it has taken effect only if the core
had already served it, and is never repeated. The bus master must present
no transfer to the bridge until the fifth ``clk_fabric`` edge after
``rst_fabric_n`` rises. An access whose address phase is taken at that edge,
the first cycle after the reset ends, completes normally.

Ordering and races
------------------

The bridge keeps no address order. Wherever two events can meet on one
address or resource, the outcome below holds, or the order is free and the
testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests race for the last free tag
     - The request at the head of the REQ queue takes it. The other waits
       at the head until a tag is freed. Requests are taken in arrival
       order, and the queue holds back their credits meanwhile.
   * - Two requests race for the last free line
     - As for the last tag. A read behind a waiting write waits too, even
       though it needs no line.
   * - A tag or line is freed while a request waits for one
     - The waiting request can take it from the second cycle after the
       event that completed the old transaction. Which free tag or line a
       request takes is free.
   * - A PCrdGrant and a RetryAck of one type on consecutive cycles,
       RetryAck first
     - The grant sees the new waiting entry and picks among all entries
       waiting on that type, round-robin.
   * - A PCrdGrant and a RetryAck of one type on consecutive cycles, grant
       first with no entry waiting
     - The grant is banked, and the RetryAck takes it at once. Its entry is
       reissued within 7 edges of the RetryAck.
   * - A PCrdGrant and a RetryAck of one type on consecutive cycles, grant
       first with entry B waiting
     - The grant goes to B. The RetryAck's entry waits for the next grant.
   * - Two PCrdGrants of one type on consecutive cycles
     - The first winner is cleared in its pick cycle. The second grant picks
       another waiting entry or is banked.
   * - A grant overtakes its RetryAck (banked)
     - As the grant-first case above. The far side must have sent the
       RetryAck for a request of this link.
   * - A response and a RetryAck of one tag in consecutive chunks,
       response first
     - The response is taken. The RetryAck is dropped and counted in
       PROTOCOL_ERRORS, and the transaction completes normally.
   * - A RetryAck and a response of one tag in consecutive chunks, RetryAck
       first
     - The RetryAck is taken and the entry waits for a credit. The response
       finds the entry waiting, so it is dropped and counted.
   * - A RetryAck and a CompData beat of one read's tag in the same chunk
     - The beat counts as taken first. It is forwarded if it fits, and the
       RetryAck is dropped and counted. If the beat does not fit, both are
       dropped and counted, and the read waits for its data.
   * - A reissue and a first issue want the request slot in one cycle
     - The reissue goes first. The first issue waits in the REQ queue.
   * - A mesh write beat and a link read on one write-data macro in one
       cycle
     - The mesh write wins. The link read takes a beat of another released
       line on a free macro, or waits a cycle. The order of beats on the
       link is free.
   * - A reverse-map lookup of a word that is written in the same cycle
     - The lookup returns the old word. The written half belongs to a tag
       being allocated, which has no data in flight, so it is never the tag
       looked up, and the other half is unchanged by the masked write. The
       lookup result is correct.
   * - Two requests to one address
     - No address order is kept. First issues leave in arrival order, but
       a retry can put a later request ahead. The order is the requester's,
       by Order and by waiting for its responses, and the far side's.
   * - A write and a read to one address while the write's data is still
       in the bridge
     - The read is sent at once. The bridge neither merges nor forwards
       data between requests.
   * - A Comp in the response slot and a CompData beat of another tag in
       the data slot of one chunk
     - Both are forwarded, each within the 5-edge bound.
   * - A ReadReceipt and a CompData beat of one ordered read in one chunk
     - Both are forwarded, on TXRSP and TXDAT. Their order on the mesh is
       free. The tag is freed after both.
   * - A forwarded response and a local DBIDResp or local Comp in one cycle
     - The forwarded response takes TXRSP. The local one waits.
   * - The far side's DBIDResp and the last write beat in one cycle
     - The data is released when both are in. No order between them is
       needed.
   * - A requester reuses a TxnID after its completion while the bridge
       still holds the old tag (write data not yet sent)
     - Allowed. The reverse map and response table then hold one SrcID and
       TxnID for two tags. Every response and beat is routed by tag alone,
       and a tag forwards nothing after its completion.
   * - A stray response to a tag that has been freed and taken again
     - The bridge cannot tell it from a response to the new request. The
       far side must not send a response after a request's last one.
   * - A counter event and a write that clears the counter in one cycle
     - The clear wins. The event is not counted.
   * - An AHB access during a core reset, or waiting when it starts
     - ERROR. A waiting access that the core serves at the first two
       ``clk_core`` edges after ``rst_core_n`` falls ends OKAY or with
       ERROR, and its effect is lost in the reset (`Core reset alone`_).
   * - An AHB access in the first ``clk_fabric`` cycle after
       ``rst_core_n`` rises
     - ERROR, because the fabric still sees the core in reset.
   * - An AHB access during a fabric reset
     - Not taken. ``ahb_hreadyout`` stays 1 and ``ahb_hresp`` 0.
   * - An AHB access in the first cycle after the fabric domain leaves
       reset (fifth ``clk_fabric`` edge after ``rst_fabric_n`` rises)
     - Completes normally and returns the configuration from before the
       reset.

Integration requirements
------------------------

These requirements bind the parts around the bridge. The Integration notes
repeat them with their reasons.

* The far side of the link is one retry domain. Its link agent sends every
  RetryAck and PCrdGrant for the homes behind it.
* The mesh's side of this link, credits included, is reset whenever
  ``rst_core_n`` is asserted.
* On the link reset marker, the far link agent drops every request that it
  has retried and not yet seen reissued, together with the grants it owes
  for them, supplies as cancelled data every write beat it still awaits,
  retires every tag and releases its reserved credits, and then returns the
  marker.
* ``rst_core_n`` is asserted again only after STATUS bit 0 reads 1, or the
  adapter's link is reset with it. The bridge keeps nothing across a core
  reset, so it cannot tell the marker of an earlier reset from its own.
* The far side sends no response for a tag after that request's last one.
* The mesh's share of the REQ and DAT credit loops is at most 5 edges, and
  it gives enough TXRSP and TXDAT credits to cover its own loop plus 2
  edges, for the bridge to run at full rate.
* The AHB master presents no transfer to the bridge until the fifth
  ``clk_fabric`` edge after ``rst_fabric_n`` rises.

Releases 2.0 and earlier
------------------------

Releases 2.0 and earlier differ from this chapter in two points of the
mesh ingress (Design review FR1 and FR2). Revision 2.1 fixed both in metal
on release 2.0's base database.

While ENABLE is 0 these releases hand out no DAT credits either, also after
a core reset. A write that the mesh sends after ENABLE is cleared, on a REQ
credit it still holds, is accepted, but its beats can use only the DAT
credits that the mesh holds. When such writes need more beats than that,
each write whose beats cannot all be sent keeps its tag until ENABLE is set
again or a core reset, and a deactivation and new activation of the inbound
link do not release it. With these releases you must clear ENABLE only
while STATUS shows no tags in use, and make sure that no requester sends
the bridge a write after the clear.

Their check that the mesh holds no credit is registered from the credit
counts before the same cycle's handout, so it misses a credit handed out in
the last cycle of RUN. When the mesh holds no credit of either kind and the
bridge raises a REQ or DAT ``lcrdv`` at the edge after the one at which it
first samples ``mesh_rxlinkactivereq`` low, the inbound direction passes
through DEACTIVATE to STOP, and ``mesh_rxlinkactiveack`` falls at the next
edge with that credit at the mesh. The bridge still counts the credit as
held by the mesh, so the next activation hands out only 7 credits of that
kind, and the next DEACTIVATE does not end before a core reset.
