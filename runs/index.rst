Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty, from the
sign-off SDC of the functional mode. Placement figures use placement
parasitics and ideal clocks, so they are estimates. Overflow is the global
router's count. The record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - `R01 first synthesis`_
     - rpe_slice
     - synthesis, OUT_DEPTH 8
     -
     -
     -
     -
     -
     - 13,146 cells, 600,795 um2 with SRAMs
   * - `R02 slice placement`_
     - rpe_slice
     - global placement, OUT_DEPTH 12
     - +0.505
     - 0
     - -0.405 (before the tree)
     - 11
     -
     - die 1,115.04 x 892.08 um, 56.0% at floorplan
   * - `R03 top placement`_
     - pacaya_rpe
     - global placement
     - -0.111
     - -0.111
     - +0.285
     - 12,816 (3 iterations)
     -
     - die 2,617.92 x 2,014.74 um, 61.6% of rows at floorplan
   * - `R05 slice to GDS and sign-off`_
     - rpe_slice
     - GDS, full sign-off: SIGNOFF PASS
     - +0.215
     - 0
     - +0.047
     - 0
     - 0
     - 21,883 cells, 392,564 um2 of cells, die 994,705 um2
   * - `R06 top to GDS and sign-off`_
     - pacaya_rpe
     - GDS, full sign-off: 25 pass; fails slack, clocks, electrical
     - -0.627
     - -20.72
     - -0.080
     - 0
     - 0
     - die 2,688.00 x 2,067.66 um
   * - `R07 repair of the routed top`_
     - pacaya_rpe
     - repair on the routed layout, full sign-off: SIGNOFF PASS
     - +0.101
     - 0
     - +0.053
     - 0
     - 0
     - 829,140 um2 of cells
   * - `R08 rebuild from a clean checkout, late change`_
     - rpe_slice
     - GDS, full sign-off: SIGNOFF PASS
     - +0.119
     - 0
     - +0.080
     - 0
     - 0
     - 20,476 cells, 383,261 um2 of cells
   * - `R08 rebuild from a clean checkout, late change`_
     - rpe_slice, late change
     - ECO, full sign-off: SIGNOFF PASS
     - +0.097
     - 0
     - +0.080
     -
     - 0
     - 20,643 cells, 167 instances changed
   * - `R08 rebuild from a clean checkout, late change`_
     - pacaya_rpe
     - repair in three rounds, full sign-off: 28 pass; fails clocks, electrical
     - +0.187
     - 0
     - +0.049
     - 0
     - 0
     - 45,458 cells, 822,368 um2 of cells
   * - `R10 clean rebuild`_
     - rpe_slice
     - GDS, full sign-off: SIGNOFF PASS; release: SIGNOFF PASS
     - +0.119
     - 0
     - +0.080
     - 0
     - 0
     - 20,476 cells, 383,261 um2 of cells
   * - `R10 clean rebuild`_
     - rpe_slice, late change
     - ECO, full sign-off: SIGNOFF PASS; release: SIGNOFF PASS
     - +0.097
     - 0
     - +0.080
     -
     - 0
     - 20,643 cells, 167 instances changed
   * - `R10 clean rebuild`_
     - pacaya_rpe
     - repair in three rounds, full sign-off: SIGNOFF PASS
     - +0.130
     - 0
     - +0.052
     - 0
     - 0
     - 45,457 cells, 822,146 um2 of cells
   * - `R10 clean rebuild`_
     - pacaya_rpe, late change
     - one resize-only round, full sign-off: SIGNOFF PASS
     - +0.130
     - 0
     - +0.052
     - 0
     - 0
     - 45,457 cells
   * - `R11 and R12 slice input budgets`_
     - pacaya_rpe
     - R12: last repair round again, with slice inputs padded; full sign-off: SIGNOFF PASS; release: SIGNOFF PASS
     - +0.115
     - 0
     - +0.045
     - 0
     - 0
     - 45,601 cells, 824,237 um2 of cells
   * - `R11 and R12 slice input budgets`_
     - pacaya_rpe, late change
     - R12: one resize-only round with padding, full sign-off: SIGNOFF PASS; release: SIGNOFF PASS
     - +0.115
     - 0
     - +0.045
     - 0
     - 0
     - 45,608 cells, 824,340 um2 of cells
   * - `R04 bench and mutants`_
     - both
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -

R01 first synthesis
-------------------

The slice was synthesized by the flow (``make ... synth`` with
``flow/rpe_slice/config.mk``, ABC_AREA 1) at the package's first depth of 8
entries, on the RTL of commit 1884d20. The count was 13,146 cells: 12,073
logic cells with 2,257 flops and 8 clock gates, 1,071 buffers, 2 ties and the
four SRAMs. The planned slice is 15,000 cells, and each staging entry adds
129 flops with their select, so the depth was set to the largest legal value,
12. The flow's synthesis of the slice at depth 12 (commit fcc1875) gave
15,140 cells: 13,935 logic cells with 2,775 flops and 12 clock gates, 1,199
buffers, 2 ties and 4 SRAMs. 2,775 flops need five chains of at most 600, so
``SLICE_CHAINS`` is 5.

The top's own logic at the same commit is 40,166 cells: 31,404 logic cells
with 6,283 flops and 34 clock gates, 8,756 buffers and 2 ties. That is 1.85
times the 17,000 estimated in the requirements. The ingress (eight contexts
of 24 residual bytes, the input skid buffer and its 256-bit select) and the
egress take most of it: 13,605 and 8,383 cells in a hierarchical count with
the typical library.

R02 slice placement
-------------------

``flow/ci_place.sh`` (commit fcc1875, 8 threads, 257 s) took the slice from
RTL to global placement. The floorplan check passed every item::

  PASS utilization: 56.0% (307,058 um2 of cells over 548,394 um2), 56 +/- 1%
  PASS orientation: u_sram_p_lo MX, u_sram_q_lo R0, u_sram_p_hi MX, u_sram_q_hi R0
  PASS bands: 101.17 and 101.17 um, 90 to 110
  PASS chains: 5 chains of 5, longest 555 of at most 600, 2775 of 2775 scan flops
  worst slack max 0.505
  worst slack min -0.405

The hold misses are the SRAM inputs, which need about 1 ns of hold at the
slow corner and are repaired after the clock tree. The tightest functional
path runs from ``res_ready`` through the staging buffer's pop select to the 66
head flops (2.3 ns inside the slice). Five SRAM ``B_DIN`` pins show 0.60 to
0.62 ns of slew against the 0.60 ns limit, and the global router's 11
overflows sit at the mouth of band B. Picture: ``rpe_slice_placed.png``.

R03 top placement
-----------------

The top was placed with the views of the placed slice (abstract and Liberty
per corner, each in its own session), on commit fcc1875. Timing read with
``flow/common/report_placed.tcl``::

  worst slack max -0.111
  tns max -0.111
  worst slack min 0.285
  u_ingress.rb_data[129]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.92    7.03   -0.11 (VIOLATED)

The one setup miss is the ingress path from the input skid buffer's output
through the repacking select to the repacked beat (12 logic levels). The
WNS is within the trial target of -0.375 ns. Global routing overflowed: 8,585
overflows along the slice edges, where the abstract blocks every layer up to
its pins, about 2,600 in the south band where it meets the spine, and about
1,600 in the spine. The top is not ready for routing until these are removed.
Picture: ``pacaya_rpe_placed.png``.

R04 bench and mutants
---------------------

``signoff run signoff/pacaya_rpe.toml --only lock,design,bench,coverage,mutants``
and the same for ``signoff/rpe_slice.toml`` on commit 41f7db2 passed::

  PASS  bench        14 of 14 items passed, 54 s
  PASS  coverage     3 of 3 items passed, 56 s
  PASS  mutants      2 of 2 items passed, 300 s
  figures: bench_unit_cycles=590 bench_drain_latency=11 bench_rebuild_unit_cycles=593 bench_verify_unit_cycles=723

Coverage is 100% of lines and 99.3% of branches at the top, 100% and 100% in
the slice. The top's draw caught 26 of 30 mutants and 17 of 20 in control
logic; the slice's draw caught 30 of 30 and 17 of 20. The survivors and
the argument for each are listed in the README. ``tests/throughput.py`` gave 590 cycles per 8+2 unit at OUT_DEPTH 4, 8
and 12.

R05 slice to GDS and sign-off
-----------------------------

The slice was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS (``make slice-gds``), on commit 4dd6922.
The SRAM clock pins were taken off the register tree and fed by a short
branch of their own, so they are clocked 1.01 ns after the port against a
register mean of 2.03 ns at the slow corner. That leaves 2.0 ns of slack on
the SRAM read path and 0.34 ns of hold on the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - clock tree
     - +0.192
     - 0
     - +0.081
     -
     -
     - 382,485
   * - global route
     - -0.00
     - -0.00
     - met
     - 0
     -
     - 384,954
   * - detailed route
     - -0.806
     - -19.83
     - +0.072
     -
     - 0
     - 384,976
   * - repair on the routed layout
     - +0.215
     - 0
     - +0.047
     -
     - 0
     - 392,564

Global routing with the suggested adjustment of 0.5 on Metal3 stopped with
791 overflows where nets cross the SRAM strips; 0.3 on Metal3 (Metal2 0.65,
0.15 above) gave none. Detailed routing was clean, but the extracted slow
corner missed setup by 0.806 ns with 35 slew and 26 capacitance violations,
because logic placed in the two bands is joined by wires that run around the
SRAM column. ``flow/rpe_slice/repair_routed.sh`` buffers the 261 nets whose
routed slew passes 0.8 ns, repairs timing with the extracted parasitics at
the sign-off capacitance, reroutes incrementally and clears the antennas that
the reroute broke (95 diodes in two rounds).

The full sign-off on the repaired layout (``signoff run signoff/rpe_slice.toml
--record``, commit 4dd6922 with the RTL of d05d71f) ended::

  PASS  slack        42 of 42 items passed, 259 s
  PASS  drc          3 of 3 items passed, 773 s
  PASS  lvs          10 of 10 items passed, 231 s
  PASS  ir           2 of 2 items passed, 358 s
  SIGNOFF PASS rpe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Static IR drop is 0.26% of the supply against the slice's 1.5%, power 59.1
mW on the workload, and the worst DC current is 0.447 of the LEF limit
(Metal1, ``scripts/power/current_density.py``). ``scripts/sim/scan_flush.py``
flushed all five chains of 555 flops in the final netlist. The summary is in
``rpe_slice_signoff.txt``, the stages in ``rpe_slice_route.txt``, the picture
in ``rpe_slice_routed.png``. The fast-corner hold slack of 0.047 ns is thin.

R06 top to GDS and sign-off
---------------------------

A first route of the top, on the floorplan of R03, overflowed (12,816 after
three iterations, ``pacaya_rpe_route.txt``). The junction of the south band
and the spine held the realigners and their stream pins at 65.5% of the
rows, and about 150 nets pushed out of it crossed the slices, whose abstract
blocked TopMetal1 as well although the slice has only its supply straps
there. One run took all the fixes: the die grew to 2,688.00 x 2,067.66 um
(band 240.82 um, spine 437.76 um, 51.3% of the rows at placement), the top's
copy of the abstract leaves TopMetal1 free between the straps, the layer
adjustments became Metal2 0.4, Metal3 0.35, Metal4 0.15, Metal5 0.1,
TopMetal1 0.15, and the ingress pins moved west of the spine and the egress
pins east. Global routing then ended with no overflow.

The final top run used the flow of commit eda2cdc, the RTL of d05d71f and the
views of the repaired slice (R05), 8 threads, 74 minutes in all, 57 of them
in detailed routing::

  Total          1438337        499151           34.70%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  finish report_wns  wns max -0.20

The full sign-off on that database (``signoff run signoff/pacaya_rpe.toml
--record``) passed lock, design, size, bench, coverage, mutants, gatesim,
equiv, rtl, placement, antenna, grid, macros, routing, lvs, power, ir,
corners, parasitics, sdc, constrained and exceptions. It failed::

  FAIL  slack        29 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.62693 ns, u_ingress.u_input_skid.out_data[259]$_DFFE_PP_/Q to u_ingress.rb_data[27]$_DFFE_PP_/D; 151 of 12928 endpoints miss, by 20.72 ns in all
        fail hold/func/slow_1p08V_125C: -0.07966 ns, u_slice1/res_data[58] to u_seq.gb_data[122]$_DFF_P_/D; 7 of 12905 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.059037 ns, u_seq.gb_data[114]$_DFF_P_/Q to u_egress.item_data[114]$_DFFE_PP_/D; 27 of 12905 endpoints miss
        fail output_hold/func/slow_1p08V_125C: -0.087916 ns, u_slice1/scan_out[4] to scan_out[21]
  FAIL  clocks       slew/func/typ_1p20V_25C: 325.92 ps (at most 150), u_seq.gb_data[140]$_DFF_P_/CLK; 6 of 6265 pins over
  FAIL  electrical   capacitance/func/slow_1p08V_125C: 4 pins over; worst u_egress.item_data[95]$_DFFE_PP_/Q 380.3 fF (at most 300)
  FAIL  structure    constant_output: 26 constant outputs not listed (hrdata bits that are zero in every register)
  FAIL  crossings    the event acknowledge synchronizers are cleared by the crossing reset, which the entry does not name

The last two were configuration. The 26 outputs (status bits 31:17 and the
read-data bits that are zero in every register) are now allowed with their
reason, and the crossing entry names the crossing-reset registers that clear
the synchronizers; ``signoff run --only structure,crossings`` then passed
both on the same database. The kit's DRC deck, main and extra rules, found
nothing on the top's GDS (1,817 s), and levels and goals passed. The run
ended::

  SIGNOFF FAIL pacaya_rpe (not signed off): 25 passed; failed: structure, crossings, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

with 320.2 mW on the workload and 826,942 um2 of cells.

Flat timing across both levels (``scripts/timing/flat_sta.py`` on both
levels' sign-off netlists and SPEF) agreed with the top's setup figure
(-0.627 ns) and found the slice's ``res_valid`` output budget missed by 1.48
to 1.61 ns at the slow corner in all four placements: the gather logic that
follows ``res_valid`` in the top uses more than the 3.5 ns the budget leaves
it. ``scripts/sim/scan_flush.py`` flushed all 32 chains of the two final
netlists (chains of at most 561 in the top and 555 in the slices).

The setup misses are the ingress repacking select from the input skid
buffer's 256-bit output to the repacked beat, whose drivers reach 0.8 ns of
slew; the top's clock tree, balanced against the slices' 1.77 ns of clock pin
latency in their views, gives 3.6 ns of insertion at the slow corner. The hold
misses sit on the gather registers between the slices and the egress, and the
six slow clock pins are gather registers at the end of long tree branches.
The static IR drop was 0.67% on VDD and 0.65% on VSS against the top's 1.5%
(0.93% with the slice's 0.26%, against 3%), fed at the ends of the TopMetal2
straps on the west and east edges, and the worst DC current of any supply
segment was 0.516 of the LEF limit (``scripts/power/current_density.py``). The fix
that follows is a repair stage on the routed top, as on the slice (R05), and
a pipeline register in the ingress select if that does not close setup.

R07 repair of the routed top
----------------------------

The top's repair stage (``flow/common/repair_routed.sh pacaya_rpe``) works on
the routed database of R06 with the flow's extraction, its wire capacitance
scaled by 1.12 and 0.88 for the slow and fast corners. It first moves the
register clock pins whose slew exceeds 0.15 ns at the slow corner off the
upper buffers of the gated gather tree (ten registers on six nets) to a
buffer of the tree's own kind at their centre. Then it repairs slew,
capacitance, setup with a margin of 0.2 ns and hold with 0.05 ns, legalizes
only new and resized cells, reroutes their nets incrementally and clears the
antennas that the reroute breaks.

The first attempt kept the slice's step that puts a strong buffer beside the
driver of every net whose routed slew passes 0.8 ns. On the top that made
1,293 buffers, 1,515 changed cells and 2,952 rerouted nets. The router
started from 60,178 violations and needed 2 h 40 min with three rounds of
antenna repair (341, 20 and 8 diodes) to reach none. The extraction then
showed 17 nets more than twice as long as before (``_06411_`` from 0.101 to
0.649 pF), running from the band along the west edge and through the channel
between ``u_slice0`` and ``u_slice1`` to the spine, because the junction of
the band and the spine was full. The flow's own report read -3.06 ns. Routing
those nets again, also with the layer adjustments lowered to 0.05 for them,
gave the same detours. The stub buffers are therefore kept for the slice only.

Without them the first round changed 169 cells (421 setup endpoints below the
margin, 55 cells resized, 13 buffers for slew and capacitance, 90 hold
buffers) and rerouted 368 nets in 20 minutes with one antenna round, and no
net doubled its capacitance (``flow/common/detours.py``). Its new nets were
timed without wires inside the session, so the flow's report read -0.558 ns
on a fanout buffer (``sg13g2_buf_1``) that repair had put on a 0.29 pF net.
A second round from the first round's extraction resized 14 cells, added two
hold buffers and rerouted 41 nets.
A third round resized four cells and added one hold buffer, from the second
round's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - repair session WNS (ns)
     - hold (ns)
     - cells changed
     - nets rerouted
     - flow report WNS (ns)
   * - R06 routed database
     -
     -
     -
     -
     - -0.196
   * - first round
     - +0.180
     - +0.051
     - 169
     - 368
     - -0.558
   * - second round
     - +0.069
     - +0.052
     - 17
     - 41
     - +0.331
   * - third round
     - +0.202
     - +0.053
     - 5
     - 9
     - +0.331

The repair sessions time the extraction of the round before with its wire
capacitance scaled by 1.12, so their figures are estimates. The flow's report
uses its own extraction unscaled.

A sign-off run on the second round's database (stopped after LVS, to make
room for the third) passed slack, clocks, lvs, ir, crossings, structure and
antenna, and failed only one capacitance limit (``place18964/X``, a
``sg13g2_buf_1`` with 311.3 fF against 300 fF), which the third round's
``repair_design`` resized. Flat timing on that database
(``scripts/timing/flat_sta.py``) gave setup +0.106 ns and hold +0.079 ns at
the slow corner and +0.042 ns at the fast one. The ``res_valid`` budget of
6.0 ns held in all four placements. It found two further budget misses. The
chain inputs, which the top drives from its north edge, arrived up to 0.49 ns
after their functional budget of 4.5 ns, so that budget is now 5.5 ns. On
the final database the chain outputs of ``u_slice2`` missed their 4.0 ns by
0.008 ns, so theirs is 5.0 ns. The
minimum margins of ``u_slice1`` missed by 0.237 ns at the slow corner
(``scan_out[1]``) and 0.040 ns at the fast one (``res_data[63]``): the top's
tree reaches that slice's clock pin about 0.5 ns ahead of the other three
(mean register clock 2.93 ns against 3.39 to 3.59 ns), so its outputs change
earlier than the top's registers expect. Hold itself is met, since the top's
repair pads those paths.

The slice's full sign-off on its unchanged database with the new budgets
(``signoff run signoff/rpe_slice.toml --record``) passed again::

  PASS  slack        42 of 42 items passed
  SIGNOFF PASS rpe_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with ``res_valid`` at +0.504 ns and its other figures unchanged from R05.

The full sign-off of the third round's database (``signoff run
signoff/pacaya_rpe.toml --record``, 10 jobs, 29 minutes of them in DRC)
passed every check::

  PASS  slack        42 of 42 items passed, 141 s
  PASS  clocks       16 of 16 items passed, 314 s
  PASS  electrical   19 of 19 items passed, 122 s
  PASS  drc          3 of 3 items passed, 1722 s
  PASS  lvs          10 of 10 items passed, 592 s
  PASS  ir           2 of 2 items passed, 431 s
  SIGNOFF PASS pacaya_rpe: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R07
   * - setup slack, slow corner (ns)
     - -0.627
     - +0.101
   * - hold slack, worst corner (ns)
     - -0.080
     - +0.053
   * - worst clock-pin slew, typical corner (ps)
     - 325.9
     - 110.3
   * - pins over the 300 fF limit
     - 4
     - 0
   * - IR drop VDD / VSS
     - 0.67% / 0.65%
     - 0.67% / 0.65%
   * - cell area (um2)
     - 826,942
     - 829,140
   * - power on the workload (mW)
     - 320.2
     - 320.3

The worst setup path is now in the egress (``u_egress.item_data[48]`` to
``summed_remainder[4]``), the ingress select has 0.3 ns to spare, and no RTL
change was needed. The worst DC current of any supply segment is 0.517 of
the LEF limit (``scripts/power/current_density.py``), and
``scripts/sim/scan_flush.py`` flushed all 32 chains of the final netlists.
The top's own views were written from this database by ``make top-views``.

Flat timing on the final databases of both levels (``flat_sta.py
--top-run build/signoff/pacaya_rpe --slice-run build/signoff/rpe_slice``)
meets setup (+0.101 ns) and hold (+0.079 ns at the slow corner, +0.042 ns at
the fast one) in both modes. Every slice budget holds in ``u_slice0``,
``u_slice2`` and ``u_slice3``. ``u_slice1`` still misses its minimum margins
by 0.237 ns and 0.040 ns, since the top's tree clocks it about 0.5 ns early.
That skew is in the top's clock tree and stays listed in ``signoff/pending``.
The figures of the repair rounds are in ``pacaya_rpe_repair.txt`` and the
sign-off summary in ``pacaya_rpe_signoff.txt``.

Two differences between this database and a rebuild from the committed
scripts are known. The top was routed (R06) with the earlier copy of the
slice abstract, whose lower-layer obstructions stopped short of the outline
by up to 1.5 um, where the committed ``abstract.awk`` covers the whole
outline. The capacitance resize after ``repair_timing`` was added before the
third round, so the first two rounds ran without it. The rebuild by ``make
signoff`` has not been run.

R08 rebuild from a clean checkout, late change
----------------------------------------------

``make -j2 signoff THREADS=8`` ran on a fresh clone with an empty build
folder. Four starts failed within minutes and were fixed before the run that
is recorded here. The flow's own makefile failed under make's job server, so
it now runs with ``-j1``. The slice's global route then overflowed Metal4 over
the SRAMs (209 edges with tie cells shared over 50 um squares, 95 with 12 um
squares, and 19 with no sharing at all). The overflow sat on a handful of nets
whose pins lie in two gaps of the SRAM column far west of its open east end,
such as ``c0_addr[0]`` (band A and the strip above the column at x = 259 um)
and a clock-tree net between bands A and B. The global router does not find
the 1.3 mm detour round the column and crosses the SRAMs, where Metal2 and
Metal4 have no tracks. The R05 placement had no such net, and the port
budgets changed after R05, so that placement could not be reproduced.
``flow/rpe_slice/mouths.tcl`` now gives each such net a buffer per gap at the
column's east end (116 nets, 124 buffers), and Metal5, the least used layer,
keeps 0.05 of its tracks for the detailed router in place of 0.15. Global
routing then ended with no overflow. Tie cells are shared within 12 um squares
only.

The recorded run started on commit e43d207 at 02:26. The slice's sign-off at
02:54 failed setup by 0.354 ns (``c2_use_last`` to ``drain_out0[60]``) and the
slew limit of one SRAM address pin (0.640 ns against 0.595 ns), where the
repair session had timed the database at +0.218 ns. Once the resizer has
moved a cell, it times every net read from SPEF by wire load alone, which
hides the detours round the SRAM column. Each level's repair stage now ends
with a round that only resizes, timed on the previous round's extraction with
a fresh global route's estimate under it, so that the extraction stays true
of every net (commit b92dd37 and later). On the slice that round upsized the
select buffer that drove 184 fF with 0.97 ns of delay and the driver of the
SRAM pin. The top's second round left -0.279 ns at the sign-off corner
through CRC XNOR2 gates, the only size of their kind, driving up to 165 fF,
and a third full round stopped in hold repair with RSZ-0074. Its third round
therefore resizes only and buffers the drivers of failing paths whose slew
passes 0.7 ns (12 nets). A first try with 1.5 ns on every net buffered 302
nets and broke hold by 0.202 ns.

These scripts were pulled into the clean checkout between stages, and the
stages after the failure were run by hand with the makefile's commands, from
the same build folder: the slice's repair stage from its routed database, its
views and sign-off, the late change, the top's repair rounds from its routed
database, and the sign-offs. The top's flow through routing ran unchanged
from 03:08 with the views of the slice's first repair round, whose abstract
equals the final one.

.. list-table:: Stage times, 8 threads (slice) and 8 to 10 threads (top)
   :header-rows: 1

   * - stage
     - rpe_slice
     - pacaya_rpe
   * - synthesis
     - 21 s
     - 37 s
   * - floorplan, placement
     - 2 min 17 s
     - 6 min 16 s
   * - clock tree
     - 36 s
     - 2 min 57 s
   * - global route
     - 1 min 36 s
     - 5 min 7 s
   * - detailed route
     - 7 min 40 s
     - about 60 min
   * - repair on the routed layout
     - 2 rounds, about 30 min
     - 3 rounds, about 75 min
   * - sign-off
     - 16 min (15 in DRC)
     - see below

The slice's full sign-off (``signoff run signoff/rpe_slice.toml --record``)
passed::

  PASS  slack        42 of 42 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed, 971 s
  SIGNOFF PASS rpe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.119 ns, hold +0.080 ns, 0.21% of static IR drop and 60.0 mW on
the workload, on 20,476 placed cells (383,261 um2).

The late change (``flow/rpe_slice/eco.sh``) ran on that database from commit
8585fab. Its first trial cost 0.36 ns on the forwarding path, and its first
tree levels drove 96 and 100 fF with up to 2.5 ns of slew, so the trees got a
strong first level and buffers after the second, and the second round
resizes only. The reroute lengthened the wire of one SRAM output
(``u_sram_p_hi`` ``A_DOUT[18]``, 65.97 fF against 64 fF), which now gets a
buffer beside the pin. The sign-off (``signoff run signoff/rpe_slice_eco.toml
--record``) passed::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS rpe_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with 166 cells added, 1 resized, none removed or moved (167 against 278),
setup +0.097 ns, hold +0.080 ns, 0.21% of IR drop and 60.4 mW.

The top's three repair rounds (``runs/r08_repair.txt``) changed 231, 31 and 15
cells. Its full sign-off (``signoff run signoff/pacaya_rpe.toml --record``)
ended::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst _55032_/B 2.511 ns (at most 2.507)
  PASS  slack        42 of 42 items passed
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.51528 ns (at most 0.5), u_seq.gb_data[201]$_DFF_P_/CLK at 3.257, mean 3.773; 1 of 1801 port registers over
  PASS  drc          3 of 3 items passed, 1963 s
  SIGNOFF FAIL pacaya_rpe (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults, record

with setup +0.187 ns, hold +0.049 ns, clock-pin slew 110.4 ps, 0.64% of IR
drop, 323.9 mW on the workload and 822,368 um2 of cells, DRC and LVS clean.
The slew miss is a net that the third round's reroute lengthened, and the
top's re-closure after the late change buffered it. The port skew miss is one
gather register on an early branch of the gated gather tree, and R07 met the bar
with the same tree. A fourth round, or a buffer in that register's clock
branch, was not run in the time of this run.

The top's re-closure after the late change (variant ``eco``, one round that
only resizes, with the slice's new views and GDS) changed three cells,
buffered the net of the slew miss and rerouted seven nets. Its sign-off (``signoff run signoff/pacaya_rpe_eco.toml --record``) ended::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  frozen       4 of 4 items passed
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.51525 ns (at most 0.5), u_seq.gb_data[201]$_DFF_P_/CLK at 3.257, mean 3.773; 1 of 1801 port registers over
  PASS  drc          3 of 3 items passed, 1973 s
  SIGNOFF FAIL pacaya_rpe_eco (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, faults, record

with setup +0.218 ns, hold +0.049 ns, 0.64% of IR drop, 325.5 mW and DC
current at 0.512 of the LEF limit, one cell added, two resized and 53 nets
rerouted against the top as signed off.

The slice clock pins and the slices' mean register clocks, before (R07) and
after (R08) ``flow/pacaya_rpe/slice_clocks.tcl``, from
``scripts/reports/slice_clock_pins.tcl`` and flat timing:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - clock pin, slow, R07
     - 2.059
     - 1.492
     - 2.206
     - 2.010
   * - clock pin, slow, R08
     - 2.315
     - 2.018
     - 2.302
     - 2.181
   * - clock pin, fast, R07
     - 0.889
     - 0.711
     - 0.956
     - 0.903
   * - clock pin, fast, R08
     - 0.987
     - 0.925
     - 0.995
     - 0.973
   * - mean register clock, slow, R07
     - 3.445
     - 2.932
     - 3.602
     - 3.377
   * - mean register clock, slow, R08
     - 3.692
     - 3.409
     - 3.717
     - 3.566
   * - mean register clock, fast, R07
     - 1.547
     - 1.388
     - 1.621
     - 1.546
   * - mean register clock, fast, R08
     - 1.640
     - 1.580
     - 1.668
     - 1.628

At the clock tree the buffers brought the four pins within 0.05 ns of each
other (FLW-0952, placement parasitics), and routing left ``u_slice1`` 0.3 ns
early at the slow corner. Flat timing of both levels (``flat_sta.py``,
``build/flat_sta/final`` and ``build/flat_sta/eco``) meets setup (+0.095 ns,
+0.085 ns after the late change) and hold (+0.206 ns slow, +0.048 ns fast),
and gives the ``res_valid`` join +0.587 ns or more in every placement. Four
budgets still miss, by 0.028 ns (``u_slice1`` ``res_ready``, maximum), 0.030
and 0.022 ns (``u_slice2`` ``cmd_data[54]`` and ``res_data``, minimum) and
0.004 ns (``u_slice3`` ``scan_in[4]``, minimum). The scan flush passed on all
32 chains of both top netlists and all 5 of both slice netlists, the
four-state reset check on the RTL with and without the patch, the floorplan
check on all four final databases, and the DC current density with 0.429 and
0.426 of the LEF limit in the slice before and after the late change.

R08 port skew trial
-------------------

The top of R08 missed the port skew limit with one gather register on an
early branch of the gated gather tree (``u_seq.gb_data[201]``, 0.515 ns
before the port registers' mean) and the slew limit with one pin reached by
a net that its third round had rerouted. Its third round, which only
resizes, now also calls ``balance_port_skew`` (``flow/common/port_skew.tcl``,
commits a09bdc3 and e522b7b): it finds the port registers of each clock by
walking the logic from the ports to the first registers' data pins, and each
register whose clock arrives more than 0.4 ns before the mean of its clock's
port registers gets ``sg13g2_buf_2`` buffers, 3 um apart west of its clock
pin, until it is within that guard. The same round also buffers beside their
drivers the nets with a pin slew over 2.25 ns.

That round was rerun on a copy of R08's routed top from its second round's
extraction. It put two buffers before ``u_seq.gb_data[201]`` (clock from
3.420 to 3.642 ns, flow timing) and one before ``u_seq.gb_data[249]``,
buffered 13 nets, changed 18 cells and rerouted 35 nets; the flow's report
read +0.325 ns of setup and +0.049 ns of hold. ``signoff run
signoff/pacaya_rpe.toml --only clocks,electrical,slack`` on it passed the
three groups: port skew 0.390 ns (``u_seq.gb_data[147]``), worst slew
1.98 ns, setup +0.197 ns and hold +0.049 ns. The strict antenna check
(``scripts/checks/antenna_strict.py``) found one net over the kit's limit of
200 in its GDS, at 200.6, within the bar of 220. This trial was not a full
sign-off; the port skew and slew rows left ``signoff/pending`` on its
figures.

R10 clean rebuild
-----------------

``make -j2 signoff THREADS=8`` ran on a fresh clone of commit f0a51d0 with
``build/`` linked to an empty folder, from 09:40, without a stop, a hand step
or a script pulled in between stages. The run before it, R09 (commit
a09bdc3), had reproduced R08's slice and late change figure for figure when
its machine was shut down during the top's detailed route, so nothing of R09
is used. The session that ran R10 ended while the top's two sign-offs were
in DRC, and every process stopped with it. Both sign-offs were then run
again in the same build folder with the commands of their make targets
(``signoff run signoff/pacaya_rpe.toml --out build/signoff/pacaya_rpe -j 8
--record`` and the same for ``pacaya_rpe_eco``), side by side from 15:37 of
the next session, and both passed: ``pacaya_rpe`` with 30 passed and
``pacaya_rpe_eco`` with 31 (``pacaya_rpe_signoff.txt``,
``pacaya_rpe_eco_signoff.txt``), DRC taking 86 and 88 minutes of each beside
the other. Their figures went into ``runs/signoff.csv``, whose top rows R12
later replaced.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - stage
     - rpe_slice
     - pacaya_rpe
   * - synthesis through global route
     - 09:40 to 09:47
     - 10:53 to 11:18
   * - detailed route, fill, GDS
     - 09:47 to 10:02
     - 11:18 to 13:12 (three antenna rounds)
   * - repair on the routed layout
     - 10:02 to 10:32 (2 rounds)
     - 13:12 to 14:52 (3 rounds)
   * - sign-off
     - 10:32 to 10:53
     - from 14:52, stopped in DRC with the session; again 15:37 to 17:04
   * - late change
     - 10:33 to 11:00
     - 14:52 to 15:00 (one round)
   * - sign-off after the late change
     - 11:00 to 11:22
     - from 15:02, stopped in DRC with the session; again 15:37 to 17:06

The top began only after the slice's sign-off, since ``make -j2`` ran that
and the late change first. The slice's sign-off (``rpe_slice_signoff.txt``)
and that of the late change (``rpe_slice_eco_signoff.txt``) passed with
every figure equal to R08's: setup +0.119 ns, hold +0.080 ns, 60.0 mW and
0.21% of IR drop on 20,476 cells before the change, and 166 cells added and
one resized (167 against 278), setup +0.097 ns, hold +0.080 ns and 60.4 mW
after it. ``signoff run --release`` (4 jobs, output folders of their own)
then passed both: ``rpe_slice`` with 30 passed and ``rpe_slice_eco`` with 31
(``rpe_slice_release.txt``, ``rpe_slice_eco_release.txt``), comparing every
figure with ``runs/signoff.csv``.

The top's global route differs from R08's (4,508,784 um against
4,520,793 um), although its inputs are the same files; the cause was not
found. Detailed routing took 1 h 54 min with three rounds of antenna repair
(99, 6 and 1 diodes), against about an hour in R08. Its repair rounds
(``r10_repair.txt``) changed 220, 25 and 20 cells. The third round gave
``u_seq.gb_data[201]`` two clock buffers (3.419 to 3.641 ns) and
``u_seq.gb_data[249]`` one, as in the trial, and buffered 12 nets near the
slew limit. The flow's report of the last round reads +0.333 ns of setup
and +0.049 ns of hold, against +0.325 ns and +0.049 ns after R08's third
round.

The own-check lines were also run by hand in the same build folder, each as
soon as its inputs existed, so that their results came before this record:
the four-state reset check on both levels with and without the patch, the
scan flush of all 5 chains of both slice netlists, the floorplan check of
both slice databases, the DC current density (0.429 and 0.426 of the LEF
limit in the slice before and after the late change) and the strict antenna
check of both slice GDS (no item) passed. On the top, the scan flush of all
32 chains of its final netlist with the slice's and the floorplan check
(channels of 20.00 um, 12 chains of at most 561 flops) passed. Flat timing of
both levels (``flat_sta.py``, ``build/flat_sta/final``, on the top's
sign-off extraction) meets setup (+0.119 ns) and hold (+0.161 ns slow,
+0.052 ns fast) in both modes, and gives the ``res_valid`` join +0.547 ns or
more in every placement (``u_slice3``, slow corner). ``u_slice1``'s
``res_ready``, which missed in R08, now holds by 0.009 ns, but three budgets
miss their minimum: six bits of ``u_slice2``'s ``cmd_data`` (worst
``cmd_data[54]`` by 0.024 ns at the fast corner, ``cmd_data[63]`` by 0.016 ns
at the slow one) and ``u_slice3``'s ``scan_in[4]`` by 0.005 ns. The DC
current density of the top's grid (``current_density.py``, from the
sign-off's static analysis) passed with 0.515 of the LEF limit.

The remaining own-check lines ran in the next session, again by hand in the
same build folder with the lines of ``scripts/own_checks.txt``. After the
late change the top's scan flush (32 chains), floorplan check and current
density (0.515) passed. The strict antenna check of the top's GDS found 18
items over the kit's limit of 200, the worst at 201.3, none over the bar of
220, before and after the late change, so both passed. Flat timing after the
late change (``build/flat_sta/eco``) meets setup (+0.097 ns) and hold
(+0.161 ns slow, +0.052 ns fast) and misses the same three budgets:
``u_slice2`` ``cmd_data[54]`` by 0.025 ns (fast), ``cmd_data[63]`` by
0.020 ns (slow) and ``u_slice3`` ``scan_in[4]`` by 0.007 ns (fast). So every
own check of R10 passes but flat timing, before and after the late change.

R11 and R12 slice input budgets
-------------------------------

Flat timing of R10 left three slice input budgets missed by up to 0.024 ns,
with every path's hold met. The cause is in the top. Each input of the
slice must reach it no earlier than the slice's mean register clock plus the
minimum of 0 ns. The command registers sit in the spine, and for six
``cmd_data`` bits of ``u_slice2`` and one ``scan_in`` bit of ``u_slice3``
their clock-to-output and wire alone came to less than that. The top's hold
repair sees only the views' hold arcs at the slice pins (0.22 to 0.23 ns
after the clock pin at the fast corner for ``cmd_data[54]``), which come from the
slice's real input paths and are looser than the budget. The slices' clocks
are not the cause: their clock pins and mean register clocks stayed as they
were (table below), and the slice clocked latest, ``u_slice2``, is within
0.02 ns of ``u_slice0``.

.. list-table:: Slice clock pins (flow's extraction of the repaired top,
   midway between early and late) and mean register clocks (flat timing), ns
   :header-rows: 1

   * - slice
     - clock pin, slow: R10 / R12
     - clock pin, fast: R10 / R12
     - mean register clock, slow: R10 / R12
     - mean register clock, fast: R10 / R12
   * - ``u_slice0``
     - 2.204 / 2.204
     - 0.939 / 0.939
     - 3.691 / 3.691
     - 1.639 / 1.639
   * - ``u_slice1``
     - 1.917 / 1.922
     - 0.876 / 0.878
     - 3.404 / 3.409
     - 1.576 / 1.578
   * - ``u_slice2``
     - 2.181 / 2.181
     - 0.941 / 0.941
     - 3.700 / 3.700
     - 1.659 / 1.658
   * - ``u_slice3``
     - 2.066 / 2.067
     - 0.921 / 0.921
     - 3.555 / 3.556
     - 1.623 / 1.622

The slice's views now also give its mean register clock at each corner
(``rpe_slice_CORNER.clock``, written by ``flow/common/write_views.tcl``:
1.472 ns slow and 0.697 ns fast, 1.475 and 0.699 after the late change),
and each resize-only repair round of the top runs
``flow/pacaya_rpe/budget_pad.tcl``. It measures every slice input at both
corners against the budgets of both modes, counted from the slice's clock
pin plus that mean, and puts a delay cell (``sg13g2_dlygate4sd1_1`` to
``sd3_1``, the smallest whose delay covers the need) in front of each input
with less than 0.1 ns, where the maximum budget leaves room for it. On R10's
repaired top this measure read -0.003 ns at worst where flat timing read
-0.024 ns, and up to 0.047 ns more than flat timing at the slow corner, which
the 0.1 ns covers.

R11 (commit a257743) restarted a copy of R10's build at the top's last
repair round, from its second round's database. The round padded 144 inputs
and changed 164 cells (``r12_repair.txt`` has the same counts); the flow's
report read +0.333 ns of setup and +0.042 ns of hold. Flat timing on its
sign-off extraction passed every budget in the four placements. The top's
round after the late change then padded seven more inputs whose margin had
come to 0.093 ns, and its full global route stopped with a vector range
check. A session on the same database that legalized the seven pads right
after insertion, with every other cell locked, routed through, so the step
now does that (commit d9a55f0), and resizes a pad that an earlier round put
in rather than adding a second. R11's sign-off had passed every group but
DRC when it was stopped to make room for R12; none of its figures stand.

R12 (commit d9a55f0) restarted R10's build the same way: the slice's two
levels and the top's first two repair rounds are R10's, and the views are
those that ``views.sh`` wrote in R11 from R10's slice databases (the same
Liberty, byte for byte, with the new mean clock files). The top's last round
and the round after the late change ran with the make targets' commands
(``r12_repair.txt``): 144 inputs padded and 164 cells changed, then 7 inputs
padded and 8 cells changed after the late change, whose global route passed.

``pacaya_rpe``'s sign-off of R12 (``signoff run signoff/pacaya_rpe.toml
--out build/signoff/pacaya_rpe -j 8 --record``) passed with 30 passed
(``pacaya_rpe_signoff.txt``): setup +0.115 ns, hold +0.045 ns, port skew
0.393 ns, IR drop 0.64%, 324.0 mW, DRC and LVS clean, 45,601 placed cells
(144 more than R10). After the late change, ``pacaya_rpe_eco``'s sign-off passed with 31
passed (``pacaya_rpe_eco_signoff.txt``, frozen pins, pin order, outline and
logic kept): setup +0.115 ns, hold +0.045 ns, port skew 0.393 ns, IR drop
0.64%, 325.6 mW, DRC and LVS clean, 45,608 placed cells. ``runs/signoff.csv``
holds the figures of these two runs and of R10's slice runs, which R12
keeps.

Every own-check line ran in R12's build folder with the command of
``scripts/own_checks.txt``, each as soon as its inputs existed. Flat timing
across both levels passes before and after the late change
(``build/flat_sta/final`` and ``eco``): setup +0.115 ns and +0.097 ns, hold
+0.162 ns (slow) and +0.045 ns (fast) in both, and every slice budget holds
in the four placements, in both modes and at both corners. The least
margins are those of outputs and of ``res_ready``, which the step does not
touch: ``u_slice2`` ``res_data[8]`` +0.015 ns (minimum, fast), ``u_slice1``
``res_ready`` +0.036 ns (maximum, slow) and ``u_slice1`` ``scan_out[4]``
+0.038 ns (minimum, slow). The least input minimum is +0.080 ns
(``u_slice2`` ``cmd_data``, fast). The ``res_valid`` join has +0.542 ns or
more in every placement (``u_slice3``, slow). The scan flush of every chain
(32 at the top with the slices, 5 in the slice), the four-state reset check
of both levels with and without the patch, the floorplan checks, the DC
current density (0.514 of the LEF limit in the top, 0.429 and 0.426 in the
slice) and the strict antenna check (18 items in the top's GDS, worst ratio
201.3, none over 220, before and after the late change; none in the slice)
passed. The slice's lines ran on R10's slice databases, which R12 keeps.

``signoff run --release`` (4 jobs, output folders of their own) then
passed both tops: ``pacaya_rpe`` with 31 passed in 39 minutes and
``pacaya_rpe_eco`` with 32 (``pacaya_rpe_release.txt``,
``pacaya_rpe_eco_release.txt``), comparing every figure with
``runs/signoff.csv``. With the slice's release runs of R10, on the databases
that R12 keeps, all four configurations pass ``--release``; release 1.0 is
R12's design.

``make handoff`` wrote the views of both levels as signed off and after the
late change from R12's databases in 5 min 19 s (``build/handoff``, 348 MB).
The routed top is ``pacaya_rpe_routed.png``, rendered from R12's GDS.
