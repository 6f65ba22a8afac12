# Pacaya-RPE

Pacaya-RPE is the RAID-6 parity and data-integrity engine of the storage
controller. It takes T10-protected strips on a 256-bit AXI4-Stream, checks and
strips their protection tuples, accumulates P and Q parity of up to four open
stripe units in GF(2^8), and drains a unit as P and Q, as a verify result, or
as the two lost strips of a two-erasure rebuild, with regenerated tuples on a
second 256-bit stream. It is built in IHP SG13G2 at 133 MHz as four placements
of one hardened parity slice (`rpe_slice`, four two-port SRAMs each) inside the
top `pacaya_rpe`.

![routed top](runs/pacaya_rpe_routed.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of its plan in `doc/design_review.rst`.
`doc/integration.rst` holds the notes for chip integration.

## Status

Both levels pass their full sign-off: `rpe_slice` (SIGNOFF PASS, runs R05
and R07) and `pacaya_rpe` after the repair stage on its routed layout
(SIGNOFF PASS, run R07). The design as a whole is **not signed off** yet.
Flat timing across both levels meets setup and hold, but the minimum budget
margins of `u_slice1` miss by up to 0.237 ns, because the top's clock tree
reaches that slice about 0.5 ns ahead of the other three. The late change
(verify nonzero detection) has not been started. RTL freeze is at commit
d05d71f. The open items, with their figures, are in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| cycles per sustained 8+2 unit | at most 600 | 590 | R04 |
| drain latency, uncontended | at most 12 cycles | 11 | R04 |
| throughput at OUT_DEPTH 4, 8, 12 | unchanged | 590, 590, 590 | R04 |
| slice utilization at floorplan | 56% | 56.0% | R02 |
| slice setup / hold slack, all corners and modes | 0 or more | +0.215 / +0.047 ns | R05 |
| top setup / hold slack, all corners and modes | 0 or more | +0.101 / +0.053 ns | R07 |
| flat setup / hold slack across both levels | 0 or more | +0.101 / +0.042 ns | R07 |
| slice port budgets in all four placements | hold | three placements hold; `u_slice1` misses its minimum margins by 0.237 ns | R07 |
| slice IR drop | 1.5% | 0.26% | R05 |
| top IR drop | 1.5% | 0.67% (VDD), 0.65% (VSS) | R07 |
| slice DRC, LVS | clean | clean | R05 |
| top DRC, LVS, antennas | clean | clean | R07 |
| die outline, ratio about 1.3 | fixed at RTL freeze | 2,688.00 x 2,067.66 um, 1.30 | R06 |
| channels between stacked slices | at most 40 um | 20 um | R03, R06 |
| slice cells | about 15,000 | 15,140 (13,935 logic) | R01 |
| top's own cells | about 17,000 | 40,166 (31,404 logic) | R01 |
| line and branch coverage | 90% | 100% and 99.4% | R04 |

The runs are recorded in `runs/index.rst`; the figures come from the commit
named in each record, and `runs/signoff.csv` holds those of the last full
sign-off runs.

## Layout

```
rtl/            SystemVerilog, one module per file; rpe_pkg.sv holds OUT_DEPTH and the chain counts
tb/             self-checking top-level testbench (ten runs)
model/          Python reference model; tests/test_model.py tests it
tests/          model tests, throughput script, generated cases, fault inputs of the own checks
constraints/    SDC for each level and mode (func, shift)
flow/           OpenROAD-flow-scripts configurations and hooks of both levels
scripts/        own checks: floorplan targets, scan flush, four-state reset, current density
signoff/        sign-off configurations, the locked limits and the pending list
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
lock,design,bench,coverage,mutants` at both levels, the slice flow through global
placement with its constraint, placement, supply and floorplan checks, and
`signoff run --early` at both levels.

`make signoff` rebuilds both levels from the sources to GDS (slice, its
repair stage on the routed layout, its views, then the top and its repair
stage, `flow/common/repair_routed.sh`), runs `signoff`
on each, and runs the own checks (`make own-checks`): the four-state reset
check, the scan flush of every chain, flat timing across both levels, the DC
current density of every supply segment and the floorplan targets. `make
handoff` copies the hand-off views into `build/handoff`: the GDS of both
levels, the LEF and Liberty (slow, typical, fast) of both levels, both
netlists and SPEF, and the SDCs. Each Liberty view is written in a session of
its own with one corner loaded (`make top-views` for the top). Other targets:
`make slice-place`, `make top-place`, `make throughput`, `make cases`.

## Surviving mutants

The draws of `signoff run --only mutants` on the committed RTL leave these
survivors (top: 29 of 30 caught, 18 of 20 in control logic; slice: 30 of 30
and 17 of 20). Each changes no behaviour at the ports, for the reason given,
so no test can catch it.

| level, number | change | why no port shows it |
|---|---|---|
| top 13 | the crossing's edge detector fires during a clear | the request it raises is blocked while the clear lasts (at least 12 cycles of the other side), and the word it captures is overwritten before any access reads it |
| top 91, slice 95, 98, 106 | the merge select acts on a drain | a drain writes only zero into a word that it has just marked unwritten, and its rebuild multiply uses the old values; the next accumulate of that word takes zero as its old value |
| top 96 | the slice's `c2_valid` loses its reset | the synchronized reset spans at least one clock edge, at which `c2_valid` loads the cleared `c1_valid` |
