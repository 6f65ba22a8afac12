THREADS ?= 8
# the flow's own makefile runs one step at a time
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS)
SLICE_CONFIG = $(CURDIR)/flow/rpe_slice/config.mk
TOP_CONFIG = $(CURDIR)/flow/pacaya_rpe/config.mk
SLICE_WORK = $(CURDIR)/build/flow/rpe_slice
TOP_WORK = $(CURDIR)/build/flow/pacaya_rpe_final
CI_WORK = $(CURDIR)/build/flow/ci
TOP_SYNTH_WORK = $(CURDIR)/build/flow/ci_top
SLICE_FINAL = $(SLICE_WORK)/results/ihp-sg13g2/rpe_slice/repair
TOP_FINAL = $(TOP_WORK)/results/ihp-sg13g2/pacaya_rpe/repair

.PHONY: ci model-test bench early cases throughput ci-place top-synth \
	slice-place slice-gds slice-views top-place top-gds top-views signoff slice-signoff top-signoff \
	own-checks handoff clean

# the test command of the continuous integration
ci: model-test bench ci-place early
	@echo "ci: all steps passed"

model-test:
	python3 -m pytest -q

cases:
	python3 -m model.gen_cases

# bench, coverage and the draw of mutants, at both levels
bench:
	signoff run signoff/pacaya_rpe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pacaya_rpe -j $(THREADS)
	signoff run signoff/rpe_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rpe_slice -j $(THREADS)

throughput:
	python3 tests/throughput.py

# rpe_slice from RTL through global placement, with the constraint and floorplan checks
ci-place:
	WORK_HOME=$(CI_WORK) NUM_CORES=$(THREADS) flow/ci_place.sh

top-synth: ci-place
	flow/common/views.sh rpe_slice $(CI_WORK)
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_SYNTH_WORK) synth

early: ci-place top-synth
	signoff run signoff/rpe_slice.toml --early $(CI_WORK)/results/ihp-sg13g2/rpe_slice/base/3_place.odb --out build/signoff/early_rpe_slice -j $(THREADS)
	signoff run signoff/pacaya_rpe.toml --early $(TOP_SYNTH_WORK)/results/ihp-sg13g2/pacaya_rpe/base/1_2_yosys.v --out build/signoff/early_pacaya_rpe -j $(THREADS)

slice-place:
	$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) place

# clock tree, routing and GDS, then the repair stage on the routed layout
slice-gds:
	$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) finish
	THREADS=$(THREADS) flow/common/repair_routed.sh rpe_slice $(SLICE_WORK)

slice-views: slice-gds
	flow/common/views.sh rpe_slice $(SLICE_WORK)

top-place: slice-views
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) place

top-gds: slice-views
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) finish
	THREADS=$(THREADS) flow/common/repair_routed.sh pacaya_rpe $(TOP_WORK)

top-views: top-gds
	flow/common/views.sh pacaya_rpe $(TOP_WORK)

# every level from its sources to GDS, the sign-off of each, and the own checks
# with make -j2 the slice's sign-off runs beside the top's flow
signoff: slice-signoff top-signoff
	$(MAKE) own-checks

slice-signoff: slice-gds
	signoff run signoff/rpe_slice.toml --out build/signoff/rpe_slice -j $(THREADS)

top-signoff: top-gds
	signoff run signoff/pacaya_rpe.toml --out build/signoff/pacaya_rpe -j $(THREADS)

own-checks:
	python3 scripts/sim/reset_xcheck.py
	python3 scripts/sim/reset_xcheck.py --top rpe_slice
	python3 scripts/sim/scan_flush.py $(TOP_FINAL)/6_final.v $(SLICE_FINAL)/6_final.v --top pacaya_rpe
	python3 scripts/sim/scan_flush.py $(SLICE_FINAL)/6_final.v --top rpe_slice
	python3 scripts/timing/flat_sta.py --top-run build/signoff/pacaya_rpe --slice-run build/signoff/rpe_slice
	python3 scripts/power/current_density.py build/signoff/rpe_slice/ir/*.current.csv --odb $(SLICE_FINAL)/6_final.odb
	python3 scripts/power/current_density.py build/signoff/pacaya_rpe/ir/*.current.csv --odb $(TOP_FINAL)/6_final.odb
	python3 scripts/checks/floorplan_check.py --config $(SLICE_CONFIG) --results $(SLICE_FINAL)
	python3 scripts/checks/floorplan_check.py --config $(TOP_CONFIG) --results $(TOP_FINAL)

# hand-off views for chip integration
handoff: signoff top-views
	mkdir -p build/handoff
	cp $(SLICE_FINAL)/6_final.gds build/handoff/rpe_slice.gds
	cp $(TOP_FINAL)/6_final.gds build/handoff/pacaya_rpe.gds
	cp build/views/rpe_slice.lef build/views/rpe_slice_*.lib build/handoff/
	cp build/views/pacaya_rpe.lef build/views/pacaya_rpe_*.lib build/handoff/
	cp $(SLICE_FINAL)/6_final.v build/handoff/rpe_slice.v
	cp $(TOP_FINAL)/6_final.v build/handoff/pacaya_rpe.v
	cp $(SLICE_FINAL)/6_final.spef build/handoff/rpe_slice.spef
	cp $(TOP_FINAL)/6_final.spef build/handoff/pacaya_rpe.spef
	cp constraints/*.sdc build/handoff/

clean:
	rm -rf build/flow build/signoff build/views build/handoff
