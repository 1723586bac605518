Protocol models
===============

Retry and replay are the bridge's main job, so the protocol was
model-checked before the tracker's RTL was written. Two Murphi models stand
in ``model/``. The message model covers what crosses the mesh port and the
link. The tracker pipeline model covers the grant path cycle by cycle. Both
are kept at the smallest size at which requests collide.

Running the models
------------------

The models need the Rumur model checker (Debian package ``rumur``). Rumur
writes a C verifier, which is compiled with ``-O2 -mcx16`` and run with two
threads. The verifier keeps its states unpacked, which takes less time and
more memory (about 300 MB for the message model). Every generated file goes
to ``build/model/``.

.. code-block:: sh

   make model             # both models at once, fails if either finds an error
   make -C model broken   # every fault switch, fails if one is not caught

``make model`` runs ``make -C model -j 2``, so the two models check side
by side on two threads each. It prints each model's state count and run
time and ends with ``PASS`` or ``FAIL`` for each. A model that runs past
300 s fails. The models are not part of CI.

Message model
-------------

``model/messages.m`` has two requesters with two transaction IDs each, the
bridge with two tags and two lines, and the far side as one link agent that
issues every RetryAck and PCrdGrant of two credit types. Each direction of
the link is an ordered queue of two chunks. A requester may send a read or
a write, ordered or not, of one or two beats. The far side may accept or
retry each first issue, may send a PCrdGrant before the RetryAck that it
belongs to, and sends the responses of an accepted request in any order
that CHI allows (ReadReceipt before or after the CompData beats). A core
reset may hit the bridge at any time while the link is up. It discards the
bridge's tags, lines, banked credits and packer queue and the requesters'
transactions, and the bridge then sends the link reset marker and drops
every received chunk until the far side returns it.

A released write beat is read from the write-data store into the packer's
data queue, which holds two beats in the model, and is sent when the
adapter takes the chunk that carries it. Requests go onto the link
directly, because the request slot of a chunk is filled apart from its
data slot, so a first issue can leave ahead of a beat that is still
queued. The bridge frees a write's tag once the Comp has been forwarded
and every beat has been sent in this sense. Reading a beat from the store
does not count.

Any message that arrives in a state that does not expect it ends the run
with an error. The model checks:

- ownership: a transaction never holds two tags that still expect a
  response, a line never has two owners, the far side never receives a
  new request on a tag that it still holds, and a tag is never free while
  a beat of its write waits in the packer;
- data: every forwarded response belongs to the transaction that owns the
  tag, and nothing from before a core reset is forwarded;
- order: an ordered request never reaches the far endpoint ahead of an
  older ordered request of the same requester;
- credits: a reissue always carries a credit that the far side granted, of
  the type that it retried;
- deadlock: from every reachable state all requests can complete and the
  link can drain (Rumur ``liveness``).

Tracker pipeline model
----------------------

``model/tracker_pipeline.m`` steps the grant path one clock edge at a time
with three tracker entries and two credit types. Each step chooses the
received chunk, whether a request asks for a tag, ``d2d_tx_ready``, and the
far side's answer to the first issue that leaves. The chunk's response slot
holds a RetryAck, a PCrdGrant, a completion or nothing, and its data slot a
CompData beat or nothing. The registers follow the grant column of the
pipeline table in the specification:

.. list-table::
   :header-rows: 1

   * - edge
     - register in the model
   * - 1
     - ``rx`` and ``rx_beat``, the response and data slots at the receive
       pins
   * - 2
     - ``tracker_in``, grant type and valid beside the tracker
   * - 3
     - reissue queue entry, written with the winner as its waiting bit is
       cleared
   * - 4
     - ``store_address``, the request store address
   * - 5
     - ``store_data``, the request read out with AllowRetry clear
   * - 6
     - ``transmit``, the chunk at the transmit pins, with ``skid`` behind it

The tables are the per-entry waiting bit, credit type and response flag, a
banked credit counter per type, the round-robin pointer per type, the
reissue queue (three entries) and the tag free list. The response flag
stands for ``done_r``, ``released_r`` and ``arrived_r`` together. It is set
at the edge after a CompData beat stands in ``rx_beat`` and cleared when the
entry is freed. The only stall is the transmit ready stall. The transmit
and skid registers are the only ones that ``d2d_tx_ready`` enables, and the
stages above them move only while the skid register is empty. A reissue
takes the request slot ahead of a first issue.

As committed, the model holds the tracker's late RetryAck check. A
RetryAck in ``rx`` is judged in its own cycle from the response flag of its
entry and, through the one bypass in the model, from a beat of the same tag
in ``rx_beat``. A late
RetryAck is dropped there and never reaches ``tracker_in``. The far side
may send a late RetryAck in the same chunk as the entry's beat, in the next
chunk or in any later chunk before the completion, and may send it more
than once. Setting ``LATE_RETRY_CHECK`` to false gives the model of
release 1.0's tracker, in which the check is gone and the far side sends no
beat and no late RetryAck.

The model checks that a grant never picks an entry twice, that no grant is
lost (for each type the grants owed, in flight and banked always equal the
retried entries not yet picked), that each reissue reaches the transmit
pins within 7 cycles of its grant (or of its RetryAck when the grant was
banked) while ``d2d_tx_ready`` stays high, that the free list never hands
out a tag still in use, that the reissue queue never overflows, and that
every request can complete. For the late RetryAck it checks that a RetryAck
is dropped exactly when it is late, that an entry with its response flag
set never waits on a credit or joins the reissue queue, and that a
completion never finds its entry waiting or queued. The drop is what
PROTOCOL_ERRORS counts, but the counter is not in the model. A banked
credit taken by a late RetryAck would also break the grant balance above,
and a reissue caused by one would reach a far side that did not retry the
request. The two fault switches for the check stop at the drop check, so
these later checks have not been seen to fail on them.

Results
-------

Both models pass. The figures below were measured with ``make model`` on the
models of release 4.0, the two models side by side on two threads each. The
whole target took 3 minutes 45 seconds with compiling. Run one after the
other, as ``make -C model`` does, they take 5 minutes 42 seconds.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - messages
     - 2,928,673
     - 11,247,292
     - 205 s
   * - tracker_pipeline
     - 374,379
     - 4,558,728
     - 157 s

The pipeline model fires each distinct clock edge once, because a credit
type is chosen only in the rules that use it. With ``LATE_RETRY_CHECK``
set to false it reached 314,841 states, as many as the model had before
the check was added, and passed in 122 s (its verifier run alone,
on two threads).

``make -C model broken`` turns on one fault switch at a time and expects
each run to find an error. Each error is found within 10 s of checking, and
the whole target takes about 2 minutes, most of it compiling:

.. list-table::
   :header-rows: 1

   * - switch
     - fault
     - error reported
   * - ``FAULT_FREE_BEFORE_RECEIPT``
     - an ordered read is freed after its CompData, before its ReadReceipt
     - tag reused while the far side holds it
   * - ``FAULT_EARLY_ORDERED_DBID``
     - an ordered write gets the bridge's own DBIDResp
     - ordered request reached the endpoint ahead of an older one
   * - ``FAULT_NO_MARKER_WAIT``
     - the bridge takes requests at once after a core reset
     - tag reused while the far side holds it
   * - ``FAULT_SENT_AT_STORE_READ``
     - a write beat counts as sent when it is read from the store into the
       packer
     - invariant "a tag is free only when no beat of its write waits to
       leave" failed
   * - ``RESET_WHILE_WAITING``
     - a second core reset while the marker is still out
     - marker returned while the link is up
   * - ``FAULT_LATE_CLEAR``
     - the waiting bit is cleared one cycle after the pick
     - invariant "a waiting entry is in use" failed
   * - ``FAULT_FREE_WINS``
     - a free and an allocation in one cycle keep only the free
     - free list handed out a tag in use
   * - ``FAULT_NO_LATE_CHECK``
     - a RetryAck is taken after a response of its issue, as in release
       1.0
     - late RetryAck taken or timely RetryAck dropped
   * - ``FAULT_NO_BYPASS``
     - the check reads the response flags but not the beat beside the
       RetryAck
     - late RetryAck taken or timely RetryAck dropped

The invariant behind ``FAULT_SENT_AT_STORE_READ`` fires at the free
itself. Without it the same switch ends in "tag reused while the far side
holds it", after 85,927 states: a read from the same requester takes the
freed tag, and its first issue reaches the far side while the old write
still waits there for its beat.

Counterexamples and their tests
-------------------------------

Each counterexample is written as an event sequence in ``tests/cases/`` so
that the testbench can replay it.

.. list-table::
   :header-rows: 1

   * - counterexample
     - case file
     - bench run
   * - A requester reuses a TxnID after Comp while the bridge still holds
       the old tag for its write data. Found with the correct model, it
       changed the ownership check (decision 1).
     - ``model_txnid_reuse.txt``
     - ``races``
   * - An ordered write answered early lets the next ordered request (here
       a read) reach the endpoint first.
     - ``model_ordered_early_dbid.txt``
     - ``ordered``
   * - An ordered read freed after its CompData meets its late ReadReceipt
       on a reused tag.
     - ``model_receipt_after_data.txt``
     - ``ordered``
   * - A tag reused after a core reset meets the far side's late answer to
       the old request.
     - ``model_reset_tag_reuse.txt``
     - ``core_reset``
   * - Two core resets before the first marker returns leave a second
       marker in flight (decision 6).
     - ``model_marker_twice.txt``
     - ``core_reset``
   * - RetryAck and PCrdGrant of one type on consecutive cycles, with the
       waiting bit cleared late, queue one entry twice.
     - ``model_grant_after_retry.txt``
     - ``grants``
   * - A free and an allocation in one cycle lose the allocation's mark.
     - ``model_free_and_allocate.txt``
     - ``races``
   * - A write's tag freed when its beat is read into the packer is taken
       by a read whose first issue can leave ahead of the beat.
     - ``model_sent_at_store_read.txt``
     - ``tags`` (``write_tag_reuse``), ``random``

Decisions the specification must state
--------------------------------------

Writing the models forced the following choices. The RTL and the
testbench follow them.

1. A requester may reuse a TxnID as soon as it has its Comp and has sent
   its write beats, or has every CompData beat and, for an ordered read,
   the ReadReceipt. The bridge may still hold the old tag until the write
   data leaves on the link. The reverse map and the response table can
   therefore hold one SrcID and TxnID for two tags. Every response and data
   beat is routed by tag alone, and a tag forwards nothing after its
   completion.
2. The requester's next ordered request may follow an ordered write only
   after the forwarded far-side DBIDResp, whatever the kind of the next
   request. The bridge sends no DBIDResp of its own for a write with Order
   set.
3. An ordered read keeps its tag and line until both its ReadReceipt and
   every CompData beat have been forwarded, in either order. Any other read
   is freed with its last beat.
4. A grant that finds no entry waiting on its type is banked. A RetryAck
   that finds a banked credit of its type takes it at once and sends the
   entry straight to the reissue queue without setting its waiting bit. A
   RetryAck is accepted only for a first issue, and only before any other
   response of that issue. A DBIDResp, CompData or
   ReadReceipt is not accepted for an entry that waits on a credit.
5. Write data is released when the far side's DBIDResp has arrived and
   every beat (one or two, from Size) is in. A write's tag is freed when
   its Comp has been forwarded and every beat has been sent, and a beat
   counts as sent only at the edge at which the adapter takes the chunk
   that carries it in the data slot. A beat that has been read from the
   store into the packer's data queue still holds its tag, because a first
   issue on a reused tag would take the request slot and could leave
   ahead of it.
6. While the bridge waits for the returned marker it drops every received
   chunk, PCrdGrants included, and takes no request. A returned marker that
   arrives while the link is up is a protocol error, counted and dropped.
   The bridge keeps nothing across a core reset, so it cannot tell the
   marker of an earlier reset from its own. Integration must therefore
   assert ``rst_core_n`` again only after STATUS[0] reads 1, or reset the
   adapter's link with it.
7. On the marker the far side drops every request that it has retried and
   not yet seen reissued, together with the grants it owes for them,
   supplies cancelled data for every write beat it still awaits, sends the
   remaining responses of accepted requests and then returns the marker.
8. The grant's winner has its waiting bit cleared at the pick edge, so a
   grant of the same type on the next cycle cannot pick it again. Round
   robin starts after the type's last winner.
9. The tag free list applies a free and an allocation of the same cycle
   together (next in-use vector is the old one with the freed tag cleared
   and the allocated tag set). A tag freed in a cycle is allocated at the
   earliest on the next cycle.
10. The reissue queue is sized so that it can never refuse a winner. While
    ``d2d_tx_ready`` is low every retried entry can be granted, and the
    stages below the queue (store address, store data, transmit and skid)
    hold only four of them, so the queue needs ``TRACKER_ENTRIES`` less four
    entries at the least. At three entries the model cannot show this
    (a two-entry queue passes as well), so the figure rests on the
    argument, not on the model.
11. Only the transmit and skid registers are enabled by ``d2d_tx_ready``.
    The stages above them advance while the skid register is empty. The
    skid register's chunk goes out before any other, then a reissue, then
    a first issue. With the transmit side ready the model's reissue leaves
    6 cycles after its grant, one less than the bound of 7.
12. The tracker judges a RetryAck at edge 1, while it stands in the
    receive register, against response flags that are themselves
    registered. A response sets its flag at the edge after it stands in the
    receive register, which is the edge at which the next chunk arrives, so
    a RetryAck in the next chunk already finds the flag set. Only a beat in
    the same chunk is too late for the flags, and the data slot is
    therefore compared with the RetryAck's tag directly. The response slot
    carries one response a chunk, so it needs no such bypass. A late
    RetryAck is dropped before the grant stage register, so it cannot take
    a banked credit or set the waiting bit, and the entry then completes as
    if it had never arrived.

What the models leave out
-------------------------

The models are cut to these sizes to finish within five minutes each. They
leave out:

- tracker sizes above three entries and link tags above two, and more than
  two requesters or two transaction IDs each;
- CompDBIDResp and a Comp that comes before DBIDResp (the far side sends
  DBIDResp, then Comp), dataless requests, and the local completion of
  unsupported opcodes;
- the mesh link layer, its credits and activation handshake, the AHB-Lite
  registers and the packing of slots into chunks (the message model keeps
  the packer's data queue but sends each beat as a chunk of its own);
- the hold of both mesh link directions in STOP after a core reset, which
  depends on the edges at which the bridge samples
  ``mesh_rxlinkactivereq`` and ``mesh_txlinkactiveack`` around its reset
  synchronizer and so needs a model of the clock edges through the reset;
- the response path and its 5-cycle bound, and stalls on
  ``d2d_rx_valid`` (the pipeline model takes at most one response per
  cycle and never stalls it);
- in the pipeline model, a first issue more often than every second cycle,
  since a new tag is taken only while the first-issue register is empty;
- a second core reset before the marker has returned, which is checked
  only with ``RESET_WHILE_WAITING`` and is excluded by decision 6;
- a stale response after a reset that reuses a transaction ID, because a
  single flag marks traffic from before the last reset;
- in the pipeline model, CompData beats for any tag but tag 0
  (``BEAT_TAG``), a second beat, and DBIDResp, CompDBIDResp and
  ReadReceipt ahead of the completion. Only tag 0 can therefore receive a
  late RetryAck, and its response flag is set only from the data slot.
  The response slot's flags are set at the same edge, so they follow the
  same timing;
- in the pipeline model, a beat in a chunk whose response slot holds a
  PCrdGrant or a completion, since only a RetryAck reads the beat;
- in the pipeline model, write data and the transmit data slot. Every
  entry is freed by its completion alone, so the rule that a write's tag
  waits for its last beat to leave on the link is checked in the message
  model only, without its cycle timing;
- a late RetryAck after the completion, to a reissue or to a free tag, and
  a response after a RetryAck of its issue. The bridge drops these with
  the checks of the Interface chapter, which the pipeline model does
  not contain.

The mesh link's credits, ENABLE and the link states lie outside both
models. The bench cases ``enable_stall`` and ``deactivate_race`` cover
them, and the bench run ``core_reset`` covers the hold in STOP after a
core reset (Verification).
