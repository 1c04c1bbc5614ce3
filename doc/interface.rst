allier-ecm interface
====================

allier-ecm is the buffered connection switch of a 16-phy SAS expander. It takes checked OPEN
address frames from the expander function block, answers each with an accept or a reject, and
carries the dwords of every open connection between the link layers of its two phys. This
document gives what you see at the ports and registers, fully enough to verify the block from
them. Sizes and the reasons for them are in the specification.

This document describes release 1.3. Release 1.2 (functional ECO 1) added one result code, a
reject for a bad destination, and with it one arrival check. Where this document says "release
1.2", the text holds from that release on, and releases 1.0 and 1.1 behave as the text beside it
states. Releases 1.0 to 1.2 also have the errata below, which release 1.3 repairs. In everything
else the four releases are the same.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - behaviour of releases 1.0 to 1.2
     - release 1.3
   * - The window held ``RANK_SLOTS`` OPENs (8). An OPEN still in the queue ranked below every
       OPEN of the window and took part in no pass, so an OPEN for a free phy could wait behind
       eight OPENs for one held phy, and grants followed the window's order rather than the rank.
     - every pending OPEN is ranked and takes part (Allocation)
   * - A claim could take a phy whose OPEN was still in the queue, and that OPEN got a retry. In
       release 1.2 this included an OPEN whose source an update had moved into its destination port.
     - only a phy whose OPEN has been ranked can be claimed
   * - A reservation lasted until its claimant was granted or answered. When the reserved phy
       sent a new OPEN that ranked above the claimant, both OPENs, and any other OPEN for that phy,
       were left without a response. A reservation also outlived an update that took the phy out of
       the claimant's port or below its rate.
     - a reservation also ends at the reserved phy's new OPEN and at every update
   * - At a break, a granted phy that had shown part of its frame got a close dword but did not
       drain, so dwords and the close of its link layer entered its next connection. A granted phy
       that had shown none of its frame got a close dword and then drained until its own link went
       down.
     - close and drain follow the frame dwords that have appeared on ``tx`` (Connections)
   * - A phy whose ``PORT`` changed with its link up dropped ``tx_valid`` before its dword was
       taken.
     - the dword stays until taken
   * - A ``PHY_STATUS`` read could show ``CONNECTED`` with the previous partner.
     - ``CONNECTED`` only with the current partner
   * - After a ``core`` reset alone a status read could return bits of two snapshots, and after an
       ``apb`` reset the first snapshot read could be one taken before the reset.
     - one snapshot, taken after the reset (APB registers, Resets)
   * - A ``core`` reset alone that ended within about two ``pclk`` cycles of a ``PHY_CONFIG`` or
       ``TIME_PRESCALE`` write, or of an update, could let ``core`` apply a bank that ``apb`` was
       reloading, a mix of the old and the new registers, and raise ``open_ready`` on it until the
       next update.
     - ``core`` applies only a bank that ``apb`` holds still (Resets)

Conventions
-----------

Phy ``i`` owns bits ``[32i+31:32i]`` of a data bus, bits ``[2i+1:2i]`` of a tag bus and bit ``i``
of the other per-phy buses. Every port except the APB ports and ``presetn`` is synchronous to
``clk`` (clock ``core``). A transfer follows valid/ready: a beat moves on a rising edge where valid
and ready are both high. A sender must hold valid and its data unchanged until the beat moves. The
block keeps that rule on ``tx_*`` and ``resp_*``, and it never makes a valid depend on a ready of
the same cycle. The one exception is ``tx_valid`` of a phy whose link is written down, which drops
at once because that phy's link layer is being reset. It does not rely on the rule on ``rx_*`` and
``open_*``, where it takes whatever is present when it asserts ready.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - clock ``core``, 900 MHz (1111 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``core`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - clock ``apb``, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``apb`` domain, active low
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 16, 16
     - core
     - receive handshake of each phy (from its link layer)
   * - ``rx_data``, ``rx_tag``
     - in
     - 512, 32
     - core
     - received dword and its tag
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - 16, 16
     - core
     - transmit handshake of each phy (to its link layer)
   * - ``tx_data``, ``tx_tag``
     - out
     - 512, 32
     - core
     - transmitted dword and its tag
   * - ``open_valid``, ``open_ready``
     - in, out
     - 1, 1
     - core
     - OPEN bus handshake
   * - ``open_data``
     - in
     - 64
     - core
     - one beat of an OPEN address frame
   * - ``open_last``
     - in
     - 1
     - core
     - marks the last beat of a frame
   * - ``open_src_phy``, ``open_dst_port``
     - in
     - 4, 4
     - core
     - sideband of the frame: the source phy and the destination port
   * - ``resp_valid``, ``resp_ready``
     - out, in
     - 1, 1
     - core
     - response bus handshake
   * - ``resp_data``
     - out
     - 16
     - core
     - one response word
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB controls
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - apb
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, pclk
     - scan chains 0 to 7; chain 7 is on ``pclk``

Dwords and tags
---------------

Every dword on ``rx`` and ``tx`` carries a 2-bit tag.

.. list-table::
   :header-rows: 1

   * - tag
     - name
     - meaning
   * - 0
     - data
     - a dword of a frame
   * - 1
     - primitive
     - a primitive, carried like data
   * - 2
     - deletable idle
     - a dword that either side may drop
   * - 3
     - close
     - the last dword of one direction of a connection

Deletable idles received on ``rx`` are taken and dropped. Every other dword received in a
connection leaves on ``tx`` of the partner phy, in order, with its data and tag unchanged.

OPEN bus
--------

A frame is exactly four beats of 64 bits, beat 0 first, and ``open_last`` is high on the fourth.
The beats hold the 32 bytes of the OPEN address frame as received (28 bytes and the CRC).
Byte ``n`` of the frame sits in beat ``n / 8`` at bits ``[63 - 8(n mod 8) : 56 - 8(n mod 8)]``, so
byte 0 is the most significant byte of beat 0. The block reads three fields and forwards the
frame unchanged.

.. list-table::
   :header-rows: 1

   * - field
     - bytes
     - use
   * - connection rate
     - byte 1, bits 3:0
     - requested rate: 8h 1.5, 9h 3, Ah 6, Bh 12, Ch 22.5 Gbit/s, compared as unsigned numbers
   * - source SAS address
     - bytes 12 to 19, byte 12 most significant
     - second rank key
   * - arbitration wait time
     - bytes 22 and 23, byte 22 most significant
     - first rank key; with bit 15 clear, bits 14:0 are microseconds, with it set, the wait
       is 32768 us plus 1000 us times bits 14:0

``open_src_phy`` and ``open_dst_port`` are taken on the fourth beat. The beats up to and including
the one with ``open_last`` form a frame. A frame of any other length than four beats is dropped
without a response, and ``FRAMING_ERRORS`` counts it.

``open_ready`` is low during a ``core`` reset and stays low after it until the configuration has
been received from the APB side again. It can also drop for a few cycles while a frame is
processed. The block takes one frame every four cycles at full rate.

A source phy has at most one pending OPEN. An OPEN whose source phy already has a pending OPEN
is answered at once with a retry reject and is not stored. Its response has no effect on the
pending OPEN.

Arrival checks
--------------

An output port is the set of phys whose ``PORT`` field holds its number: a narrow port has one
phy and a wide port several. The source phy never counts as a destination of its own OPEN. When
the last beat of a frame has moved, the block checks it against the configuration in force, in
this order:

#. If the source phy already has a pending OPEN, the new OPEN is answered with a retry reject
   (see the OPEN bus above).
#. Otherwise, if the source phy's link is down, the OPEN is answered with a retry reject, because
   that link layer has lost its OPEN.
#. Otherwise, in release 1.2, if the source phy's own ``PORT`` equals the OPEN's destination
   port, the OPEN is answered with a reject for a bad destination, because the connection would
   leave through the expander port that received it. Releases 1.0 and 1.1 have no such check: they
   go on to the next one, which rejects a source that is the only phy of its port with its link
   up for no destination, and accept an OPEN of a wide port that has another phy up.
#. Otherwise, if no phy of the port, other than the source, has its link up, the OPEN is answered
   with a reject for no destination.
#. Otherwise, if the requested rate is above the link rate of every such phy, it is answered
   with a reject for an unsupported rate.
#. Otherwise it is accepted into the queue, and its source phy becomes a pending source until
   its response is queued.

A configuration update runs the same checks again on every pending OPEN, from the link check on
(the first check belongs to arrival alone, since every pending OPEN is its source's own), both on
the OPENs still in the queue and on those in the allocator's window, and answers each that now
fails with the matching reject. No OPEN waits for a phy that has gone, and no OPEN is granted for
a source whose link is down.

The window's OPENs are checked between the update and the next allocation pass, so an OPEN of
the window never takes part in a pass under a configuration that it fails. An OPEN still in the
queue is checked while passes go on, and no OPEN enters the window until those checks have ended.
Its source phy stays a pending source until its answer is queued, and no claim can take that phy
meanwhile, because its OPEN has not been ranked (see Allocation).

``core`` sees a link that is written down and then up again as down in at least one update,
however close together the two writes are. A pending OPEN of that source is therefore answered
with a retry reject, and a connection of that phy breaks, before the link counts as up again.

Ranking
-------

Every pending OPEN has a rank, fixed when it is accepted. The rank key is the arrival time
less the arbitration wait time, in microseconds of a free-running 27-bit time base that
advances once every ``TIME_PRESCALE`` core cycles. Keys are compared modulo 2^27: key ``a`` is
earlier than key ``b`` when ``(a - b) mod 2^27`` is at least 2^26. The OPEN with the earlier
key ranks higher. On equal keys the larger source SAS address ranks higher, and on equal
addresses the lower source phy number. Source phys are unique among pending OPENs, so the order
is strict. The modulo compare is exact while the keys of all pending OPENs lie within 2^26 us
(67 s) of each other, which holds for every OPEN that has waited less than 34 s, since the
longest arbitration wait time is 32.8 s.

Allocation
----------

Every accepted OPEN moves into the allocator's window, which has room for every pending OPEN, and
is ranked there against all the others. An allocation pass runs every 2 cycles over the whole
window, at every ``RANK_SLOTS`` (8 to 16). A phy is usable for an OPEN when it belongs to the
OPEN's port, is not the source, has its link up at a link rate at least the requested rate, is idle
(not in a connection and not reserved for another OPEN), and is not a pending source. An OPEN takes
part in the passes that start after it has been ranked, and only while its own source phy is idle.

The binding rule is that no OPEN is left waiting while a lower-ranked OPEN takes a phy that it
could have used. When every usable phy of a port can serve every OPEN of that port taking part
(the normal case, since the phys of a wide port run at one rate), exactly the ``k``
highest-ranked of those OPENs are granted, where ``k`` is the number of usable phys of the port.
When the link rates of a port's usable phys differ so that some taking-part OPEN cannot use some
of them, the pass grants in that port only the highest-ranked taking-part OPEN that has a usable
phy. A reservation (see below) makes usability differ within a port in the same way as a lower
link rate, because the reserved phy is usable only by its claimant. With phy 5 of port {4, 5}
reserved for OPEN C and phy 4 free, a higher-ranked OPEN D of the port is granted phy 4, and C is
granted phy 5 in a later pass. Which of its usable phys a granted OPEN gets is free.

An OPEN that takes part and has no usable phy can claim a phy that it could otherwise use but
that is a pending source, when that phy's own OPEN has been ranked, ranks lower and is not yet
answered. A pass makes at most one claim, for the highest-ranked OPEN of the whole window that can
claim, and the other OPENs that can claim wait for later passes. The pass does not claim a phy
whose OPEN it grants, and then makes no claim if that leaves the claimant nothing to claim. Which
phy is claimed, when there are several, is free. A phy whose OPEN has not yet been ranked, because
the OPEN is still in the queue or on its way to the window, cannot be claimed until it has been.
The claimed phy's OPEN is answered with a retry reject, and the phy is reserved for the claimant.
This resolves crossing OPENs and cycles of any length, because the highest-ranked OPEN of a cycle
always wins.

A reservation ends when the claimant is granted or answered, when it claims another phy, and when
a configuration update is applied. It also ends when the reserved phy sends a new OPEN that passes
its arrival checks before the claimant has been granted the phy. The two OPENs then meet by rank
again: the new OPEN takes part like any other, and if it ranks lower, the claimant can claim the
phy again once the new OPEN has been ranked. After an update, a claimant that still has no usable
phy claims again by rank.

A grant connects the source and the granted phy, each the other's partner, and queues an accept.
Each connection holds two phys, so a pass grants at most 8 OPENs.

Connections
-----------

After a grant of source phy ``s`` to phy ``d``, the block sends the eight dwords of the OPEN frame
on ``tx`` of ``d`` as data dwords (tag 0), beat 0's upper dword first. From the grant on,
``rx_ready`` of ``d`` may rise, and ``d``'s dwords leave on ``tx`` of ``s``. ``rx_ready`` of ``s``
stays low until the frame's eight dwords have been written into ``d``'s buffer, so data never
overtakes its frame.

``tx_valid`` of ``s`` stays low until the accept for its OPEN has moved on the response bus, and
rises in the cycle after the accept has moved, unless a change of its own link or port has broken
the connection by then. Until then ``d``'s dwords, and a close from a break, wait in the buffer of
``s``. The link layer of ``s`` therefore always sees its accept before any dword of the connection.

Each transmitting phy has a rate matcher that buffers up to 120 dwords. While the connection is
open and no dword is buffered, the transmit register is loaded with a deletable idle (tag 2, data
0) whenever it is empty or its dword is being taken. ``tx_valid`` is therefore high for the whole
connection, from the cycle after its accept for a source phy, until the close dword has left. After
that, ``tx_valid`` of that phy stays low until it has a new connection.

``rx_ready`` of a phy is a registered flag. It is high only when the phy is in a connection whose
receive direction is open, the partner's rate matcher has room for every dword that can still be
in flight, and the phy has not moved a dword on both of the two previous cycles. A phy therefore
moves at most two dwords in any three cycles, its full line rate. No combinational path runs
from any ``tx_ready`` to any ``rx_ready``.

A direction ends when its close dword has left ``tx`` of the receiving phy. ``rx_ready`` of the
sending phy stays low from the cycle after its close dword moved. When both directions have
ended, both phys become idle.

A phy whose link goes down or whose port number changes breaks its connection at once, and both
buffers are emptied. If its link went down, its own ``tx_valid`` drops at once, because its link
layer is being reset. If only its port changed, a dword that its ``tx`` holds stays there until it
is taken, and ``tx_valid`` then drops. Either way it gets no close dword, and its ``rx_ready`` stays
low until its next connection. The block does not tell a moved phy's link layer of the break, so
move a phy to another port only while it is idle, or write its ``LINK_UP`` 0 in the same update and
reset its link layer. Otherwise the dwords that its link layer still offers on ``rx``, its close
among them, are taken into the phy's next connection. The partner, if its link is still up and the
direction into it has not ended, receives one close dword (tag 3, data 0) and then transmits nothing
more. A granted phy that the break meets while its frame is being forwarded gets the close dword
only if a dword of the frame has already appeared on its ``tx``. The frame is then cut short: the
dwords of it that have not appeared are dropped, and the close dword is the first dword other than
an idle after the last frame dword that appeared. A granted phy on whose ``tx`` no frame dword has
appeared gets no close dword, because its link layer never saw the OPEN. An idle that its ``tx``
holds stays there until it is taken, and the phy is then idle, without draining. Any other partner
keeps its own receive direction open after the break, unless it has ended: the dwords that it still
sends are taken and dropped, up to and including its close dword, and only then is it idle. This
keeps a late close of the old connection out of the next one.

Response bus
------------

Every OPEN that has been taken from the OPEN bus as a four-beat frame gets exactly one response,
unless a ``core`` reset empties the queue first.
The response FIFO holds 16 words, and ``resp_valid`` is low during a ``core`` reset.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - result: 0 accept, 1 reject for no destination, 2 reject for an unsupported rate,
       3 reject for retry, 4 reject for a bad destination (release 1.2)
   * - 7:4
     - source phy
   * - 11:8
     - granted phy (0 unless the result is accept)
   * - 15:12
     - destination port

Responses leave in the order in which they were queued. The order among the responses of one
pass is free.

APB registers
-------------

The APB slave has no wait states: ``apb_pready`` is high in every access phase, except during an
``apb`` reset, when it is low and ``apb_prdata`` is 0. Registers are 32 bits wide, and
``apb_paddr[1:0]`` is ignored. A read of an unmapped address returns 0, and a write to it or to a
read-only register is ignored. Both complete with ``apb_pslverr`` high. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 000h + 4i (i = 0 to 15)
     - ``PHY_CONFIG[i]``
     - read/write
     - 0 ``LINK_UP``, 7:4 ``LINK_RATE`` (the frame's rate codes), 11:8 ``PORT``
     - link down, rate 0, port ``i``
   * - 040h
     - ``TIME_PRESCALE``
     - read/write
     - 15:0 core cycles per microsecond tick (0 acts as 1)
     - 900
   * - 044h
     - ``CONFIG_STATUS``
     - read-only
     - 0 ``CONFIG_BUSY``: a written value has not yet been applied in ``core``
     - 1 until the first update is applied
   * - 080h + 4i (i = 0 to 15)
     - ``PHY_STATUS[i]``
     - read-only
     - 0 ``CONNECTED``, 7:4 ``PARTNER`` (the last partner while ``CONNECTED`` is 0), 8 ``PENDING``
       (the phy is a pending source)
     - 0
   * - 0C0h
     - ``FRAMING_ERRORS``
     - read-only
     - 15:0 frames dropped for their length, saturating
     - 0

The configuration registers are sent to ``core`` as one bank. After a write, ``CONFIG_BUSY`` reads
1 until ``core`` has applied the bank between two allocation passes, which takes at most 12
``pclk`` cycles while ``core`` is out of reset. Poll it before relying on a new value.

``PHY_STATUS`` and ``FRAMING_ERRORS`` are snapshots of ``core``, all taken in one ``core`` cycle. A
snapshot is at most 6 ``pclk`` cycles and 3 ``core`` cycles old when you read it (8 and 4 at the
latest, when a synchronizer takes a change one edge late). After an ``apb`` reset both read 0 until
the first snapshot taken after the reset arrives, at the 6th ``pclk`` edge after the ``apb`` domain
leaves its reset (the 8th at the latest).

Resets
------

Both resets are asynchronous at the pins and pass through a two-flop reset synchronizer, so each
domain enters its reset within 3 of its own clock cycles after the pin falls and leaves it 2 to
3 cycles after the pin rises. Hold each reset low for at least 4 cycles of its clock.

.. list-table::
   :header-rows: 1

   * - event
     - what the block does
   * - ``core`` reset alone
     - Empties the queue, the window and the response FIFO without responses, breaks every
       connection without close dwords, and holds ``rx_ready``, ``tx_valid``, ``open_ready`` and
       ``resp_valid`` low. The APB registers keep their values and are sent to ``core`` again
       when its reset ends. ``open_ready`` rises once they have been applied. A write made during
       the reset, or one that ``CONFIG_BUSY`` still showed when it began, can be applied in a
       later update than the one that raises ``open_ready``, and ``CONFIG_BUSY`` reads 1 until it
       is. ``FRAMING_ERRORS`` and ``PHY_STATUS``, which are kept in ``core``, read 0 from the first
       snapshot taken in the reset, which arrives within 6 ``pclk`` cycles and 7 ``core`` cycles
       after ``rst_n`` falls (8 of each at the latest). Until then they read the last snapshot from
       before the reset.
   * - ``apb`` reset alone
     - Returns every register to its reset value, so every link is down, and holds
       ``apb_pready`` low. ``core`` then applies the reset values as a configuration update:
       every connection breaks, and every pending OPEN is answered with a retry reject, because
       every source link is then down. This holds in every release; the text of releases 1.0 and
       1.1 gave a reject for no destination here, against their own arrival checks.
   * - access in the first cycle after a reset ends
     - An APB access completes normally. An OPEN offered on the first cycle after a ``core``
       reset waits for ``open_ready`` and is then handled with the restored configuration.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - several OPENs for the same phy in one pass
     - ranking decides; the losers wait, or are answered with a retry if a claim takes their
       source phy
   * - an OPEN for a phy that is a pending source
     - a claim by rank once the phy's own OPEN has been ranked; if that OPEN ranks lower, it is
       answered with a retry, and otherwise the first OPEN waits
   * - a configuration update and a pass
     - the update is applied between passes; the next pass sees the new configuration
   * - a configuration update and a connection
     - a phy whose link goes down or whose port changes breaks its connection; a lowered link
       rate keeps a running connection
   * - a close dword and a link down on the same phy
     - the link down wins; the partner gets one close dword
   * - an APB write and a pending update
     - the bank holds the newest values, except that a link written down since the last bank
       goes down in the next one; every write is applied in ``core`` within three updates
   * - two OPENs from one source phy
     - the second is answered with a retry at once and is not stored
   * - a frame's last beat and a configuration update in the same cycle
     - the frame is checked against the new configuration
   * - a claim and a phy whose own OPEN is still in the queue or on its way to the window
     - the phy is not claimed until its OPEN has been ranked
   * - (release 1.2) a configuration update that puts a pending OPEN's source phy into the OPEN's
       destination port
     - the OPEN is answered with a bad destination, in the window before the next pass and in
       the queue when its recheck reaches it; a source whose link went down in the same update
       gets a retry
   * - (release 1.2) a configuration update that puts a queued OPEN's source phy into the OPEN's
       destination port, and a higher-ranked OPEN of the port that is starved
     - no claim takes the phy, because its OPEN has not been ranked; the moved OPEN is answered
       with a bad destination when its recheck reaches it, and the starved OPEN can be granted
       the phy in a later pass
   * - a break and the forwarding of the connection's frame
     - the break wins and the rest of the frame is dropped; a granted phy whose link is still
       up gets a close dword after the frame dwords that have appeared on its ``tx``, and none
       if no frame dword has appeared there; a source whose link is still up then drains
       as the partner of a broken phy, so its ``rx_ready`` rises only to take and drop its
       dwords up to its close
   * - a new OPEN from a phy and a pass that grants that phy as a destination
     - the grant stands when the pass read the phy before the OPEN arrived; the new OPEN then
       waits until that connection ends
   * - an accept on the response bus and the first dword on ``tx`` of its source
     - the accept moves first; ``tx_valid`` of the source rises in the cycle after the accept
       has moved, so a close from a break also follows the accept
   * - an OPEN and a full response FIFO
     - the OPEN waits (``open_ready`` low) until its reject can be queued; the FIFO never drops a
       response

Scan and test
-------------

``scan_en`` and ``test_mode`` are 0 in functional operation. With ``test_mode`` at 1 the reset
synchronizers are bypassed, so the reset pins act directly. ``scan_out`` is 0 until the scan
chains are stitched in the layout.
