THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS)
SLICE_CONFIG = $(CURDIR)/flow/rpe_slice/config.mk
TOP_CONFIG = $(CURDIR)/flow/pacaya_rpe/config.mk
SLICE_WORK = $(CURDIR)/build/flow/rpe_slice
TOP_WORK = $(CURDIR)/build/flow/pacaya_rpe
CI_WORK = $(CURDIR)/build/flow/ci
TOP_SYNTH_WORK = $(CURDIR)/build/flow/ci_top
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/rpe_slice/base
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/pacaya_rpe/base

.PHONY: ci model-test bench early checks cases throughput \
	slice-place slice-views top-place top-synth clean

# the test command of the continuous integration
ci: model-test bench ci-place early
	@echo "ci: all steps passed"

model-test:
	python3 -m pytest -q

cases:
	python3 -m model.gen_cases

# bench, coverage of the draw of mutants, at both levels
bench:
	signoff run signoff/pacaya_rpe.toml --only lock,design,bench,mutants --out build/signoff/ci_pacaya_rpe -j $(THREADS)
	signoff run signoff/rpe_slice.toml --only lock,design,bench,mutants --out build/signoff/ci_rpe_slice -j $(THREADS)

throughput:
	python3 tests/throughput.py

# rpe_slice from RTL through global placement, with the constraint and floorplan checks
ci-place:
	WORK_HOME=$(CI_WORK) NUM_CORES=$(THREADS) flow/ci_place.sh

top-synth: ci-place
	flow/rpe_slice/views.sh $(CI_WORK)
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_SYNTH_WORK) synth

early: ci-place top-synth
	signoff run signoff/rpe_slice.toml --early $(CI_WORK)/results/ihp-sg13g2/rpe_slice/base/3_place.odb --out build/signoff/early_rpe_slice -j $(THREADS)
	signoff run signoff/pacaya_rpe.toml --early $(TOP_SYNTH_WORK)/results/ihp-sg13g2/pacaya_rpe/base/1_2_yosys.v --out build/signoff/early_pacaya_rpe -j $(THREADS)

slice-place:
	$(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) place

slice-views: slice-place
	flow/rpe_slice/views.sh $(SLICE_WORK)

top-place: slice-views
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) place

clean:
	rm -rf build/flow build/signoff
