Pacaya-RPE integration notes
============================

Pacaya-RPE is delivered as one hard block, ``pacaya_rpe``, of
2,688.00 x 2,067.66 um (5,557,870 um2), an outline fixed at RTL freeze. Its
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
  follow in the cycle after the descriptor's transfer.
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

``m_axis_tready`` and ``sts_ready`` may be held low at any time. The status
queue holds 16 words, and descriptors wait at the port while it has no room.

Scan
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[31:0]`` and
``scan_out[31:0]``, for 32 chains.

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
   * - ``12+5k`` to ``16+5k``
     - ``clk``
     - slice ``u_slice<k>`` (chains 12 to 31 in all)

Each chain holds at most 600 flops, and each slice chain holds 555. In shift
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
fast corners, runs R12, the same in R13), each the least over the group's ports, as
``scripts/reports/budget_margins.py`` prints them from that run's tables.
Every budget holds. The top's last repair round pads each slice input that
would reach its slice less than 0.1 ns after the slice's mean register clock
with a delay cell (``flow/pacaya_rpe/budget_pad.tcl``), which is what keeps
the minimum of the command and chain inputs.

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
     - +1.693 / +0.096
     - +0.651 / +0.094
     - +1.075 / +0.080
     - +0.809 / +0.092
   * - ``res_ready``
     - in
     - 0 / 4.5
     - as the commands
     - +1.340 / +0.471
     - +0.036 / +0.807
     - +1.360 / +0.444
     - +0.200 / +0.752
   * - ``rst_n``
     - in
     - 0 / 4.5
     - released like a command input
     - +2.729 / +0.440
     - +1.938 / +0.698
     - +2.315 / +0.562
     - +2.093 / +0.648
   * - ``scan_in`` (functional mode)
     - in
     - 0 / 5.5
     - up to 1.5 mm from the north test ports (R07)
     - +0.249 / +0.117
     - +0.653 / +0.143
     - +0.718 / +0.127
     - +0.871 / +0.115
   * - ``res_data``, ``res_err``
     - out
     - 0 / 4.0
     - the command wire back to the gather register
     - +2.070 / +0.135
     - +1.861 / +0.130
     - +1.936 / +0.015
     - +2.124 / +0.212
   * - ``res_valid``
     - out
     - 0 / 6.0
     - the join into the gather clock gate's early enable (R06, R08)
     - +0.853 / +0.163
     - +0.464 / +0.291
     - +0.974 / +0.141
     - +0.708 / +0.225
   * - ``scan_out`` (functional mode)
     - out
     - 0 / 5.0
     - up to 1.5 mm to the north test ports (R07)
     - +1.047 / +0.300
     - +1.985 / +0.038
     - +0.940 / +0.351
     - +1.871 / +0.130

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
a driver of the clock port. The LEF is the abstract of the routed database.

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

Late change
-----------

The late change flags a nonzero word of a verify drain on the slice's
``res_err``. It was made by ``flow/rpe_slice/eco.sh`` on the routed, signed-off
slice database, in two rounds: the first adds the detector and routes it with
every signed-off cell and net held, and the second resizes what the first
one's extraction shows short. Outline, pins, placement and clock tree of the
slice are unchanged (the sign-off's frozen check), so the slice's abstract is
the same and the top was closed again with the new timing views only. The
RTL change is one line in ``rpe_slice.sv``, kept in ``eco/rtl.patch``, and
the layout is equivalent to the patched RTL.

.. list-table:: Instances changed by the late change (runs R08, the same in R10 and R13)
   :header-rows: 1

   * - class
     - count
   * - added: detector (NOR4, NAND4, NOR4 and NAND2 trees, buffers, gating)
     - 165
   * - added: buffer beside an SRAM output whose wire the reroute lengthened
     - 1
   * - resized
     - 1
   * - removed
     - 0
   * - moved
     - 0
   * - total, against 2% of the slice's 13,935 logic cells (278)
     - 167

The top was closed again with one round that only resizes, on the slice's
new views and GDS. That round also pads slice inputs to their minimum budget
against the new views: it gave seven inputs a delay cell and resized one
cell, and rerouted 16 nets. Its setup slack stayed at +0.115 ns and hold at
+0.045 ns, and its power on the workload went from 324.0 mW to 325.6 mW
(runs R12, the same in R13).

.. list-table:: The slice before and after the late change (runs R08, the same in R10 and R13; slow corner for setup, fast for hold)
   :header-rows: 1

   * - figure
     - as signed off
     - after the late change
   * - setup slack (ns)
     - +0.119
     - +0.097
   * - hold slack (ns)
     - +0.080
     - +0.080
   * - static IR drop
     - 0.21%
     - 0.21%
   * - power on the workload (mW)
     - 60.0
     - 60.4
   * - placed cells
     - 20,476
     - 20,643
   * - cell area (um2)
     - 383,261
     - 386,268
   * - DRC, LVS
     - clean
     - clean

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
x = 2,674.92 um on the east edge. Fed there, the static drop on the workload
(runs R12 and R13) is 0.64% in the top and 0.21% in each slice (R10 and R13), 0.85% together
against 3%, and the worst DC current of any grid segment is 0.514 of the
LEF limit in the top and 0.429 in the slice (0.426 after the late change).
The block draws 324.0 mW on the workload at the typical corner (325.6 mW
after the late change).
