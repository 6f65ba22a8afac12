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
SLICE_ECO = $(SLICE_WORK)/results/ihp-sg13g2/rpe_slice/eco
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/pacaya_rpe/eco
ECO_VIEWS = $(CURDIR)/build/views_eco

.PHONY: ci model-test bench early cases throughput ci-place top-synth \
	slice-place slice-gds slice-views top-place top-gds top-views signoff slice-signoff top-signoff \
	slice-eco slice-eco-views top-eco top-eco-views slice-eco-signoff top-eco-signoff own-checks handoff clean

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
	$(MAKE) eco-src
	signoff run signoff/rpe_slice_eco.toml --only lock,design,bench --out build/signoff/ci_rpe_slice_eco -j $(THREADS)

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

# the top's own views, from the database that make signoff built
top-views:
	flow/common/views.sh pacaya_rpe $(TOP_WORK)

# the late change on the signed-off slice, and the top closed again with its views
slice-eco: slice-gds eco-src
	THREADS=$(THREADS) flow/rpe_slice/eco.sh $(SLICE_WORK) build/eco/src

slice-eco-views: slice-eco
	VIEWS_VARIANT=eco flow/common/views.sh rpe_slice $(SLICE_WORK) $(ECO_VIEWS)

top-eco: top-gds slice-eco-views
	SLICE_VIEWS=$(ECO_VIEWS) SLICE_GDS=$(SLICE_ECO)/6_final.gds REPAIR_START=repair REPAIR_ROUNDS=eco REPAIR_SIZE_ONLY=1 \
	  THREADS=$(THREADS) flow/common/repair_routed.sh pacaya_rpe $(TOP_WORK) $(ECO_VIEWS)

top-eco-views:
	VIEWS_VARIANT=eco flow/common/views.sh pacaya_rpe $(TOP_WORK) $(ECO_VIEWS)

# every level from its sources to GDS, the sign-off of each, the late change and the own checks
# with make -j3 the top starts once the slice's views exist, beside the slice's sign-off and late change
signoff: slice-signoff top-signoff slice-eco-signoff top-eco-signoff
	$(MAKE) own-checks

slice-signoff: slice-gds
	signoff run signoff/rpe_slice.toml --out build/signoff/rpe_slice -j $(THREADS) --record

top-signoff: top-gds
	signoff run signoff/pacaya_rpe.toml --out build/signoff/pacaya_rpe -j $(THREADS) --record

slice-eco-signoff: slice-eco
	signoff run signoff/rpe_slice_eco.toml --out build/signoff/rpe_slice_eco -j $(THREADS) --record

top-eco-signoff: top-eco
	signoff run signoff/pacaya_rpe_eco.toml --out build/signoff/pacaya_rpe_eco -j $(THREADS) --record

# every own check runs, four at a time, and the target fails if any of them failed
own-checks:
	scripts/own_checks.sh

# hand-off views for chip integration, as signed off and after the late change, from the
# databases of the last make signoff
handoff: top-views top-eco-views
	rm -rf build/handoff
	flow/common/handoff.sh build/handoff/signed_off $(SLICE_FINAL) $(TOP_FINAL) build/views
	flow/common/handoff.sh build/handoff/late_change $(SLICE_ECO) $(TOP_ECO) $(ECO_VIEWS)

# the late change: the frozen sources copied and patched from eco/
.PHONY: eco-src
eco-src:
	mkdir -p build/eco
	eco/apply.sh build/eco/src

clean:
	rm -rf build/flow build/signoff build/views build/views_eco build/eco build/handoff
