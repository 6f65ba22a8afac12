Pacaya-RPE specification
========================

Pacaya-RPE computes RAID-6 P and Q parity over T10-protected strips and
rebuilds up to two lost strips of a stripe unit. It is one block of the
storage controller, built in IHP SG13G2 with the kit's standard cells and 16
two-port SRAMs, and runs on a 133 MHz engine clock. The block has two levels:
the parity slice ``rpe_slice``, hardened once and placed four times, and the
top ``pacaya_rpe``, which holds the four slices and the rest of the logic.
What is seen at the ports and registers is given in the Pacaya-RPE
interface and is not repeated here, including the descriptor format (section
Descriptor) and the status word (section Status word).

Figures marked as first estimates were derived before the first synthesis.
Where the flow or the testbench has measured a figure, the measured value
stands beside the estimate with the run record that gives it (R01 to R05 in
Runs) or the settings whose comment derives it.

Data flow
---------

A strip arrives on the 256-bit ingress stream after its descriptor has been
accepted. The ingress realigner keeps one context per identifier, removes the
protection tuples and repacks the data so that data beat ``j`` of every strip
covers bytes ``32j`` to ``32j+31`` of the unit. The guard is checked over the
repacked data, since the 512 data bytes of a sector are 16 repacked beats.

The write-back sequencer turns each repacked beat into one command to all four
slices in lockstep. Slice ``k`` owns bytes ``8k`` to ``8k+7`` of the beat. It
multiplies its bytes by the strip's coefficient in GF(2^8) (polynomial 0x11D,
generator 2) and read-modify-writes partial P and Q at address
{unit, beat}.

A drain reads a unit once, address by address. For each address a slice
computes ``out0 = A0*P ^ B0*Q`` and ``out1 = A1*P ^ B1*Q`` with the
coefficients that the solver derives from the drain's strip indices. The
results go through the slice's staging buffer and the gather registers of the
top to the egress realigner, which inserts the tuples and sends the two result
strips. The stripe context table holds the state of the four units, and the
AHB-Lite slave holds the registers.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 12 12

   * - unit
     - level
     - contents
     - first estimate (cells)
     - synthesis (cells; top R08, slice R18)
   * - ``rpe_slice`` (``u_slice0`` to ``u_slice3``)
     - slice
     - pipeline, forwarding, written bitmap, rebuild multiply, staging
       buffer, four SRAMs
     - 15,000 each
     - 13,142 each
   * - ``rpe_ingress`` (``u_ingress``)
     - top
     - eight strip contexts, tuple removal, repacking, guard and tag checks,
       ingress skid buffer
     - 5,500
     - 21,712
   * - ``rpe_egress`` (``u_egress``)
     - top
     - two result contexts, tuple insertion, guard generation, egress skid
       buffer
     - 3,500
     - 10,910
   * - ``rpe_sequencer`` (``u_seq``)
     - top
     - slot arbitration, credits, command fan-out, gather registers
     - 3,000
     - 1,302
   * - ``rpe_context_table``, ``rpe_solver``, ``rpe_desc_port``,
       ``rpe_status_queue`` (``u_ctx``, ``u_solver``, ``u_desc``,
       ``u_status``)
     - top
     - unit states, drain coefficients, descriptor checks, status queue
     - 2,500
     - 2,984
   * - ``rpe_ahb_regs``, ``rpe_reset_sync`` (``u_regs``, ``u_reset_sync``)
     - top
     - AHB-Lite slave, registers, clock-domain crossings, engine reset
       synchronizer
     - 2,500
     - 2,023
   * - top level
     - top
     - buffers in front of output ports, tie of the constant outputs
     -
     - 43

The first estimate was 17,000 cells for the top's own logic and about 77,000
for the block. Synthesis gives 38,974 cells for the top's own logic, 11,175 of
them buffers that the flow removes at the floorplan, and 13,142 for each
slice (12,069 logic cells). The plan is corrected to these counts: the top's own logic is planned
at 39,000 cells and the block at about 92,000 before placement. The routed
counts, with the clock trees, repair buffers and tie cells that the flow
adds, are given in `Die`_. No function was cut to meet the first estimate,
and no logic was added to reach a size. The counts are taken by
``scripts/reports/unit_cells.py``, which assigns a gate without a unit name
to the unit whose registers it feeds.

The ingress exceeds its estimate most. It keeps one context for each of the
eight strip identifiers, since up to eight strips can be in flight with their
beats interleaved. A context holds 24 residual bytes, the running guard, the
expected tags, the coefficient, the beat position and its error flags, 281
bits in all, so the contexts take 2,248 of the unit's 3,195 flops, and the
selects that load the residuals about 5,600 cells. The repacked beat is fed by
the four repacking cases of a 256-bit beat and an eight-way select of the
residuals (about 3,800 cells), the guard check needs the CRC16 remainder of
every 256-bit beat (about 1,800 cells), and the input skid buffer holds two
entries of 261 bits (522 flops and about 2,300 cells of select).

The egress inserts the tuple by an eight-way select of 256 bits in front of
its output skid buffer of two 261-bit entries, together about 4,900 cells,
and needs the same CRC16 tree as the ingress (about 1,750 cells). The context
group exceeds its joint estimate by a fifth. Its status queue holds 16 words
of 17 bits in flops with up to three pushes in a cycle (1,659 cells), and the context
table keeps four pending drain descriptors of 89 bits (892 cells). The
sequencer and the AHB-Lite registers stay below their estimates, since the
sequencer's 256-bit command and gather registers load through clock gates
and need no select.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``rpe_sram_2p``, ``rpe_clock_gate``, ``rpe_sync`` and
``rpe_reset_sync``. Every output of the top and of the slice comes from a
register, and no input reaches an output without passing a register. The
top's valid/ready ports have a two-entry skid buffer at the boundary, except
the descriptor port (see `Descriptors and units`_).

Parity slice
------------

Memories
~~~~~~~~

Each slice contains four RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs of
702.83 x 136.97 um. All four are addressed by {unit[1:0], beat[5:0]}, so
each holds one 32-bit word for each beat of the four units. Port A reads and
port B writes. Across the four slices a unit holds 2 KiB of P and 2 KiB of Q.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
   * - ``u_sram_p_lo``
     - P bits 31:0
   * - ``u_sram_p_hi``
     - P bits 63:32
   * - ``u_sram_q_lo``
     - Q bits 31:0
   * - ``u_sram_q_hi``
     - Q bits 63:32

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - C0
     - command registers at the slice pins
   * - C1
     - SRAM read on port A, written bitmap lookup and update, coefficient
       multiply of the data bytes
   * - C2
     - read data captured in flops at the SRAM pins, with no logic in front
   * - C3
     - forwarding select, merge and SRAM write on port B, and for a drain
       the rebuild multiply into the C3 output register
   * - C4
     - staging buffer write (drains only)

The SRAM's clock-to-output is 5.15 to 5.4 ns at the slow corner, so only wire
may sit between ``A_DOUT`` and its capture flop. The SRAM inputs need about
1.0 to 1.2 ns of hold at the slow corner and 0.4 ns at the fast corner, which
two delay cells on each input provide.

An accumulate merges ``P ^= d`` when its merge select includes P and
``Q ^= c*d`` when it includes Q. A data strip selects both with
``c = g^index``. A stored P strip selects P only, and a stored Q strip selects
Q only with ``c = 1``.

Forwarding
~~~~~~~~~~

Two accumulates of one word can come in consecutive cycles, and they must
merge at full rate. A command that reads its word in C1 can meet an older
command to the same word at two distances. When the older command is one cycle
ahead, it is in C2 and has not written yet. When it is two cycles ahead, it is
in C3 and writes in the same cycle as the read, and the SRAM then returns the
old word. In both
cases the younger command takes the older one's merged result in C3 instead of
the SRAM data. The merge loop (forward register, select, XOR, forward
register) completes in one cycle. Drain reads take forwarded values in the
same way, so a drain can start while the last writes of its unit are still in
the pipeline.

Written bitmap
~~~~~~~~~~~~~~

A bitmap of 4 x 64 bits, one bit per word, replaces clearing the SRAMs. It is
looked up and updated in C1, so the next command sees the update at once. The
first accumulate of a word after its unit opened finds the bit clear, takes
zero as the old value of both P and Q, and writes both, with zero in the word
that its merge select leaves out. Later accumulates write only the selected
words. A drain read clears the bit and carries ``res_err`` when the bit was
clear, so a drained unit is empty again.

Writing both words on the first accumulate matters for rebuilds that send a
stored P or stored Q strip first. Otherwise the other parity of the stripe
that last used the slot would stay in the SRAM and enter the result.

Rebuild multiply
~~~~~~~~~~~~~~~~

A drain command carries its drain type (P/Q, rebuild or verify) and the
coefficients {B1, A1, B0, A0}. In C3 each byte lane computes out0 and out1
with four general GF(2^8) multipliers, 32 in the slice. The multipliers and
their output register sit in the logic column. P/Q and verify drains use
identity coefficients.

Staging buffer
~~~~~~~~~~~~~~

The staging buffer has ``OUT_DEPTH`` entries, set in ``rpe_pkg`` (8, legal
range 4 to 12). An entry holds out0, out1 and ``res_err`` of one read, and
each entry's registers are clocked through an ``rpe_clock_gate`` enabled by
the entry's write. The head of the buffer is the result register that drives
``res_valid``, ``res_data`` and ``res_err``. It presents out0 and then out1 as
two beats with the same ``res_err``. The sequencer holds one credit per entry
and issues a drain read only with a credit, which returns when both beats of
an entry have been popped. The buffer therefore cannot overflow, and the
command port has no back-pressure.

The slice is laid out at one depth, and its scan chains and outline are sized
for that depth. The depth is the planned 8. The throughput is the same at 4, 8
and 12 entries (see `Throughput`_), and each entry beyond 8 would add 129 scan
flops and about 500 cells to every slice without changing any required
figure. The floorplan check (``scripts/checks/floorplan_check.py``) fails on
any other depth.

Clock tree
~~~~~~~~~~

The SRAM clock pins are not on the register tree. A short branch of their own
feeds them from the clock port, so at the slow corner they are clocked 1.01 ns
after the port against a register mean of 2.03 ns (R05). The early SRAM clock
leaves 2.0 ns of slack on the SRAM read path and 0.34 ns of hold on the SRAM
inputs.

Descriptors and units
---------------------

The descriptor port has no skid buffer. ``rpe_desc_port`` samples an offered
descriptor, checks it in the next cycle, and raises ``desc_ready`` for one
cycle only when the descriptor can be taken at once. An accumulate descriptor
that is taken is therefore always bound, and its strip's first beat finds its
context, even in the cycle of the transfer. Drain and invalid descriptors bind
no identifier.
The conditions for waiting are listed in the Pacaya-RPE interface, section
Descriptor acceptance. The solver derives A0, B0, A1 and B1 from the sampled
descriptor during the check cycles, and they are kept with the pending drain.

The context table holds, for each unit, its state (idle, open, drain pending,
draining), the count of bound strips whose last command has not left the
sequencer, the pending drain and the poison bit. A unit opens with its first
accumulate descriptor, and a guard, tag or length error of any of its strips
sets its poison bit when that strip retires. A drain descriptor goes at once
into its unit's pending-drain slot, so it does not hold up the port. The drain
starts in the cycle after the unit's last accumulate command has left the
sequencer, when no other drain is active, in the order of acceptance. From
the acceptance of the drain descriptor until the drain's last read has issued,
an accumulate descriptor for the unit waits at the port, because it would
otherwise join the stripe that is being drained.

The unit closes when the drain's last read issues. Its poison bit is copied
into the drain's egress context at that moment, so a descriptor that reopens
the unit cannot clear the poison before the remaining guards and the status
word have been written. Each accepted descriptor reserves an entry of the
status queue, so strip and drain completions do not wait for room.

The pending-drain entries of the context table and the two drain contexts of
the egress realigner have no reset, because an entry is always written before
it is read. Only drain operations (codes 4 to 6) are written into them, so bit
3 of a stored operation keeps its power-up value until the entry's first drain
and is 0 from then on. Synthesis keeps these six flops, since their data input
is 0 only in the cycles in which they load. The sign-off check of the final
netlist against the RTL sees that the six bits never leave 0 after reset, but
it cannot take that as a proof for a flop that no reset sets. In R13 they are
therefore the only compare points of the top, 6 of 19,660, that rest on its
random runs (64 runs of 20,000 cycles, with no difference), before and after
the late change: ``u_ctx.g_entry[0].op[3]`` to ``u_ctx.g_entry[3].op[3]``,
``u_egress.entry_op[0][3]`` and ``u_egress.entry_op[1][3]``. In the netlist
each of them loads the same signal under the same enable as in the RTL. The
status word's copy of the bit (``dsts_data[8]``) is also always 0, but the
engine reset clears it, and it is proved. Every point of the slice's check,
and of the check against the synthesized netlist, is proved.

Throughput
----------

An 8+2 generate unit brings eight strips of 65 beats, which are 520 ingress
beats and 512 accumulate commands. Its drain needs 64 read slots and sends 130
egress beats. Ingest and drain share the sequencer's slots. A drain read has
priority and comes at most every second cycle, because each read yields two
egress beats, so a drain lasts at least 127 cycles.

Each strip leaves one sequencer slot idle at its input beat 16, where the
first tuple is removed and no repacked beat is complete. A drain read that
falls in an idle slot costs nothing, and any other drain read holds the
ingress for one cycle. With strips sent one after another the idle slots are
65 cycles apart, so at most two of them fall inside a drain. A sustained unit
therefore costs 520 + 62 = 582 cycles, 18 below the 600 allowed. A read that
misses an idle slot adds one cycle, so a unit in steady state costs at most
584 cycles.

The testbench measures 590 cycles per 8+2 generate unit (R04). This exceeds
the 582 of the budget because only one strip's idle slot falls in a cycle
where a drain read may issue, and because the testbench's figure spans from
the first beat of the first unit to the last result beat of the last, which
includes the pipeline fill.

The bound covers 8+2 generate units and 8+2 rebuilds, which bring eight
strips (593 cycles measured for a rebuild, R04). A verify unit brings ten
strips (650 ingress beats, at least 712 cycles, 723 measured in R04) and is
reported on its own.

The staging depth changes when drain reads issue but not how many slots they
take, so the throughput is the same at 4 and at 12 entries. The descriptor
port takes at most one descriptor every three cycles, so the nine descriptors
of a unit use 27 cycles of the port and it stays ahead of the strips.

The workload run of the testbench reports the mean cycles per 8+2 generate
unit over at least eight consecutive units, drains included, as
``FIGURE unit_cycles``. The throughput script ``tests/throughput.py`` repeats
the run at depths 4, 8 and 12, and gives 590 cycles at each (R04).

Drain latency
-------------

A drain is uncontended when every accumulate command of its unit has left the
sequencer before its acceptance, the egress is ready, and no other drain is
active. Its latency is counted from the edge at which the drain descriptor is
transferred to the edge at which the first result beat is transferred, with
``m_axis_tready`` high. An uncontended drain takes 11 cycles, one inside the
limit of 12.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 0
     - drain descriptor transferred
   * - 1
     - context lookup, solver result taken from the pending drain
   * - 2
     - first drain command leaves the sequencer
   * - 3
     - slice command registers (C0)
   * - 4
     - SRAM read (C1)
   * - 5
     - read data captured (C2)
   * - 6
     - rebuild multiply (C3)
   * - 7
     - staging buffer (C4)
   * - 8
     - gather registers of the top
   * - 9
     - egress realigner
   * - 10
     - egress output register, first result beat valid on ``m_axis_*``
   * - 11
     - first result beat transferred

The workload run reports the worst uncontended drain, counted in the same
way, as ``FIGURE drain_latency``, and the figure agrees with the table (R04).

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - scan shift period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 7.5 ns
     - 40 ns
     - 225 ps
     - 50 ps
   * - ``hclk``
     - 10 ns
     - 40 ns
     - 300 ps
     - 50 ps

The two clocks are asynchronous. The AHB-Lite slave and the registers
``ID``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` run on ``hclk``. The counters and
``UNIT_STATE`` are in the engine domain and are reached through one request
and acknowledge handshake across the clock domains. Each engine event sets
a pending bit in the engine domain, which is sent as a toggle only after the
previous toggle of that event has come back as its acknowledge. Events of one
kind that come faster than the crossing merge into one interrupt status bit,
and none is lost.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - mode
     - ``scan_en``, ``test_mode``
     - operation
   * - ``func``
     - 0, 0
     - both clocks at their functional periods
   * - ``shift``
     - 1, 1
     - both clocks at 40 ns, clock gates open through their scan enable, and
       the engine reset synchronizer bypassed so that ``rst_n`` drives the
       engine reset directly; ``rst_n`` is held high while the chains shift

Resets
~~~~~~

Each domain has its own reset. ``rst_n`` is asserted asynchronously and
released through ``rpe_reset_sync`` (two stages) in the engine domain.
``hresetn`` is released synchronously to ``hclk`` by the system, as AMBA
requires, so the AHB slave has no reset synchronizer and takes a transfer in
the first cycle after the release. No port accepts a transfer while the logic
behind it is in reset.

A reset of the engine domain alone clears all engine state: strip and unit
contexts, written bitmaps, pipelines, staging buffers, queues and counters.
The SRAM contents are kept, but the cleared bitmaps mark all words unwritten.
The AHB slave keeps running, its registers keep their values, and an access to
an engine-domain register, including one already waiting, ends with an ERROR
response until the engine is out of reset.

A reset of the AHB domain alone clears the AHB slave, ``IRQ_STATUS`` and
``IRQ_ENABLE``. Engine traffic continues. Engine events that arrive meanwhile
stay pending and are sent once the crossing is out of reset.

The crossing logic is cleared on both sides when either domain is reset. Each
domain has a reset indicator, a register that its reset sets and that stays
set for a few cycles of its clock after the release, so that a short reset is
still seen by the other clock. The indicator is synchronized into the other
domain with ``rpe_sync``, so its assertion and its release are both
synchronous there, and it is applied as a synchronous clear to that domain's
side of the crossings. The resetting domain's side is cleared by its local
reset. No flop of a running domain is cleared asynchronously. The data
synchronizers of the crossings have one stage more than the indicator's
synchronizer, so the clear reaches the receiving side before any change that
the reset has made on the sending side. Edge detectors take their
synchronizer's output as their reset value. A reset of one domain
alone therefore creates no event, repeated write or lost acknowledge on the
other side, and a register write interrupted by either reset is applied whole
or not at all.

Scan
----

The design has full scan with ``scan_en`` and ``test_mode``. Chains are built
per clock domain, hold at most 600 flops, and never end on the first stage of
a synchronizer. They are stitched after placement, so the RTL ties
``scan_out`` low. The chain counts are set in ``rpe_pkg``.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - chains
   * - ``SLICE_CHAINS``
     - 4
     - of each slice, engine domain
   * - ``TOP_CLK_CHAINS``
     - 11
     - of the top's logic, engine domain
   * - ``TOP_HCLK_CHAINS``
     - 1
     - of the top's logic, AHB domain
   * - ``TOP_CHAINS``
     - 28
     - at the top's scan ports, the slices' included

At eight staging entries a slice was first estimated at about 1,950 to 2,250
flops, which four chains of 600 hold. It has 2,257 scan flops in four chains
of at most 565 (R17). The top's logic was first estimated at about 5,000 scan
flops and has 6,283 (R01) in its 12 chains.

Floorplan
---------

Die
~~~

The die is a rectangle about 1.3 times wider than tall, first estimated at
2,500 x 1,920 um. It is fixed at 2,591.04 x 2,003.40 um (ratio 1.29), as
derived in the comment of the top's floorplan settings
(``flow/pacaya_rpe/config.mk``). The slices stand in two columns of two. The
west column holds ``u_slice0`` (south) and ``u_slice1`` (north) in
orientation R0, and the east column holds ``u_slice2`` and ``u_slice3`` in MY,
so the pins of all four slices face the spine between the columns. The top's
logic fills the spine and a band along the south edge, where the streams, the
descriptor port and the status port leave the block.

::

   +---------------------------------------------------------------+
   | u_slice1 (R0)             |       |             u_slice3 (MY) |
   | SRAM column | logic  pins | spine | pins  logic | SRAM column |
   |------ channel 20 um       |       |       channel 20 um ------|
   | u_slice0 (R0)             |       |             u_slice2 (MY) |
   | SRAM column | logic  pins |       | pins  logic | SRAM column |
   +---------------------------------------------------------------+
   | AHB slave, crossings  |  realigners, queues        south band |
   +---------------------------------------------------------------+
     west: AHB-Lite, irq    south: streams, descriptors, status
     north: scan ports at the spine

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - dimension
     - first estimate (um)
     - fixed (um)
     - made of, as fixed
   * - width
     - 2,500
     - 2,591.04
     - two slice columns (2 x 1,066.56), the spine (438), about 10 at the
       west and east edges
   * - height
     - 1,920
     - 2,003.40
     - two slices (2 x 850.50), the channel between them (20, at most 40),
       the south band (260), about 10 at the north and south edges
   * - spine
     - 300 x 1,775
     - 438 x 1,721
     - rows between the slice columns
   * - south band
     - 2,460 x 145
     - 2,571 x 260
     - rows below the slices across the core

The top's area was first estimated from its flop count rather than its cell
count, because most of its cells are the wide registers of the stream skid
buffers, the eight ingress contexts and the egress residue. About 5,000 scan
flops at 63.5 um2 (``sg13g2_sdfrbpq_1``) take 317,500 um2, which is 36% of the
889,000 um2 of rows in the first estimate of the spine and band.

Synthesis gives the top's own logic 38,974 cells against the first estimate
of 17,000 (see `Units`_). Its scan-replaced cells take about 665,000 um2, and
the buffers of placement bring them to about 770,000 um2. Routed, the top
holds 44,563 cells of its own on 817,262 um2 (R08): 21,498 logic cells, 6,265
flops, 34 clock gates, 12,317 buffers and inverters (9,659 of them added by
the clock trees and repair) and 4,449 tie cells. Of the tie cells, 4,423 hold 5,560
pins high, the reset pins of the 5,559 flops without a reset and the input of
the reset synchronizer, each cell shared by up to eight pins within a 12 um
square, and 26 drive the constant outputs low. The wide realigners and the slices'
buses need these cells at 55% of the rows or less to route, so the spine and
the south band were widened to 438 um and 241 um. With the smaller slices of
the planned staging depth, a 241 um band ran out of horizontal tracks where
the egress buses pass under the west edge of ``u_slice2`` (R17), so the band
is 260 um. The top's floorplan settings derive the outline from these figures
in their comment.

Slice
~~~~~

The slice master was first estimated at 1,080 x 870 um and is built at
1,066.56 x 850.50 um (R17). Its four SRAMs stand in a column on the side away
from its pins. From bottom to top the column is
P_lo (MX, pins up), band A, Q_lo (R0, pins down), P_hi (MX, pins up), band B
and Q_hi (R0, pins down). P and Q of the same byte lanes face each other across
a band, bit ``i`` above bit ``i``, and each lane's capture flops, forwarding,
merge and hold delay cells sit in the band under its SRAM pins. A band is
about 100 um tall between the SRAM edges (101.17 um as built, R02), and the
SRAM halo is at most 10 um (10 um as built).
The logic column on the pin side holds the command registers, the control, the
rebuild multiply and the staging buffer. A partial blockage at 30% beside the
column's middle keeps free rows for a later change. The placer put the C2 and
C3 control registers above the column instead, so the late change uses filler
sites near them (see `Late change`_). All signal pins are on that edge, on
Metal3 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - first estimate
     - made of
   * - SRAM column width
     - 722.8 um
     - 702.83 um SRAM and two 10 um halos
   * - logic column width
     - 357 um
     - 1,080 um less the SRAM column
   * - SRAM column height
     - 787.9 um
     - four SRAMs (4 x 136.97 um), two bands (2 x 100 um), four halos at the
       column ends and between Q_lo and P_hi (4 x 10 um)
   * - rows above and below the column
     - 82 um
     - 870 um less the column height
   * - core less SRAMs and halos
     - 485,700 um2
     - 939,600 um2 less 4 x 722.8 x 157.0 um2
   * - standard-cell area at 56%
     - 272,000 um2
     - about 18 um2 for each of the 15,000 planned cells

Slice utilization is the standard-cell area of the scan-replaced netlist over
the core less the SRAMs and their halos, and it is 56% at the floorplan. The
outline is set from the first synthesis by this rule and fixed at RTL freeze.
As built, the scan-replaced netlist at ``OUT_DEPTH`` 8 has 258,719 um2 of
standard cells over 461,364 um2 of core less the SRAMs and halos, which is
56.1% at the floorplan (R17). The comment of the slice's floorplan settings
(``flow/rpe_slice/config.mk``) derives the outline of 1,066.56 x 850.50 um
from these figures and from the 1.3 ratio of the top.
The floorplan check script ``scripts/checks/floorplan_check.py`` measures the
utilization, halos, pin edges, macro orientations, channel widths, chains and
routing layers of the placed design.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's port budgets are derived from the top's floorplan. The command
registers and the gather registers of the top sit in the spine, and the slice
pins face it. A path from a top register to the farthest slice pin has about
0.5 ns of clock-to-output and about 1,100 um of buffered wire (900 um along
the slice stack from the middle of the spine and about 220 um across the
438 um spine). With its repeaters and the fan-out to four slices the wire
takes about 1.6 ns at the slow corner. The input budget of 4.5 ns leaves
2.4 ns over this for the skew between the two levels' clock trees and for
detours. A result path has the same wire before the gather register, and the
output budget of 4.0 ns leaves 2.4 ns less that register's setup. The top
drives ``res_ready`` from its own registers, so it has the budget of the
command inputs.

``res_valid`` has a budget of its own. The top joins the valids of all four
slices, from both columns, into the enable of the gather clock gate, and that
gate takes its clock from an early branch of the tree, 1.660 ns after the
edge at the slow corner against 3.41 to 3.72 ns at the slices' registers
(R08). Like every port budget it counts from the mean clock of the slice's
registers, so the slice keeps 7.5 - 0.225 - 6.0 = 1.275 ns to its pin. The
top's 6.0 ns cover the join, a four-input NAND of the valids, the AND with
``res_ready``, the drivers of the pop and the wire to the gate, the gate's
setup time of 0.359 ns and the gate clock's lead. Flat timing of R12, the same in R13
(``scripts/timing/flat_sta.py``, which reports this path in each placement)
gives these slacks at the gate's enable:

.. list-table:: ``res_valid`` to the gather clock gate (ns, R12 and R13)
   :header-rows: 1

   * - placement
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``u_slice0``
     - +1.149
     - +5.068
     - +4.828
     - +1.992
   * - ``u_slice1``
     - +0.832
     - +5.123
     - +4.667
     - +2.041
   * - ``u_slice2``
     - +1.471
     - +4.817
     - +4.912
     - +1.925
   * - ``u_slice3``
     - +0.542
     - +5.528
     - +4.609
     - +2.165

No placement is within 0.1 ns of failing, so the join stays on the clock
gate's enable and the valids are not registered in the spine. The least
slack is ``u_slice3``'s, the north slice of the east column, whose valid
leaves the slice 5.19 ns after the edge because its output buffer drives the
longest wire to the join.

In functional mode the chains run to and from the top's test ports on the
north edge over up to 1.5 mm of wire. Flat timing (runs R07) found the chain
inputs 5.0 ns after the clock at the slice pins and the chain outputs needing
4.0 ns outside, so their budgets are 5.5 ns and 5.0 ns. The chain ends are the
scan pins of single flops.

The minimum of 0 makes the slice meet hold at its ports without help from
the wire, so the top must not deliver an input before the slice's mean
register clock. The pins face the spine in both orientations, and the top's
tree evens out the slices' clock pins (``flow/pacaya_rpe/slice_clocks.tcl``),
so the slices' mean register clocks lie within 0.30 ns of each other at the
slow corner and 0.08 ns at the fast one (runs R10 and R12). Without more,
six command inputs of ``u_slice2``, the slice clocked latest, and one chain
input of ``u_slice3`` arrived up to 0.024 ns before their slice's mean
register clock in R10, with the top's own hold met. The top's hold repair
cannot see this bound, since the views' hold arcs at the pins (about 0.22 ns after
the clock pin at the fast corner) come from the slice's actual input paths.
The top's last repair round therefore measures every slice input at both
corners against its budget, counted from the slice's clock pin plus the mean
register clock arrival that the slice's views give for the corner, and puts
a delay cell in front of each input with less than 0.1 ns
(``flow/pacaya_rpe/budget_pad.tcl``); the 0.1 ns covers the difference to
flat timing, which read up to 0.047 ns less on R10's top.

The minimum output delay of 0 holds the top in the same way: it may ask no
hold of a slice output beyond the slice's mean register clock plus the hold
uncertainty. The top's own sign-off does not see this bound either. A slice
output that drives one of the top's ``scan_out`` ports through an output
buffer, or a register that the top clocks later than the slice, can ask more:
in R18 four chain outputs of ``u_slice1`` and ``u_slice3`` and one result bit
asked up to 0.226 ns more, with the top's own hold met. The same round
therefore measures every slice output at both corners, as the hold that the
top's paths ask at the pin (their arrival there less their hold slack), and
puts a delay cell between the pin and the top's loads where less than 0.1 ns
is left and both the maximum budget and the top's setup slack have room for
it. The round runs this step after it has moved the clocks of early port
registers (``flow/common/port_skew.tcl``), which changes what the top's
registers ask. In R20 the step padded no input and 13 outputs, and flat
timing finds every budget held in the four placements, with at least
+0.106 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 8 14 14 18

   * - ports
     - dir
     - max (ns)
     - min (ns)
     - left in the slice (ns)
   * - ``cmd_valid``, ``cmd_drain``, ``cmd_unit[1:0]``, ``cmd_beat[5:0]``,
       ``cmd_mode[1:0]``, ``cmd_coef[7:0]``, ``cmd_data[63:0]``
     - in
     - 4.5
     - 0
     - 2.775
   * - ``res_ready``
     - in
     - 4.5
     - 0
     - 2.775
   * - ``scan_in[4:0]`` (functional mode)
     - in
     - 5.5
     - 0
     - 1.775
   * - ``scan_out[4:0]`` (functional mode)
     - out
     - 5.0
     - 0
     - 2.275
   * - ``res_data[63:0]``, ``res_err``
     - out
     - 4.0
     - 0
     - 3.275
   * - ``res_valid``
     - out
     - 6.0
     - 0
     - 1.275

The time left in the slice is the clock period less the budget and the setup
uncertainty. In shift mode the scan ports have 15 ns on each side and the
other ports keep these budgets. Flat timing across both levels with extracted
parasitics (``scripts/timing/flat_sta.py``) checks the actual paths against
these budgets in all four placements.

Constraints
-----------

Both levels limit the transition time of every data pin to 1.25 ns in both
modes (``set_max_transition`` in each SDC). That is a sixth of the ``clk``
period. The kit's Liberty allows 2.507 ns, but its delay and constraint tables
step from 1.263 ns straight to 2.507 ns, so a slower edge is timed by
interpolation over the widest step of the table, and its delay moves most with
any coupled noise. No crosstalk analysis runs, so the limit keeps every edge
inside the tables' dense part. The repair stages aim 20% inside the transition
limit and 10% inside each pin's capacitance limit, so that the extracted
layout keeps a margin on both.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - level
     - signal layers
     - grid
     - IR drop share
   * - ``rpe_slice``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps crossing the SRAMs' Metal4 supply pins
       (``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 straps as the
       slice's supply pins
     - 1.5%
   * - ``pacaya_rpe``
     - Metal1 to TopMetal1
     - Metal1 rails, TopMetal1 and TopMetal2 straps, with the TopMetal2
       straps connected to the slices' TopMetal1 supply pins
     - 1.5%

The static IR drop of each rail is limited to 3%. The drops of the two levels
add, so each level has half. The top's analysis feeds the grid where the
chip's mesh meets it, at the ends of the horizontal TopMetal2 straps on the
west and east edges, not over each strap. The DC current of each grid
segment is held to the DCCURRENTDENSITY limits of the technology LEF.

Spare cells
-----------

Both levels carry islands of spare cells, so that a fix found after the base
layers are made can be built by a change of the metal layers alone. An island
is sized for a third of a typical late fix: a 16-bit compare, an 8-bit counter
and one state bit, about 9 flops, 24 XOR or XNOR gates and 20 other gates,
built from the three islands nearest to the registers it touches.

.. list-table:: One island
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - scan flop with reset, for counters and state
   * - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 4 each
     - compares, GF(2^8) and parity terms, counter sums
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - reduction and carry terms
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - enables and set or clear terms
   * - ``sg13g2_mux2_1``
     - 1
     - select
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - a small and a strong driver
   * - ``sg13g2_tielo``
     - 6
     - tie-offs, at most eight inputs each (the Liberty fanout limit)

An island is 22 logic cells and 6 tie cells. Every spare input is tied low
through the island's own tie cells and every output is left unloaded, so
using a spare cuts a tie connection and adds wires, and no base layer changes.

.. list-table:: Islands per level
   :header-rows: 1
   :widths: 16 10 10 64

   * - level
     - islands
     - cells
     - placed in
   * - ``rpe_slice``
     - 15
     - 420
     - eight in the logic column (two columns of four), two in each band
       between the SRAM pairs and three in the strip above the column
   * - ``pacaya_rpe``
     - 29
     - 812
     - thirteen along the south band, beside the AHB registers, the status
       path and the egress, and two columns of eight up the spine

The islands are spread evenly over each level's standard-cell area. None is
under the SRAM column, in the partial blockage beside the column's middle or
among the free sites around ``drain_err`` that the late change takes. At the
staging depth of 8 the placer puts ``drain_err`` at the east end of the strip
above the column, so the strip's islands stand at x 120, 300 and 480 um. In
the routed slice ``drain_err`` stands at (652.8, 782.5) um, and the nearest
island centres are 158 and 175 um from it (R18).
The island centres are listed in each level's flow settings
(``SPARE_ISLANDS``). Detailed placement spreads an island over up to 40 um
around its centre, and the island then keeps its sites (status ``FIRM``).

The islands are inserted after global placement, before the clock tree, and
legalized with the rest at detailed placement. Logic spares and their ties
are ``dont_touch`` from insertion, so no repair round removes or resizes them.
A spare flop's clock pin is a leaf of the level's register tree. It is
connected to the clock port of its nearest register's domain before the tree
is built, so using it needs no new clock branch. The spare flops are kept free
of ``dont_touch``, because the tree builder connects their clock pins and the
hold repair buffers the reset net. Their reset pins share the reset net of that register,
and its data, scan data and scan enable pins are tied low. The spare flops are
on no scan chain, so scan does not test them. A flop that an ECO puts to use
stays off the chains, and its faults are not covered.

RTL freeze
----------

The RTL is frozen at commit be81755, which sets the staging depth of 8. A later change to the RTL needs a reason
from a report, a review or a failing test. The outline of the top is fixed at
2,591.04 x 2,003.40 um (5,190,890 um2) in ``flow/pacaya_rpe/config.mk``,
whose comment derives it from the slice outline at 56% utilization and the
top's own cells (see `Die`_).

Late change
-----------

After sign-off, a verify drain must flag any nonzero partial-parity byte on
the slice's ``res_err`` while still sending its beats. On a verify drain the
stored P and Q have been accumulated like data, so a consistent stripe leaves
both words zero. The verify type already reaches the slice with each drain
command (``cmd_mode`` 2 with ``cmd_drain``), and ``res_err`` already travels
with each result entry into the status word of its drain.

In RTL the change is one line. ``drain_err`` in the C3 output register takes
``c2_unwritten || (c2_drain && c2_mode == DRAIN_VERIFY && (|old_p || |old_q))``,
where ``old_p`` and ``old_q`` are the words after the forwarding select. No
flop is added, since a flag registered one stage earlier would belong to the
command before. The patch is kept in ``eco/`` and applied to a copy, so the
frozen RTL and flow still rebuild the signed-off slice.

In the layout the forwarding select no longer exists as a net. It was merged
into the write-back merge and the rebuild multiply, whose inputs reach the
logic column late in the cycle. The detector is therefore built from the
select's registers, as ``(c2_use_last & |last) | (c2_use_prior & |prior) |
(c2_use_read & |read)`` over both words, which is the same function. Each of
the three 128-bit trees is a level of strong NOR4 and a level of NAND4 with a
buffer beside its registers in the bands, a NOR4 with a buffer for each band
and a NAND2. The gating by the select, the drain type and ``c2_unwritten``
stands beside ``drain_err``, which was placed with the C2 registers above the
SRAM column. The detector is 165 cells. A net that the change extends from
one band to the other gets a buffer at the SRAM column's east end (16), and a
net whose new loads lie 300 um or more from its driver (120 um for the
detector's own gates) gets a buffer beside the driver that drives only those
loads (33). That is 214 instances against the limit of 2% of the slice's
12,069 logic cells (241, R18), none of them resized or moved. Outline and
pins are unchanged, and only the pin ``drain_err/D`` changes its net, since
the register nets also feed scan inputs. The top is then closed again with the changed slice's views.

After the change, ``res_err`` of a verify drain also reports a word whose P
or Q is nonzero, in the status word and in ``RESULT_ERRORS``. A verify drain
of a word that no accumulate wrote reports it as before, so an unwritten word
fails a verify.
