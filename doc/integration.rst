Pacaya-RPE integration notes
============================

Pacaya-RPE is delivered as one hard block, ``pacaya_rpe``, of
2,591.04 x 2,003.40 um (5,190,890 um2), an outline fixed at RTL freeze. Its
streams, descriptor port and status port are on the south edge, facing the DMA
fabric.
The AHB-Lite slave and the interrupt are on the west edge, and the scan ports
are on the north edge. The ports, formats and registers are specified in the
Pacaya-RPE interface.

Pins
----

The pins of the south and north edges are on Metal2 and Metal4, those of the
west edge on Metal3. Positions are measured from the die's south-west corner
(runs R08).

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - edge
     - pins
     - position
   * - south
     - ``s_axis_*``, ``desc_*`` (ingress)
     - x 539 to 1,324 um, west of the spine's middle
   * - south
     - ``clk``, ``rst_n``
     - x 1,324 to 1,326 um, the spine's middle
   * - south
     - ``m_axis_*``, ``sts_*`` (egress)
     - x 1,364 to 2,244 um, east of the spine's middle
   * - west
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``,
       ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - y 33 to 252 um, beside the south band
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x 1,125 to 1,563 um, the spine's north end

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - port
     - requirement
   * - ``clk``
     - engine clock, 133 MHz (7.5 ns) in functional mode, 25 MHz in scan
       shift
   * - ``hclk``
     - AHB-Lite clock, 100 MHz (10 ns) in functional mode, 25 MHz in scan
       shift, asynchronous to ``clk``
   * - ``rst_n``
     - active low, asserted asynchronously. Its release needs no alignment,
       since the block synchronizes it to ``clk``.
   * - ``hresetn``
     - active low, released synchronously to ``hclk`` as AMBA requires.
       The AHB slave has no reset synchronizer.

Either reset may be asserted alone while the other domain runs. The outcome is
given in the Pacaya-RPE interface, section Resets. An engine reset drops every
strip and drain in flight without a status word, so the DMA must send again
each descriptor whose status word has not been received. A transfer may be
offered in the first cycle after either release.

The block is closed with these delays at its ports, which the chip must
meet:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - driver, load
   * - streams, descriptors, status (``s_axis_*``, ``desc_*``,
       ``m_axis_*``, ``sts_*``)
     - 3.4 ns
     - 3.0 ns
     - ``sg13g2_buf_4``, 20 fF
   * - AHB-Lite, ``irq``
     - 5.5 ns
     - 5.5 ns
     - ``sg13g2_buf_4``, 40 fF
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 10 ns
     - 10 ns
     - ``sg13g2_buf_4``, 20 fF

The clock uncertainties are given in the Pacaya-RPE specification, section
Clocks.

Clock tree
----------

``clk`` enters at the south edge and drives two trees, mostly of
``sg13g2_buf_16``, built with clusters of eight sinks and a buffer at least
every 100 um. The first reaches the four slice clock pins and the top's 33
clock gates. The tree builder counts each slice pin as a sink with the
insertion delay of the slice's slow Liberty view (``max_clock_tree_path``,
which is the slice's latest register), and ``flow/pacaya_rpe/slice_clocks.tcl``
then puts a short chain of buffers in front of each slice pin that arrives
early; a slice pin is 7 to 11 cells from the top's pin. The second tree
clocks the top's 4,919 ungated registers. Its root, ``clkbuf_regs_0_clk``, is
placed behind twelve ``sg13g2_buf_16`` in series (``delaybuf_105_clk`` to
``delaybuf_116_clk``), which the tree builder adds so that the top's registers
see the clock as late as the slices' registers. The chain climbs the spine
from y = 76 um to y = 881 um, and an ungated register is 28 or 29 cells from
the pin. The gated branches hang off the first tree, where 105 more
``sg13g2_buf_16`` in chains of up to 21 cells balance the clock gates and the
slice pins against each other. These counts are of run R20, from
``scripts/reports/clock_power.py``.

Inside the slice, ``flow/rpe_slice/cts_pre.tcl`` takes the SRAM clock pins
out of the tree builder's care, and ``flow/rpe_slice/cts_post.tcl`` gives them
a branch of their own from the port, an ``sg13g2_buf_16`` and one
``sg13g2_buf_8`` for each band of SRAMs. The SRAMs are therefore clocked
about 1 ns ahead of the slice's registers at the slow corner, because the
read path from the SRAMs binds and their inputs need a long hold. The registers are 10 to 13 cells from
the port, those behind the eight staging clock gates 10, and the slice's only balancing buffers are
two ``sg13g2_buf_16`` ahead of staging clock gates (R20).

``hclk`` has a tree of its own in the top, with two ``sg13g2_buf_16`` ahead of
its register root, and reaches no slice.

The figures below come from ``scripts/reports/clock_tree.py``, which times
both levels flat, with their sign-off netlists and parasitics, in the
functional mode. The three tables and the four causes below them are of
run R18, the depth-8 design as signed off, with a slice of 2,302 registers on
a 1,066.56 x 850.50 um outline. R20's report of the same kind (own-check
line 13) gives the slow-corner insertion delays of the first table within
0.006 ns of R18's; its other figures were not compared with these. A latency is counted from the clock
pin to a register's clock pin, midway between its early and late arrival as
the sign-off counts it. The top's mean at the slow corner is the 3.51 ns of
its own sign-off, while that sign-off's skew of 1.226 ns and the slice's
1.74 ns and 0.641 ns each count one level's registers only (R18).

.. list-table:: Insertion delay from the clock pin, ns, minimum / mean / maximum (R18)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - registers
     - count
     - slow corner
     - fast corner
     - SRAM clock pins, mean (slow / fast)
   * - ``clk``, the top's own
     - 6,246
     - 2.705 / 3.505 / 3.931
     - 1.227 / 1.553 / 1.735
     - none in the top
   * - ``clk``, ``u_slice0``
     - 2,302
     - 3.028 / 3.216 / 3.670
     - 1.387 / 1.470 / 1.723
     - 2.263 / 1.040
   * - ``clk``, ``u_slice1``
     - 2,302
     - 2.825 / 3.012 / 3.466
     - 1.314 / 1.395 / 1.649
     - 2.058 / 0.965
   * - ``clk``, ``u_slice2``
     - 2,302
     - 2.946 / 3.133 / 3.587
     - 1.340 / 1.421 / 1.675
     - 2.179 / 0.991
   * - ``clk``, ``u_slice3``
     - 2,302
     - 2.712 / 2.900 / 3.353
     - 1.281 / 1.363 / 1.617
     - 1.946 / 0.933
   * - ``clk``, both levels together
     - 15,454
     - 2.705 / 3.243 / 3.931
     - 1.227 / 1.469 / 1.735
     -
   * - ``hclk``, the top's own
     - 106
     - 0.774 / 0.781 / 0.792
     - 0.334 / 0.338 / 0.343
     - none
   * - ``hclk``, the slices
     - none
     - no slice register is clocked by ``hclk``
     -
     -

A hierarchical pin has no timing point of its own in a flat analysis, so the
arrival at a slice's ``clk`` pin is given at the slice's first cells, at most
0.02 ns apart. The slice's own sign-off counts 1.74 ns from its pin, which
its SDC drives with an ``sg13g2_buf_4``. In place a buffer of the top's tree
drives the pin, and the slice's registers follow it by 1.45 ns on average at
the slow corner (0.67 ns at the fast corner; R18).

.. list-table:: Clock arrival at the slice clock pins (R18)
   :header-rows: 1

   * - placement
     - cells from the top's pin
     - slow corner (ns)
     - fast corner (ns)
   * - ``u_slice0``
     - 11
     - 1.768
     - 0.802
   * - ``u_slice1``
     - 8
     - 1.583
     - 0.738
   * - ``u_slice2``
     - 10
     - 1.704
     - 0.764
   * - ``u_slice3``
     - 7
     - 1.469
     - 0.705

The skew across the slice boundary is taken on the worst path to each capture
register of a group, searched once for setup and once for hold, as the
capture register's latency less the launch register's. A positive skew
(capture later) gives setup margin and takes hold margin. There are 551
register pairs from the top into each slice and 77 from each slice into the
top (76 from ``u_slice3``). No ``hclk`` path crosses a slice boundary.

.. list-table:: Clock skew across the slice boundary, ns, range and worst (R18)
   :header-rows: 1

   * - placement
     - direction
     - slow corner
     - fast corner
   * - ``u_slice0``
     - top to slice
     - -0.546 to +0.233, worst -0.546
     - -0.195 to +0.150, worst -0.195
   * - ``u_slice0``
     - slice to top
     - -0.448 to +0.460, worst +0.460
     - -0.218 to +0.158, worst -0.218
   * - ``u_slice1``
     - top to slice
     - -0.749 to +0.057, worst -0.749
     - -0.268 to +0.088, worst -0.268
   * - ``u_slice1``
     - slice to top
     - -0.228 to +0.664, worst +0.664
     - -0.129 to +0.232, worst +0.232
   * - ``u_slice2``
     - top to slice
     - -0.628 to +0.162, worst -0.628
     - -0.242 to +0.103, worst -0.242
   * - ``u_slice2``
     - slice to top
     - -0.350 to +0.543, worst +0.543
     - -0.158 to +0.206, worst +0.206
   * - ``u_slice3``
     - top to slice
     - -0.862 to -0.070, worst -0.862
     - -0.300 to +0.044, worst -0.300
   * - ``u_slice3``
     - slice to top
     - -0.107 to +0.776, worst +0.776
     - -0.091 to +0.264, worst +0.264

After the late change (R18) no figure in these tables moves by more than
0.033 ns.

These figures are set by four things (R18, slow corner unless named).

* The chain at the root of the top's register tree, twelve ``sg13g2_buf_16``
  (``delaybuf_105_clk`` to ``delaybuf_116_clk``), puts 1.34 ns of the top's
  3.51 ns ahead of the tree (0.60 ns at the fast corner). The top's 4,919
  ungated registers below it span only 0.290 ns.
* The gated branches set the top's spread. The gather clock gate
  (``u_seq.u_gather_gate``) clocks the 256 gather registers (``gb_data``),
  which span 2.705 to 3.272 ns and hold the top's earliest register. The
  latest registers are those of ``u_status.g_bank[1].g_row[1]``, at 3.931 ns,
  behind ``delaybuf_0_clk`` and ``delaybuf_1_clk``.
* The SRAM branch of each slice runs 0.95 ns ahead of the slice's registers
  (0.43 ns at the fast corner).
* The slice pins are balanced by ``slice_clocks.tcl`` on the placed design,
  before routing. In the routed design ``u_slice3`` is reached 0.30 ns
  earlier than ``u_slice0``, so the slices' mean register clocks span
  2.900 to 3.216 ns, and ``u_slice3`` has the largest skews across its
  boundary.

The clock tree takes about half of the top's own power and a fifth of the
slice's, from the power check of each level's sign-off (typical corner, on
the workload, run R20). ``scripts/reports/clock_power.py`` splits it: it
walks each tree in the sign-off's routed database from the clock port through
buffers and inverters, and sums the power check's figures of the cells that
it finds. The ungated tree is everything ahead of a clock gate: at the top the
first tree to the slice pins and the clock gates as well as the register tree.
The balancing buffers are the tree builder's ``delaybuf_*`` cells, wherever
they stand.

.. list-table:: Clock power (R20, ``scripts/reports/clock_power.py``)
   :header-rows: 1

   * - figure
     - ``pacaya_rpe``, own cells
     - ``rpe_slice``
   * - power of the level (mW)
     - 88.9 (322.0 with the four slices)
     - 58.3, of which 25.1 in the SRAMs
   * - clock trees (mW)
     - 43.9, 49.4% of 88.9 (``hclk`` 0.5)
     - 12.2, 20.9% of 58.3 (36.6% of the 33.2 outside the SRAMs)
   * - cells of the ``clk`` tree
     - 2,472, of which 1,864 ``sg13g2_buf_16``, 43.4 mW
     - 1,008, of which 880 ``sg13g2_buf_16``, 12.2 mW
   * - of which the ungated tree
     - 1,785 cells, 38.6 mW, ahead of 4,919 registers and the 4 slice pins
     - 504 cells, 12.0 mW, ahead of 1,270 registers and the 4 SRAMs
   * - clock gates and the branches behind them
     - 33 gates and 654 cells, 4.8 mW, ahead of 1,327 registers
     - 8 gates and 496 cells, 0.2 mW, ahead of 1,032 registers
   * - balancing buffers
     - 117 ``sg13g2_buf_16``, 2.84 mW, of which the root chain 0.30 mW
     - 2 ``sg13g2_buf_16``, 0.04 mW

Candidates for a later power job
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these has been made or timed. Each one must close setup, hold and the
slice port budgets again.

* The register trees are built of ``sg13g2_buf_16`` down to the leaves: 1,299
  of the 1,785 cells of the top's ungated tree, which takes 38.6 of the top's
  43.9 mW of clock power (R20). Smaller leaf buffers, or the tree builder's
  buffer list limited to smaller cells, would lower it most. The worst clock
  slew of the top is 104 ps against the limit of 150 ps (R20), which leaves
  room.
* The root chain exists because the top balances its ungated registers to the
  slices' insertion delay. It costs 12 ``sg13g2_buf_16`` and 0.30 mW, and puts
  1.34 ns of the top's 3.51 ns of mean insertion delay ahead of the register
  tree at the slow corner (R18), which the chip's own clock tree must match.
  Without it the top's ungated registers would be clocked that much before
  the slices' registers and the gated branches. Paths from them into the
  slices would need that much more hold delay, and paths back would lose that
  much setup margin. Removing it needs the slices and the gated branches to be
  clocked earlier by the same amount. The gated branches and the slice pins
  carry balancing chains of their own of up to 21 cells (``delaybuf_83_clk``
  to ``delaybuf_103_clk``, ``delaybuf_60_clk`` to ``delaybuf_80_clk``), so
  part of that can come from the first tree. The chain also carries the clock
  0.8 mm up the spine, so a plain trunk would still need buffers.
* The 117 balancing buffers on ``clk`` are all ``sg13g2_buf_16``, most of
  them driving a single cell. Delay cells (``sg13g2_dlygate4sd3_1``) in their
  place could save most of their 2.84 mW, at the cost of slower edges inside
  the chains.
* Balancing the slice pins again on the routed design would bring
  ``u_slice3``, reached 0.30 ns before ``u_slice0`` at the slow corner, in
  line with the others; it has the largest skews across its boundary (R18).
  This lowers skew, not power.

AHB-Lite slave
--------------

The slave supports 32-bit accesses (``hsize`` = 2) to the registers of the
Pacaya-RPE interface, section Registers. Any other size or address ends with a
two-cycle ERROR response and has no effect. ``hburst`` and ``hprot`` are not
used, so each transfer of a burst is decoded on its own. The ``hclk``-domain
registers (``ID``, ``IRQ_STATUS``, ``IRQ_ENABLE``) answer with no wait states.
Engine-domain registers insert wait states for the handshake across the clock
domains, and an access to them while the engine is in reset ends with ERROR
rather than waiting. ``irq`` is an active-high level in the ``hclk`` domain.

DMA rules
---------

The DMA fabric must keep these rules:

* A strip's descriptor is sent before the strip. The strip's first beat may
  be sent in the cycle of the descriptor's transfer or later.
* A strip is exactly 65 beats, starts on a beat boundary, and has
  ``s_axis_tlast`` on beat 64 only. Other lengths end with a length error and
  poison the unit.
* Beats of up to eight strips, one per identifier, may be interleaved beat by
  beat in any order.
* The strips of one unit cover one disk address range, so their descriptors
  carry one reference tag base and one application tag. A drain stamps both
  result strips with the tags of its own descriptor.
* For a rebuild, the surviving data strips are sent with the stored P strip
  when P survives and the stored Q strip when Q survives.
* A unit's drain descriptor follows all of its accumulate descriptors and may
  be sent right after them. An accumulate descriptor for the unit sent after
  the drain descriptor waits and opens the unit afresh.
* The descriptor port takes at most one descriptor every three cycles, and a
  waiting descriptor holds the port.

``m_axis_tready`` and ``sts_ready`` may be held low at any time. Descriptors
wait at the port while 18 status words, reserved or not yet transferred and
unbound reports included, are outstanding (16 in the status queue and two in
the status port's buffer).

Scan
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[27:0]`` and
``scan_out[27:0]``, for 28 chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops of
   * - 0 to 10
     - ``clk``
     - the top's logic
   * - 11
     - ``hclk``
     - the top's logic
   * - ``12+4k`` to ``15+4k``
     - ``clk``
     - slice ``u_slice<k>`` (chains 12 to 27 in all)

Each chain holds at most 600 flops, and each slice chain at most 565. In shift
mode ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz.
With ``test_mode`` high, ``rst_n`` drives the engine reset directly, so it
must be held high while the chains shift. Both ``scan_en`` and ``test_mode``
must be low in functional mode.

Slice port budgets
------------------

Each slice pin has a window after the mean clock of the slice's registers,
derived in the Pacaya-RPE specification, section Slice port budgets: an input
must arrive between the minimum and the maximum, and an output leaves the top
at most the maximum of the next cycle and asks no hold beyond the minimum.
The margins are those of flat timing of both levels in the four placements
(``scripts/timing/flat_sta.py``, functional mode, the worse of the slow and
fast corners, run R20), each the least over the group's ports, as
``scripts/reports/budget_margins.py`` prints them from that run's tables.
Every budget holds; the least margin is +0.106 ns, at ``res_data[34]`` of
``u_slice1`` (minimum, fast corner), and +0.109 ns after the late change. The
top's last repair rounds hold the minimum at both sides of the boundary
(``flow/pacaya_rpe/budget_pad.tcl``): each slice input that would reach its
slice less than 0.1 ns after the slice's mean register clock gets a delay cell
in front of it, and each slice output of which the top's paths ask more hold
than that clock plus the hold uncertainty, less 0.1 ns, gets a delay cell
between it and the top's loads. In R20 that padded no input and 13 outputs:
``scan_out[1]`` to ``[3]`` of ``u_slice1`` and ``u_slice3``, which reach the
top's ``scan_out`` ports through one output buffer each, five ``res_data``
bits, among them ``res_data[11]`` of ``u_slice3``, whose top register the
port-skew step clocks later, and ``res_valid`` of ``u_slice0`` and
``u_slice2``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 10 24 10 10 10 10

   * - ports
     - dir
     - min / max (ns)
     - derived from
     - ``u_slice0`` max / min
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``cmd_*``
     - in
     - 0 / 4.5
     - 1.1 mm of buffered wire from the spine, 2.4 ns for clock skew and
       detours
     - +1.654 / +0.119
     - +1.260 / +0.153
     - +1.962 / +0.128
     - +1.150 / +0.179
   * - ``res_ready``
     - in
     - 0 / 4.5
     - as the commands
     - +0.841 / +0.464
     - +0.780 / +0.513
     - +0.776 / +0.498
     - +0.672 / +0.543
   * - ``rst_n``
     - in
     - 0 / 4.5
     - released like a command input
     - +1.910 / +0.664
     - +1.228 / +0.875
     - +2.019 / +0.686
     - +1.106 / +0.914
   * - ``scan_in`` (functional mode)
     - in
     - 0 / 5.5
     - up to 1.5 mm from the north test ports (R07)
     - +0.562 / +0.138
     - +0.542 / +0.132
     - +0.483 / +0.164
     - +0.423 / +0.165
   * - ``res_data``, ``res_err``
     - out
     - 0 / 4.0
     - the command wire back to the gather register
     - +2.568 / +0.223
     - +2.602 / +0.106
     - +2.051 / +0.159
     - +2.806 / +0.123
   * - ``res_valid``
     - out
     - 0 / 6.0
     - the join into the gather clock gate's early enable (R06, R08)
     - +0.918 / +0.312
     - +0.986 / +0.275
     - +1.549 / +0.144
     - +1.369 / +0.154
   * - ``scan_out`` (functional mode)
     - out
     - 0 / 5.0
     - up to 1.5 mm to the north test ports (R07)
     - +0.963 / +0.159
     - +1.910 / +0.115
     - +1.172 / +0.124
     - +1.905 / +0.117

In shift mode the scan ports have 0 / 15 ns and every other port keeps its
functional window.

Hand-off views
--------------

``make handoff``, after ``make signoff``, writes the views of both levels
from the databases that it built, twice, as signed off into ``build/handoff/signed_off`` and after the late
change into ``build/handoff/late_change`` (``flow/common/handoff.sh``). Each
Liberty view is written by ``flow/common/views.sh`` in an OpenROAD session
with only its own corner loaded, from the routed database and its extracted
parasitics (wire capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one), and from the SDC without its driving cells, so that no arc includes
a driver of the clock port. The LEF is the abstract of the routed database,
with the antenna data described below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - view
     - files, for ``rpe_slice`` and ``pacaya_rpe``
     - made from
   * - GDS
     - ``rpe_slice.gds``, ``pacaya_rpe.gds``
     - ``6_final.gds`` of the level's final variant (``repair``, or ``eco``
       after the late change)
   * - LEF
     - ``rpe_slice.lef``, ``pacaya_rpe.lef``
     - ``build/views``, or ``build/views_eco``
   * - Liberty
     - ``*_slow.lib``, ``*_typ.lib``, ``*_fast.lib``
     - ``build/views``, or ``build/views_eco``
   * - netlist
     - ``rpe_slice.v``, ``pacaya_rpe.v``
     - ``6_final.v`` beside the GDS
   * - SPEF
     - ``rpe_slice.spef``, ``pacaya_rpe.spef``
     - ``6_final.spef`` beside the GDS
   * - SDC
     - ``*.sdc`` (func), ``*_shift.sdc`` (shift)
     - ``constraints``

The GDS of both levels is delivered before and after the late change, which is
described in the Pacaya-RPE specification, section Late change.

Antenna data in the abstracts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each signal pin of both abstracts carries antenna data in the form of the
kit's cell LEF, so that the level above can check the nets that enter the
block. ``flow/common/lef_antenna.py``, run by ``flow/common/views.sh`` on the
abstract that it has just written, sums the ``ANTENNAGATEAREA`` of the cell
and macro inputs that each input pin's net reaches inside the level, and gives
each output pin the ``ANTENNADIFFAREA`` of its driver. Antenna diodes
(``sg13g2_antennanp``) on a pin's net add their diffusion area, on input pins
too. The figures are written on the pin's own layer and are read from a
netlist that ``write_verilog`` writes from the routed database, since
``6_final.v`` leaves out the diodes. An input that reaches no cell has no
antenna data, and only the inputs named in ``views.sh`` may do so: ``test_mode``
of the slice, and ``hburst``, ``hprot``, ``htrans[0]`` and ``hwdata[31:16]``
of the top, which the AHB-Lite slave ignores.

.. list-table:: Largest antenna areas per port group in um2 (hand-off views of runs R18 and R20, as signed off, which give the same figures)
   :header-rows: 1
   :widths: 12 42 10 18 18

   * - level
     - ports
     - dir
     - ``ANTENNAGATEAREA``
     - ``ANTENNADIFFAREA``
   * - ``rpe_slice``
     - ``clk``
     - in
     - 4.3524
     - none
   * - ``rpe_slice``
     - ``rst_n``, ``res_ready``
     - in
     - 0.1807
     - none
   * - ``rpe_slice``
     - ``cmd_*``
     - in
     - 0.1807
     - 2.0154 (diode on eight pins)
   * - ``rpe_slice``
     - ``scan_en``
     - in
     - 0.7254
     - none
   * - ``rpe_slice``
     - ``scan_in``
     - in
     - 0.1092
     - none
   * - ``rpe_slice``
     - ``res_data``, ``res_err``, ``res_valid``, ``scan_out``
     - out
     - none
     - 0.7086
   * - ``pacaya_rpe``
     - ``clk``, ``hclk``
     - in
     - 2.9016
     - none
   * - ``pacaya_rpe``
     - ``rst_n``, ``hresetn``
     - in
     - 0.2132
     - 2.0154 (diode on ``rst_n``)
   * - ``pacaya_rpe``
     - ``s_axis_*``
     - in
     - 0.2132
     - 6.0462 (diodes on 22 pins)
   * - ``pacaya_rpe``
     - ``desc_*``
     - in
     - 0.1807
     - 2.0154 (diode on three pins)
   * - ``pacaya_rpe``
     - ``m_axis_tready``, ``sts_ready``
     - in
     - 0.1807
     - 2.0154 (diode on ``sts_ready``)
   * - ``pacaya_rpe``
     - AHB-Lite (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``)
     - in
     - 0.1807
     - none
   * - ``pacaya_rpe``
     - ``scan_en``, ``test_mode``
     - in
     - 0.3146
     - none
   * - ``pacaya_rpe``
     - ``scan_in``
     - in
     - 0.7254
     - 2.0154 (diode on one pin)
   * - ``pacaya_rpe``
     - ``m_axis_*``, ``sts_*``, ``s_axis_tready``, ``desc_ready``
     - out
     - none
     - 0.7086
   * - ``pacaya_rpe``
     - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - out
     - none
     - 0.7086
   * - ``pacaya_rpe``
     - ``scan_out``
     - out
     - none
     - 2.8272

Late change
-----------

The late change flags a nonzero word of a verify drain on the slice's
``res_err``. It was made by ``flow/rpe_slice/eco.sh`` on the routed, signed-off
slice database, in two rounds: the first adds the detector and routes it with
every signed-off cell and net held, and the second, with the same cells and
nets held, resizes the change's own cells where the first one's extraction
shows them short. Outline, pins, placement and clock tree of the slice are
unchanged (the sign-off's frozen check), so the slice's abstract is the same
and the top is closed again with the new timing views only. The RTL change
is one line in ``rpe_slice.sv``, kept in ``eco/rtl.patch``, and the layout is
equivalent to the patched RTL.

.. list-table:: Instances changed by the late change (run R18)
   :header-rows: 1

   * - class
     - count
   * - added: detector (NOR4, NAND4, NOR4 and NAND2 trees, buffers, gating)
     - 165
   * - added: buffer at the SRAM column's east end for a net between the bands
     - 16
   * - added: buffer beside a driver whose new loads lie far from it
     - 33
   * - resized
     - 0
   * - removed
     - 0
   * - moved
     - 0
   * - total, against 2% of the slice's 12,069 logic cells (241)
     - 214

The top is closed again with one round that only resizes, on the slice's new
views and GDS. That round also pads slice inputs and outputs to their minimum
budgets against the new views.

.. list-table:: The slice before and after the late change (run R18; slow corner for setup, fast for hold)
   :header-rows: 1

   * - figure
     - as signed off
     - after the late change
   * - setup slack (ns)
     - +0.170
     - +0.001
   * - hold slack (ns)
     - +0.040
     - +0.031
   * - static IR drop
     - 0.25%
     - 0.25%
   * - power on the workload (mW)
     - 58.3
     - 58.9
   * - placed cells
     - 18,128
     - 18,350
   * - cell area (um2)
     - 327,100
     - 331,284
   * - DRC, LVS
     - clean
     - clean

The late change leaves the slice 0.001 ns of setup slack, on the path from
``c2_use_last`` to ``drain_out0[20]``, which had +0.247 ns as signed off
(R18). The change hangs its buffer on ``c2_use_last``, and its reroute raised
the capacitance of nets along that path by up to 9 fF; the launch clock also
arrives 0.032 ns later (the flow's timing of both R18 databases at the slow
corner). A later change near the C2 registers has no setup margin left on
that path.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's core voltage.
The SRAM supplies are joined to it inside the slices. The block's grid uses
TopMetal1 and TopMetal2, and its horizontal TopMetal2 straps end on the west
and east edges, where the chip's mesh must connect to them. The static IR drop
of the block is held to 3% per rail measured from these strap ends, 1.5% in
the top and 1.5% in the slices. The drop of the chip's mesh up to the strap
ends is outside this budget. The block uses TopMetal2 for its grid, so no chip
signals should be routed over it.

The straps are 50 um apart, VSS at y = 21.34 + 50k um and VDD at
y = 46.34 + 50k um, and their ends lie at x = 13.08 um on the west edge and
x = 2,577.96 um on the east edge. Fed there, the static drop on the workload
is 0.25% in each slice, before and after the late change, and the worst DC
current of any grid segment of the slice is 0.482 of the LEF limit (0.515
after the late change; run R18). The top drops 0.55% (0.80% with its
slice, against 3%), before and after the late change, its worst grid segment
carries 0.456 of the limit, and the block draws 322.0 mW on the workload at
the typical corner, 233.1 mW of it in the four slices (324.4 mW after the late
change; run R18).
