# Pacaya-RPE

Pacaya-RPE is the RAID-6 parity and data-integrity engine of the storage
controller. It takes T10-protected strips on a 256-bit AXI4-Stream, checks and
strips their protection tuples, accumulates P and Q parity of up to four open
stripe units in GF(2^8), and drains a unit as P and Q, as a verify result, or
as the two lost strips of a two-erasure rebuild, with regenerated tuples on a
second 256-bit stream. It is built in IHP SG13G2 at 133 MHz as four placements
of one hardened parity slice (`rpe_slice`, four two-port SRAMs each) inside the
top `pacaya_rpe`.

![routed top](runs/r20_pacaya_rpe_routed.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.
`doc/integration.rst` holds the notes for chip integration.

## Status

The tree at this commit is release 1.1 at the planned staging depth of 8
entries (RTL freeze at commit be81755). Both outlines are derived from that
netlist by the specification's rules and are fixed in the locked limits: the
slice is 1,066.56 x 850.50 um and the die 2,591.04 x 2,003.40 um. Release 1.1
adds spare-cell islands at both levels (specification, Spare cells), a data
transition limit of 1.25 ns in both levels' SDC, antenna areas on every pin of
both abstracts, the flat clock-tree, clock-power and electrical-margin
reports, and hold delay that the top's last repair rounds put behind slice
outputs of which the top asks more hold than their budget allows
(specification, Slice port budgets).

Run R20 (`runs/index.rst`) is one `make -k -j3 signoff THREADS=10` on a fresh
clone of commit d9de5ae, whose design, constraints and flow are those of this
commit, with an empty build folder. It built both levels from the sources to
GDS, the late change and the top closed again after it, signed off all four
configurations with `--record`, and ran the `own-checks` target, in 4 h 4 min
(18:15 to 22:19; the slice took 30 minutes to its views, the top's synthesis
to detailed route 65 minutes, its four repair rounds 55 and the own checks
46). The
`--release` runs (each with an `--out` of its own) ran in the same clone beside
the make, each once its configuration's final database existed, and `make handoff`
and `make throughput` after it.

| configuration | `signoff run --record` | `--release` | run |
|---|---|---|---|
| `rpe_slice` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | R20 |
| `rpe_slice_eco` (after the late change) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | R20 |
| `pacaya_rpe` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | R20 |
| `pacaya_rpe_eco` (closed again after the late change) | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 32 passed | R20 |

The make's `own-checks` target ran all 32 lines of `scripts/own_checks.txt`
and every one passed (`runs/r20_own_checks.txt`): the four-state reset check
at both levels with and without the change, the scan flush of every chain (4
in the slice, 28 at the top, 1,712 cycles), flat timing across both levels
with every slice budget held in the four placements, the clock-tree reports,
the DC current density (worst 0.482 of the limit in the slice, 0.515 after the
change, 0.456 at the top), the floorplan checks (56.1%; slice chains of at
most 565 flops, twelve top chains of at most 561, 20 um channels), the spare
check (every register within 187.2 um of a spare of each kind in the slice,
165.3 um at the top), the strict antenna check (no item in the slice; at the
top 16 items, the worst ratio 202.6, none over 220) and the electrical
reports (at the top 7,968 input pins over 0.5 ns of slew at the slow corner,
10 over 1.0 ns and none over 1.25 ns).

| target | specification | measured | run |
|---|---|---|---|
| cycles per sustained 8+2 unit | at most 600 | 590 | R20 |
| drain latency, uncontended | at most 12 cycles | 11 | R20 |
| throughput at OUT_DEPTH 4, 8, 12 | unchanged | 590, 590, 590 (`make throughput` in R20's clone) | R20 |
| slice utilization at floorplan | 56% | 56.1% | R20 |
| slice setup / hold slack, all corners and modes | 0 or more | +0.170 / +0.040 ns; after the late change +0.001 / +0.031 ns | R20 |
| top setup / hold slack, all corners and modes | 0 or more | +0.168 / +0.048 ns; after the late change +0.205 / +0.049 ns | R20 |
| flat setup / hold slack across both levels | 0 or more | +0.168 / +0.048 ns; after the late change +0.001 / +0.048 ns | R20 |
| slice port budgets in all four placements | hold | all hold; least margin +0.106 ns (`u_slice1` `res_data[34]`, minimum, fast corner), +0.109 ns after the late change | R20 |
| slice IR drop | 1.5% | 0.25%, 0.25% after the late change | R20 |
| top IR drop | 1.5% | 0.55%, 0.55% after the late change | R20 |
| slice DRC, LVS | clean | clean, before and after the late change | R20 |
| top DRC, LVS, antennas | clean | clean, before and after the late change (the kit's deck with its extra rules, LVS with the slices as black boxes signed off on their own) | R20 |
| late change: instances added, removed, resized or moved | at most 2% of 12,069 (241) | 214 added (165 of the detector, 16 at the SRAM column's end, 33 beside far drivers), none removed, resized or moved; the top's round after it resized 1 cell | R20 |
| die outline, ratio about 1.3 | fixed at RTL freeze | 2,591.04 x 2,003.40 um, 1.29; slice 1,066.56 x 850.50 um | R17, R20 |
| channels between stacked slices | at most 40 um | 20 um | R20 |
| slice cells | about 15,000 (first estimate) | 13,142 synthesized, 18,128 placed | R20 |
| top's own cells | 17,000 (first estimate), 39,000 (corrected plan) | 39,022 synthesized (30,431 logic cells), 47,826 placed | R20 |
| block power, workload at the typical corner | no target | 322.0 mW, of which 233.1 mW in the four slices | R20 |
| line and branch coverage | 90% | 100% and 100% (slice), 100% and 99.4% (top) | R20 |

The late change leaves the slice 0.001 ns of setup slack, on the path from
`c2_use_last` to `drain_out0[20]`, which had +0.247 ns as signed off
(integration notes, Late change). It passes, but a later change near the C2
registers has no setup margin left there.

The hand-off views of both levels, as signed off and after the late change,
were built by `make handoff` (GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and the SDC of each mode) from R20's databases.
`runs/signoff.csv` holds the figures of R20's four `--record` sign-offs.

The top's rtl check does not prove 6 of its compare points:
`u_ctx.g_entry[0..3].op[3]` and `u_egress.entry_op[0..1][3]`. It covers them
with random cycles only. These registers have no reset and take a constant only
from their first load, so induction does not close on them (specification,
Descriptors and units).

### Release 1.0

Release 1.0 is the design made by the flow at commit d9a55f0; the commits
after it add records only. R13 (`runs/index.rst`) built it with one `make
-j3 signoff THREADS=8` on a fresh clone of commit 1ee8a3d with an empty build
folder, and every level, from the sources to GDS, came out figure for figure
as in R10 (the slice) and R12 (the top). Every figure below names its run.

| configuration | `make signoff` (`--record`) | `--release` | run |
|---|---|---|---|
| `rpe_slice` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | R13 |
| `rpe_slice_eco` (after the late change) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | R13 |
| `pacaya_rpe` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | R13 |
| `pacaya_rpe_eco` (closed again after the late change) | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 32 passed | R13 |

Release 1.0 is signed off at both levels, before and after the late change:
all four configurations pass `signoff run` and `signoff run --release` in
R13. Every own check of R13 passes (the lines of `scripts/own_checks.txt`,
each run by hand in its build folder as soon as its inputs existed; the
`own-checks` target that ends `make signoff` runs them again, and had passed
19 of its 22 lines, none failed, when this record was written): flat timing across both levels with
every slice budget holding in the four placements, before and after the late
change, the scan flush of every chain, the four-state reset check, the DC
current density, the floorplan checks and the strict antenna check. R13 ran
under the earlier locked limits, whose planned slice size of 30,000 cells was
twice the requirements' estimate; that row of the pending list is gone, since
the limits now locked plan the slice at 15,000 cells. Its RTL freeze was
commit d05d71f, at a staging depth of 12, and the late change is the patch in `eco/`.

| target | specification | measured | run |
|---|---|---|---|
| cycles per sustained 8+2 unit | at most 600 | 590 | R04, R13 |
| drain latency, uncontended | at most 12 cycles | 11 | R04, R13 |
| throughput at OUT_DEPTH 4, 8, 12 | unchanged | 590, 590, 590 | R04 |
| slice utilization at floorplan | 56% | 56.0% | R13 |
| slice setup / hold slack, all corners and modes | 0 or more | +0.119 / +0.080 ns, after the late change +0.097 / +0.080 ns | R13 |
| top setup / hold slack, all corners and modes | 0 or more | +0.115 / +0.045 ns, after the late change +0.115 / +0.045 ns | R13 |
| flat setup / hold slack across both levels | 0 or more | +0.115 / +0.045 ns; after the late change +0.097 / +0.045 ns | R13 |
| slice port budgets in all four placements | hold | all hold, least margin +0.015 ns (u_slice2 res_data[8], minimum), +0.016 ns after the late change; in R10, before the top padded slice inputs, three inputs missed by up to 0.025 ns | R13, R10 |
| slice IR drop | 1.5% | 0.21% | R13 |
| top IR drop | 1.5% | 0.64% (0.85% with the slice) | R13 |
| slice DRC, LVS | clean | clean, before and after the late change | R13 |
| top DRC, LVS, antennas | clean | clean, before and after the late change | R13 |
| late change: instances added, removed, resized or moved | at most 2% of 13,935 (278) | 167 (166 added, 1 resized) | R13 |
| die outline, ratio about 1.3 | fixed at RTL freeze | 2,688.00 x 2,067.66 um, 1.30; slice 1,115.04 x 892.08 um | R08, R13 |
| channels between stacked slices | at most 40 um | 20 um | R08 |
| slice cells | about 15,000 (first estimate) | 15,136 synthesized, 20,476 placed | R13 |
| top's own cells | 17,000 (first estimate), 39,000 (corrected plan) | 38,974 synthesized, 44,563 routed | R08 |
| line and branch coverage | 90% | 100% and 100% (slice), 100% and 99.4% (top) | R13 |

For release 1.0 the hand-off views were built from R13's databases, and
`runs/signoff.csv` at commit 5ffb370 holds the figures of R13's four
sign-offs.

Release 1.0 can still be rebuilt: check out commit 5ffb370, whose design is
that of d9a55f0, and run `make -j3 signoff THREADS=8`.

## Layout

```
rtl/            SystemVerilog, one module per file; rpe_pkg.sv holds OUT_DEPTH and the chain counts
tb/             self-checking top-level testbench (ten runs, twelve with the late change)
model/          Python reference model; tests/test_model.py tests it
eco/            the late change as RTL, model and testbench patches, applied to a copy in build/eco/src
tests/          model tests, throughput script, generated cases, fault inputs of the own checks
constraints/    SDC for each level and mode (func, shift)
flow/           OpenROAD-flow-scripts configurations and hooks of both levels, the repair and ECO stages
scripts/        own checks: floorplan targets, scan flush, four-state reset, current density, flat timing, antenna ratios; report excerpts
signoff/        sign-off configurations and the locked limits
designs/        sign-off design files of the slice and of the late change
runs/           run table, records, layout pictures
doc/            specification, interface, review table, integration notes
```

## Tools

The project needs the installed tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with pytest,
and `signoff`, the sign-off command that judges every level. Only a
`signoff run` that ends in SIGNOFF PASS is a sign-off.

## Test command

`make ci` is the test command of the continuous integration (`.ci/run` installs
what it needs and calls it). It runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels and `--only lock,design,bench`
on the patched slice of the late change, the slice flow through global placement
with its constraint, placement, supply and floorplan checks, and `signoff run
--early` at both levels.

`make -j3 signoff` rebuilds every level from the sources to GDS and signs each
off (with `-j3` the top starts beside the slice's sign-off and late change; Status
gives the duration of R20, which ran it at 10 threads on this machine's 15
cores): the slice and its repair stage on the routed layout
(`flow/common/repair_routed.sh`, two rounds), its views, the top and its repair
stage (four rounds, the last two of which only resize, give early port
registers clock buffers of their own, and then pad slice inputs and outputs
to their minimum budgets, `flow/pacaya_rpe/budget_pad.tcl`; every round also wires again the nets
that `flow/common/net_mend.tcl` finds), then the late change on the slice
(`flow/rpe_slice/eco.sh`), its views and the top closed again with them in
one more such round. `signoff run` judges
`rpe_slice`, `pacaya_rpe`, `rpe_slice_eco` and `pacaya_rpe_eco`, and `make
own-checks` runs every line of `scripts/own_checks.txt`: the four-state reset
check, the scan flush of every chain, flat timing across both levels, the DC
current density of every supply segment, the floorplan targets and the antenna
ratios of each GDS under a stricter reading of the kit's deck
(`scripts/checks/antenna_strict.py`, which counts no diode that only a higher
metal joins, against a bar of 220), before and after the late change. `make handoff` writes the hand-off views of both levels,
as signed off and after the late change, into `build/handoff`: GDS, LEF, Liberty
(slow, typical and fast, each written in a session with one corner loaded),
netlist, SPEF and the SDC of each mode. Other targets: `make slice-place`, `make
top-place`, `make throughput`, `make cases`.

## Surviving mutants

The draws of `signoff run --only mutants` on the committed RTL leave these
survivors (top: 28 of 30 caught, 18 of 20 in control logic; slice: 30 of 30
and 17 of 20; slice with the late change: 30 of 30 and 17 of 20; runs R17, and the same survivors at both levels in R18 and R20).
No mutant of the late change's own logic survived. Each changes no behaviour at the ports, for the reason given,
so no test can catch it.

| level, number | change | why no port shows it |
|---|---|---|
| top 9 | the engine side's captured register select loses its reset | every request loads it at capture, one cycle before the access, and only an access uses it |
| top 13 | the crossing's edge detector fires during a clear | the request it raises is blocked while the clear lasts (at least 12 cycles of the other side), and the word it captures is overwritten before any access reads it |
| top 91, slice 94, 97, 105, slice with the late change 93, 97, 107 | the merge select acts on a drain | a drain writes only zero into a word that it has just marked unwritten, and its rebuild multiply uses the old values; the next accumulate of that word takes zero as its old value |
| top 96 | the slice's `c2_valid` loses its reset | the synchronized reset spans at least one clock edge, at which `c2_valid` loads the cleared `c1_valid` |
