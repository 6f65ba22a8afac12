Pacaya-RPE design review
========================

The plan of Pacaya-RPE, now its specification, was reviewed against the
requirements before design work by working concrete cases through it and
recomputing its budgets. Each fault found was fixed in the plan as the first
table shows.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stored Q strip was merged like a data strip, into P as well as Q.
       Rebuilds of two data strips or of a data strip and P returned wrong
       data (a 2+2 stripe with D0 = 0x01 and D1 = 0x02 was rebuilt as 0x07
       and 0x01).
     - high
     - Commands carry a merge select. A stored P strip updates P only, and a
       stored Q strip updates Q only with coefficient 1.
     - ``+test=rebuild``, ``tests/test_model.py``
   * - R2
     - A drain that waited for its unit's strips held the in-order descriptor
       port. The descriptors of those strips could not be taken, so the
       strips never arrived and the engine deadlocked. A beat without a bound
       descriptor stalled the stream in the same way.
     - high
     - A drain descriptor is accepted at once into its unit's pending-drain
       slot. A strip's first beat must follow its descriptor's acceptance,
       and an unbound beat is dropped and reported.
     - ``+test=workload``, ``+test=interleave``, ``+test=malformed``
   * - R3
     - A guard, tag or length error was reported for its strip only, after the
       strip had been merged. The drain then sent corrupt P, Q or rebuilt data
       under valid guards and a clean status. A short strip left words without
       its contribution, which the written bitmap cannot see.
     - high
     - Any guard, tag or length error poisons the unit. The drain reports the
       poison and inverts every result guard. ``s_axis_tlast`` must mark beat
       64, an early one retires the strip with a length error, and a beat
       after a missing one is unbound.
     - ``+test=malformed``, ``+test=hazards``
   * - R4
     - A reset of one domain alone cleared one end of a toggle or handshake
       crossing. The other side saw a false edge (a spurious completion and
       interrupt), or the engine repeated the last register write after its
       reset.
     - high
     - The crossing logic is cleared on both sides when either domain is
       reset, and edge detectors take their synchronizer's output as their
       reset value. S6 below changes how the clear is applied.
     - ``+test=engine_reset``, ``+test=ahb_reset``
   * - R5
     - An AHB transfer in the first cycles after ``hresetn`` was answered
       OKAY while the slave's reset synchronizer still held it, and was lost.
       An access to an engine register during an engine reset was either
       posted or stalled the shared bus.
     - medium
     - ``hresetn`` is released synchronously to ``hclk`` by the system, so the
       slave needs no reset synchronizer and takes the first transfer. An
       engine-domain access during an engine reset ends with ERROR.
     - ``+test=ahb_reset``, ``+test=engine_reset``, ``+test=registers``
   * - R6
     - A drain accepted while its unit's last strip was still arriving sent
       its first result about 80 cycles after acceptance. Holding the
       descriptor port until the unit retired cost about 10 cycles per unit
       instead.
     - medium
     - A drain starts in the cycle after its unit's last accumulate command
       leaves the sequencer, since forwarding covers the writes in flight. The
       12-cycle bound applies to uncontended drains, which the specification
       defines.
     - ``+test=workload``
   * - R7
     - Both result strips of a drain carry the drain descriptor's single tag
       pair. A rebuild of strips with different reference tags would send a
       wrong tag.
     - medium
     - No change to the hardware. The strips of one unit cover one disk
       address range, so they share one reference tag base and one
       application tag. The Pacaya-RPE integration notes, section DMA
       rules, state this rule.
     - ``+test=rebuild``
   * - R8
     - The south band of the 2,400 x 1,850 um die had about 75 um of rows.
       The flops of its skid buffers, ingress contexts and egress residue
       alone (about 3,700 scan flops, 233,000 um2) exceeded its 177,000 um2.
     - high
     - The die first estimate was raised to 2,500 x 1,920 um (ratio 1.30),
       with about 145 um of band rows and a 300 um spine. The top is sized
       from its flop count.
     - ``scripts/checks/floorplan_check.py``
   * - R9
     - An 80 um band between facing SRAMs needed about 57,000 um2 (capture and
       forwarding flops, 16 rebuild multipliers, merge, hold delay cells and
       tie cells) against 56,200 um2 gross.
     - medium
     - The rebuild multiply and its output register moved to the logic
       column. Bands are about 100 um tall, with SRAM halos of at most 10 um.
     - ``scripts/checks/floorplan_check.py``
   * - R10
     - At 12 staging entries the slice has about 2,450 to 2,770 flops, more
       than four chains of 600 hold, and needs about 42,000 um2 more in a
       frozen outline.
     - medium
     - The slice is laid out at one depth, chosen at the first synthesis, and
       its chain count and outline are sized for that depth.
     - ``scripts/checks/floorplan_check.py``, ``tests/throughput.py``
   * - R11
     - The throughput budget assumed that all eight idle realigner slots
       absorb drain reads. Only about two fall inside a drain, so a unit costs
       582 cycles rather than 576, and a verify unit of ten strips at least
       712.
     - medium
     - The budget was corrected to 582 cycles (18 spare). The 600-cycle bound
       covers 8+2 generate and rebuild units, and verify units are reported on
       their own.
     - ``+test=workload``, ``+test=rebuild``, ``tests/throughput.py``

The SRAM read path, the fast-corner SRAM hold, the port budgets of the top,
the pin counts and the split of the IR drop between the levels were checked as
well and needed no change.

A second reading of the plan found the cases below, which are fixed in this
design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The written bitmap has one bit for P and Q together, and the first
       accumulate wrote only its selected parity. A stored P or stored Q strip
       sent first into a slot that had held an earlier stripe left that
       stripe's other parity in place, and it entered the result.
     - high
     - The first accumulate of a word writes both P and Q, with zero in the
       word that its merge select leaves out.
     - ``+test=hazards``
   * - S2
     - A skid buffer on the descriptor port took a descriptor that could not
       be bound yet, because its identifier was busy or its unit was draining.
       The DMA then sent the strip, and its beats were dropped as unbound.
     - high
     - The descriptor port has no skid buffer. It samples and checks the
       offered descriptor, and raises ``desc_ready`` for one cycle only when
       the descriptor can be bound.
     - ``+test=hazards``
   * - S3
     - An accumulate descriptor that came after its unit's drain descriptor
       could bind before the drain had read the unit. Its strip then joined the
       stripe being drained.
     - high
     - An accumulate descriptor waits at the port from the acceptance of its
       unit's drain descriptor until the drain's last read has issued.
     - ``+test=hazards``
   * - S4
     - Two engine events of one kind in consecutive cycles toggled the
       crossing twice within one ``hclk`` period. The two toggles cancelled
       and the interrupt was lost.
     - medium
     - Each event sets a pending bit in the engine domain, and the next
       toggle is sent only after the previous one has been acknowledged.
     - ``+test=hazards``, ``+test=registers``
   * - S5
     - A descriptor that reopened a poisoned unit could clear the poison
       before the drain had written its last guards and its status word, so
       part of the result went out with valid guards.
     - high
     - The poison is copied into the drain's egress context when the drain's
       last read issues.
     - ``+test=hazards``
   * - S6
     - The crossing reset cleared flops asynchronously in a domain that was
       still running. Its release could fall close to a clock edge of that
       domain and leave the crossing partly cleared.
     - medium
     - A stretched reset indicator is synchronized into the other domain,
       with assertion and release both synchronous, and applied there as a
       synchronous clear. Data synchronizers have one stage more than the
       indicator's, so the clear arrives first.
     - ``+test=engine_reset``, ``+test=ahb_reset``

Late change
-----------

The late change of the specification (section Late change) was reviewed
before its patch was written, against the requirements, the slice pipeline
and the routed slice of run R05. The plan was fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A detector on ``old_p`` and ``old_q`` starts where they enter the
       rebuild multiply, 6.2 to 6.9 ns after the edge at the slow corner,
       and must gather 128 bits into the single flop ``drain_err``, up to
       1,000 um away. It was estimated to miss setup by about 0.8 ns.
     - high
     - The detector is built from the forwarding select's registers:
       ``(c2_use_last & |last) | (c2_use_prior & |prior) | (c2_use_read &
       |read)`` over both words, which equals ``|old_p | |old_q``. Its trees
       start at register outputs. The RTL line is unchanged, and equivalence
       is checked against it.
     - sign-off of ``rpe_slice_eco`` (equiv, slack), flat timing
   * - L2
     - The rows kept free beside the SRAM column's middle are 685 um from
       ``drain_err`` and the C2 registers, which were placed above the
       column. Cells there would add about 1 ns of wire.
     - low
     - The first two levels of each tree stand beside their registers in
       the bands, the last levels and the gating beside ``drain_err``, in
       filler sites. The reserved rows are not used.
     - sign-off of ``rpe_slice_eco`` (frozen placement, slack)
   * - L3
     - ``c2_unwritten`` and ``drain_err`` also feed scan inputs. A gate put
       on the whole net would put the flag into a chain.
     - low
     - The ECO moves only ``drain_err/D`` to the new gate and adds loads
       without splitting nets.
     - scan flush of the ECO netlists
   * - L4
     - The testbench model predicted ``res_err`` only for unwritten words,
       and four verify drains of the existing runs drain inconsistent
       stripes, so the bench would fail on the patched design. No case had a
       consistent stripe with one bad byte.
     - medium
     - The model and the testbench model flag a verify drain whose written P
       or Q is nonzero. New runs cover a consistent stripe, one bad byte in
       each slice and byte half, stored P only and Q only, and the first and
       last address.
     - ``+test=verify``, ``+test=verify_stalls``, ``tests/test_model.py``
   * - L5
     - The plan's "few pipeline flops" would give each word the flag of the
       command one cycle earlier if a detector flop fed ``drain_err``.
     - medium
     - The change adds no flop. The flag joins ``drain_err`` in the C3
       output register.
     - ``+test=verify`` (accumulates of another unit between drain reads)
   * - L6
     - The interface defined status bit 14 and ``res_err`` as an unwritten
       word only. A verify drain of an empty unit returns the same status
       as a failed verify.
     - low
     - The interface states both meanings and that an unwritten word fails
       a verify.
     - ``+test=verify`` (verify of an empty unit)

Forwarding into the verified word, back-to-back drains of different types,
``res_ready`` stalls with a full staging buffer, the path of the flag to the
status word and ``RESULT_ERRORS`` (counted once per drain), the drain-type
gating, the coefficients, reset and hold were worked through as well and
needed no change.
