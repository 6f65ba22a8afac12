Pacaya-RPE interface
====================

Pacaya-RPE is seen from outside through five engine-clock interfaces on the
south edge, an AHB-Lite slave and an interrupt on the west edge, and scan
ports on the north edge. This document gives everything that can be observed
at those ports and in the registers. The parity slice ``rpe_slice`` is an
internal level, and its ports are given at the end for the top's integration.

Conventions
-----------

Byte ``k`` of a 256-bit beat is ``tdata[8k+7:8k]``. A strip is sent in
stream order, so byte 0 of the strip is byte 0 of its first beat. Multi-byte
fields of the protection tuple are big-endian, as in T10 protection
information. All engine-clock signals are sampled on the rising edge of
``clk``, and all AHB signals on the rising edge of ``hclk``. A valid/ready
transfer takes place in a cycle in which both are high. Once ``*_valid`` is
high it stays high, with stable data, until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - engine clock, 133 MHz
   * - ``rst_n``
     - in
     - async
     - engine reset, active low, asserted asynchronously; released
       through a reset synchronizer inside the block
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - clk
     - ingress stream handshake
   * - ``s_axis_tdata[255:0]``
     - in
     - clk
     - ingress beat, 32 bytes
   * - ``s_axis_tlast``
     - in
     - clk
     - last beat of a strip (beat 64)
   * - ``s_axis_tid[2:0]``
     - in
     - clk
     - identifier of the strip's descriptor
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - clk
     - descriptor handshake
   * - ``desc_data[63:0]``
     - in
     - clk
     - descriptor, see `Descriptor`_
   * - ``desc_id[2:0]``
     - in
     - clk
     - identifier bound to the descriptor
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - clk
     - egress stream handshake
   * - ``m_axis_tdata[255:0]``
     - out
     - clk
     - result beat, 32 bytes
   * - ``m_axis_tlast``
     - out
     - clk
     - last beat (beat 64) of a result strip
   * - ``m_axis_tid[2:0]``
     - out
     - clk
     - identifier of the drain descriptor
   * - ``m_axis_tdest``
     - out
     - clk
     - 0 for result strip out0, 1 for out1
   * - ``sts_valid``, ``sts_ready``
     - out, in
     - clk
     - status handshake
   * - ``sts_data[31:0]``
     - out
     - clk
     - status word, see `Status word`_
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 100 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are not used
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - hclk
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode; both low in functional mode
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - clk, hclk
     - scan chains, ``N`` = ``TOP_CHAINS`` of ``rpe_pkg``; chain
       ``TOP_CLK_CHAINS`` shifts on ``hclk``, all others on ``clk``

Every output comes from a register.

Ingress stream
--------------

A strip is 2,080 bytes, four sectors of 512 data bytes followed by an 8-byte
protection tuple, sent as exactly 65 beats. Its first beat may be sent in the
cycle of its descriptor's transfer or in any later cycle, and ``s_axis_tlast``
must mark beat 64. Beats of up to eight strips may be interleaved in any
order, one beat at a time. The tuple of sector ``s`` is at strip bytes
``520s+512`` to ``520s+519``:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 1
     - guard, CRC16 over the sector's 512 data bytes
   * - 2 to 3
     - application tag
   * - 4 to 7
     - reference tag

The guard is the T10 CRC16: polynomial 0x8BB7, initial value 0, data taken
most significant bit first, no reflection and no final inversion. The
application tag must equal the descriptor's ``app_tag``. The reference tag
of sector ``s`` must equal the descriptor's ``ref_tag + s`` (modulo 2^32).

The strips of one unit cover one disk address range, so the accumulate
descriptors of a unit carry the same ``ref_tag`` and ``app_tag``. Each strip is
checked against its own descriptor's tags. A drain stamps both result strips
with its own descriptor's tags.

Length rules:

* A beat with ``s_axis_tlast`` before beat 64 ends the strip there. The strip
  retires with a length error, and the sector whose tuple was not reached is
  not checked. Its data bytes that do not complete a 32-byte word of the unit
  are dropped, so that word gets no contribution from the strip and reads as
  unwritten (zero, with ``res_err``) if no other strip wrote it.
* Beat 64 without ``s_axis_tlast`` ends the strip with a length error. The
  beats that follow with that identifier are unbound.
* A beat whose identifier has no bound descriptor is unbound. It is dropped
  and counted, and its identifier is reported once in a status word with
  ``unbound`` set (see `Status word`_). Only an accumulate descriptor binds
  its identifier, so beats that carry a drain's identifier are unbound, and an
  accepted drain or invalid descriptor does not end an unbound episode of its
  identifier. A later unbound episode of the same identifier, after an
  accumulate descriptor has bound it again, is reported again.

``s_axis_tready`` is low while the engine is in reset, for the cycles in
which the write-back sequencer gives a slot to a drain read and the
two-entry input buffer is full, and while an unbound report enters the status
queue, which takes a cycle (two when an invalid descriptor's status word
enters in the same cycle), or waits there for room, once the input buffer
behind it has filled.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``unit``
     - stripe-unit slot, 0 to 3
   * - 5:2
     - ``op``
     - operation, see below
   * - 10:6
     - ``index_a``
     - data strip index of an accumulate (0 to 29), or first lost strip of a
       rebuild (0 to 29)
   * - 15:11
     - ``index_b``
     - second lost strip of a rebuild: a data index 0 to 29, 30 for P or 31
       for Q
   * - 31:16
     - ``app_tag``
     - expected application tag, or the tag written by a drain
   * - 63:32
     - ``ref_tag``
     - reference tag of sector 0

.. list-table::
   :header-rows: 1

   * - ``op``
     - operation
     - effect on the unit
   * - 0
     - accumulate data strip ``index_a``
     - P ^= d, Q ^= g^index_a * d
   * - 1
     - accumulate stored P
     - P ^= d
   * - 2
     - accumulate stored Q
     - Q ^= d
   * - 4
     - drain P/Q
     - out0 = P, out1 = Q
   * - 5
     - drain rebuild of ``index_a`` and ``index_b``
     - out0 = lost strip ``index_a``, out1 = lost strip ``index_b``
   * - 6
     - drain verify
     - out0 = P, out1 = Q (both zero for a consistent stripe)

The field is GF(2^8) with polynomial 0x11D and generator g = 2. Any other
``op``, a data accumulate with ``index_a`` above 29, or a rebuild whose
``index_a`` is above 29 or whose ``index_b`` equals ``index_a`` is invalid.
An invalid descriptor is taken, returns a status word with ``op_err`` set in
the next cycles, binds nothing and leaves its unit unchanged. Beats that carry
its identifier are unbound.

For a rebuild the DMA sends the surviving strips of the stripe, with the
stored P strip when P survives and the stored Q strip when Q survives. With
P' and Q' the accumulated words, the slice computes ``out0 = A0*P' ^ B0*Q'``
and ``out1 = A1*P' ^ B1*Q'`` with these coefficients, where ``a`` and ``b``
are the two indices and ``D = g^a ^ g^b``:

.. list-table::
   :header-rows: 1

   * - drain
     - A0
     - B0
     - A1
     - B1
   * - P/Q, verify
     - 1
     - 0
     - 0
     - 1
   * - rebuild, two data strips
     - g^b / D
     - 1 / D
     - g^a / D
     - 1 / D
   * - rebuild, data strip and P
     - 0
     - g^-a
     - 1
     - g^-a
   * - rebuild, data strip and Q
     - 1
     - 0
     - g^a
     - 1

Descriptor acceptance
~~~~~~~~~~~~~~~~~~~~~

The descriptor port has no skid buffer. The engine samples the offered
descriptor while ``desc_ready`` is low, checks it, and raises ``desc_ready``
for exactly one cycle when the descriptor can be taken at once. The transfer
in that cycle is the acceptance, and an accumulate's first beat may be sent
in the same cycle. An offered descriptor waits, with ``desc_ready`` low, while
any of these holds:

* its identifier is still bound to a strip that has not retired;
* it is an accumulate for a unit whose drain descriptor has been accepted and
  whose drain's last read has not yet issued;
* it is a drain for a unit that already holds a pending or active drain;
* the status queue cannot reserve an entry for it;
* the engine is in reset.

A descriptor that can be taken is sampled in the first cycle of its offer,
checked in the second, and taken in the third, so a DMA that keeps
``desc_valid`` high transfers one descriptor every three cycles. Descriptors are accepted in the order offered, since a waiting
descriptor holds the port.

A unit opens with its first accepted accumulate descriptor. A drain
descriptor is accepted into its unit's pending-drain slot. The drain starts
in the cycle after the last accumulate command of its unit has left the
write-back sequencer and no other drain is active, in the order in which the
drains were accepted. The unit closes when the drain's last read has issued.
A drain of a unit with no accumulate returns zero words, each with
``res_err``. With the late change (Pacaya-RPE specification, section Late
change), a verify drain also sets ``res_err`` for every word whose P or Q is
nonzero, so an unwritten word and an inconsistent word both fail a verify.

Egress stream
-------------

A drain produces two result strips in the egress format of a strip (65 beats,
tuples inserted). Their beats alternate, out0 first (``m_axis_tdest`` 0, then
1), and both carry the drain descriptor's identifier in ``m_axis_tid``. Beat
64 of each result strip has ``m_axis_tlast`` set. Each tuple carries the
guard computed over the sector's result data, the drain descriptor's
``app_tag``, and its ``ref_tag + s``. When the unit was poisoned, every guard
of both result strips is inverted (bitwise NOT of the CRC). Drains leave the
egress in the order in which they started.

Status word
-----------

One status word is returned for each accepted descriptor: for an accumulate
when its strip retires, for a drain when the last beat of its result strips
has been transferred, and for an invalid descriptor at once. An unbound
episode returns a status word as well.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``id``
     - descriptor identifier, or the unbound beat's ``s_axis_tid``
   * - 4:3
     - ``unit``
     - descriptor's unit (0 for an unbound report)
   * - 8:5
     - ``op``
     - descriptor's ``op`` (15 for an unbound report)
   * - 9
     - ``guard_err``
     - a sector's guard did not match
   * - 10
     - ``app_err``
     - a sector's application tag did not match
   * - 11
     - ``ref_err``
     - a sector's reference tag did not match
   * - 12
     - ``length_err``
     - ``s_axis_tlast`` early or missing
   * - 13
     - ``poison``
     - drain of a poisoned unit; all result guards are inverted
   * - 14
     - ``res_err``
     - drain read a word that no accumulate had written since the unit
       opened, or, with the late change, a verify drain read a word whose P
       or Q is nonzero
   * - 15
     - ``op_err``
     - invalid descriptor
   * - 16
     - ``unbound``
     - beats of this identifier were dropped as unbound
   * - 31:17
     - 0
     -

Status words leave in the order in which they enter the status queue. Each
kind of word enters the queue a number of cycles after its event:

.. list-table::
   :header-rows: 1

   * - word
     - event
     - enters the queue
   * - strip
     - transfer of the strip's last beat
     - 5 cycles later at the earliest
   * - drain
     - transfer of the last beat of its result strips
     - 1 cycle later
   * - invalid descriptor
     - transfer of the descriptor
     - 1 cycle later
   * - unbound report
     - transfer of the episode's first beat
     - 2 cycles later at the earliest

A strip's word or an unbound report comes one cycle later for each cycle
after the beat's transfer in which the ingress realigner, before the beat has
passed it, is held or still takes an earlier beat. An unbound report also
comes one cycle later for each cycle in which it waits to enter the queue. The
realigner is held while a drain read takes the sequencer's slot from a
repacked beat and while an unbound report enters the queue or waits to enter
it. Words of one kind keep the order of their events. Of two words of
different kinds, the one with the later event enters first when its delay is
shorter by more than the time between the events. Words that enter in the
same cycle enter in an order that is not specified.

Any guard, tag or length error of a strip poisons its unit from the strip's
retirement until the unit closes. The poison state is copied into the drain's
egress context when the drain's last read issues, so a descriptor that reopens
the unit cannot clear it for the remaining guards and the status word.

The status queue holds 16 words. An entry is reserved for each descriptor at
its acceptance, so strip and drain completions never wait for room. An
unbound report takes a free entry when it enters, but leaves the last one to
a descriptor that is being checked. A word frees its entry when it moves into
the status port's two-entry skid buffer. Descriptors therefore wait at the
port while 18 words, reserved or not yet transferred and unbound reports
included, are outstanding (16 in the queue and two in the port's buffer).

Registers
---------

The register space is 4 KB on the AHB-Lite slave. Only 32-bit accesses
(``hsize`` = 2) to the addresses below are supported. Any other size or
address ends with an ERROR response and has no effect. Registers in the
engine domain are reached through a request and acknowledge handshake across
the clock domains, so an access to them inserts wait states. An access to an
engine-domain register while the engine is in reset ends with ERROR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x52504501
     - block identifier and version
   * - 0x008
     - ``UNIT_STATE``
     - clk
     - RO
     - 0
     - bits 2u+1:2u state of unit u (0 idle, 1 open, 2 drain pending, 3
       draining), bit 8+u poison of unit u, set when a strip with an error
       retires (see `Status word`_)
   * - 0x010
     - ``IRQ_STATUS``
     - hclk
     - W1C
     - 0
     - event bits, see below
   * - 0x014
     - ``IRQ_ENABLE``
     - hclk
     - RW
     - 0
     - one enable per event bit
   * - 0x020
     - ``GUARD_ERRORS``
     - clk
     - RW
     - 0
     - sectors with a guard error, 16 bits, saturating
   * - 0x024
     - ``APP_TAG_ERRORS``
     - clk
     - RW
     - 0
     - sectors with an application tag error
   * - 0x028
     - ``REF_TAG_ERRORS``
     - clk
     - RW
     - 0
     - sectors with a reference tag error
   * - 0x02C
     - ``LENGTH_ERRORS``
     - clk
     - RW
     - 0
     - strips with a length error
   * - 0x030
     - ``UNBOUND_BEATS``
     - clk
     - RW
     - 0
     - unbound beats dropped
   * - 0x034
     - ``RESULT_ERRORS``
     - clk
     - RW
     - 0
     - drains with ``res_err``
   * - 0x038
     - ``DRAINS_DONE``
     - clk
     - RW
     - 0
     - drains completed

A write to ``ID`` or ``UNIT_STATE`` completes with OKAY and has no effect. A
``UNIT_STATE`` access still crosses into the engine domain, so it inserts
wait states and ends with ERROR during an engine reset. Unused ``hwdata`` bits
are ignored and unused ``hrdata`` bits read as zero.

The counters are 16 bits wide in bits 15:0, read bits 31:16 as zero and stop
at 0xFFFF. Event bits of ``IRQ_STATUS`` and ``IRQ_ENABLE``: 0 guard error,
1 application tag error, 2 reference tag error, 3 length error, 4 unbound
beat, 5 result error, 6 drain done. ``irq`` is high while any bit is set in
both registers.

Each engine event sets a pending bit in the engine domain. A pending bit is
sent across as a toggle only after the previous toggle of that event has been
acknowledged, so events that come faster than the crossing merge into one
interrupt status bit but none is lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps running
   * - ``rst_n`` alone
     - all engine state: unit contexts, strips in flight, SRAM written
       bitmaps, pipelines, staging buffers, queues, counters; the engine side
       of every crossing
     - the AHB slave; hclk-domain registers keep their values. Engine-domain
       accesses end with ERROR until the engine is out of reset
   * - ``hresetn`` alone
     - ``IRQ_STATUS``, ``IRQ_ENABLE``, the AHB slave state, the hclk side of
       every crossing
     - all engine traffic; pending engine events are kept and are sent once
       the crossing is out of reset

While ``rst_n`` is asserted, and until the engine's reset synchronizer has
released it, ``s_axis_tready``, ``desc_ready``, ``m_axis_tvalid`` and
``sts_valid`` are low. A transfer may be offered in the first cycle after
the synchronized release and is taken. ``hresetn`` is released synchronously
by the system, and a transfer in the first cycle after it is taken. A reset
of one domain alone clears the crossing logic on both sides, through a
crossing reset whose assertion and release are both synchronized to each
side's clock and applied as a synchronous clear, so it never creates an
event, a repeated write or a lost acknowledge on the other side. A register
write that is interrupted by either reset is either applied whole or not at
all.

Each domain holds its crossing reset for 12 of its own cycles after its reset
is released, so the other side sees it. An engine-domain access whose address
phase is sampled outside the AHB side's hold and less than 12 ``clk`` cycles
(90 ns) after the synchronized release of ``rst_n`` therefore still ends with
ERROR. Engine-domain accesses end with ERROR until up to 25 ``hclk`` cycles
(250 ns) after the synchronized release of ``rst_n``, and software polls a
counter register until an access completes with OKAY.

An engine-domain access whose address phase falls in the AHB side's hold, as
one in the first cycle after ``hresetn`` rises does, is taken and waits until
the 12 ``hclk`` cycles of that hold have ended. It is then judged by the
engine's state at that moment, whatever the time of its address phase. It ends
with ERROR if the engine's reset or hold, as synchronized to ``hclk``, has not
yet ended, and is otherwise sent across and ends with OKAY. Without an engine
reset it has 12 or 13 more wait states than the same access at another time.
An engine event that was not yet acknowledged when ``hresetn`` was asserted is
sent again after the reset, so it can set its ``IRQ_STATUS`` bit after the
reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two accumulates of one SRAM word in consecutive cycles, or two cycles
       apart
     - both are merged; the second takes the first's result by forwarding
   * - an accumulate and a drain read of one word
     - cannot meet: a unit's drain starts after the last accumulate command
       of the unit, and forwarding gives the drain read every write still in
       flight
   * - a drain whose unit still has accumulates in flight
     - the drain waits in its pending slot until the last accumulate command
       has left the sequencer, then starts
   * - an accumulate descriptor for a unit with a pending or active drain
     - waits at the port until the drain's last read has issued, then opens
       the unit afresh
   * - an accumulate descriptor and a later descriptor with its identifier
     - the later one waits until the accumulate's strip has retired
   * - a beat whose identifier has no bound descriptor
     - dropped, counted in ``UNBOUND_BEATS``, reported once by status
   * - a drain read and an accumulate in one cycle
     - the drain read takes the slot; a drain read is issued at most every
       second cycle
   * - an AHB access to an engine-domain register during engine reset
     - ERROR response, no effect
   * - an AHB write to a counter and an engine increment in the same engine
       cycle
     - the counter takes the written value plus one
   * - an AHB write of 1 to an ``IRQ_STATUS`` bit and an arriving event of
       that bit in the same ``hclk`` cycle
     - the bit stays set
   * - events of one kind in consecutive engine cycles
     - merged into one event at the crossing; the counter counts each one

Slice ports
-----------

The top drives four instances of ``rpe_slice`` in lockstep. Slice ``k``
takes bytes ``8k`` to ``8k+7`` of each repacked beat and returns the same
bytes of each result beat.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - engine clock; reset (asynchronous assertion, synchronized release at
       the top)
   * - ``scan_en``, ``test_mode``, ``scan_in[K-1:0]``, ``scan_out[K-1:0]``
     - in, out
     - scan, ``K`` = ``SLICE_CHAINS``
   * - ``cmd_valid``
     - in
     - command present
   * - ``cmd_drain``
     - in
     - 1 for a drain read, 0 for an accumulate
   * - ``cmd_unit[1:0]``, ``cmd_beat[5:0]``
     - in
     - word address {unit, beat}
   * - ``cmd_mode[1:0]``
     - in
     - accumulate: merge select (1 P only, 2 Q only, 3 both); drain: drain
       type (0 P/Q, 1 rebuild, 2 verify)
   * - ``cmd_coef[7:0]``
     - in
     - accumulate: coefficient applied to the Q contribution
   * - ``cmd_data[63:0]``
     - in
     - accumulate: eight data bytes; drain: ``{B1, A1, B0, A0}`` in bits
       31:0
   * - ``res_valid``, ``res_ready``
     - out, in
     - result handshake
   * - ``res_data[63:0]``
     - out
     - result bytes: out0 of the head entry, then out1 of the same entry
   * - ``res_err``
     - out
     - the entry's word had not been written since its unit opened, or, with
       the late change, the entry is from a verify drain and its P or Q is
       nonzero

An accumulate merges P ^= d when the merge select includes P and Q ^= coef*d
when it includes Q. The first accumulate of a word after its unit opened takes
zero as the old value of both P and Q and writes both, so a P-only or Q-only
first strip leaves zero in the other word. A drain read returns the word's
``res_err`` and marks the word unwritten, so the unit is empty again once it
has been drained. The slice accepts a command in every cycle. The sequencer
issues a drain read only while it holds a credit for a free staging entry, and
a credit returns when both halves of an entry have been popped.
