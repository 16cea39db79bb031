# CI stops at placement, so the top takes the placed partition's abstract
ci_targets = ci ci-function-port ci-function-top ci-mutants-port ci-mutants-top ci-xcheck \
  ci-synth-top ci-place-port ci-abstract ci-check-placed ci-scan-port ci-early-port ci-early-top \
  ci-place-top ci-floorplan ci-floorplan-self-test
$(ci_targets): export PORT_VIEWS = build/sch_port/abstract
ci_out = build/ci

.PHONY: $(ci_targets)

# Thread shares of the CI machine's 15 cores (run C2). The placement chain runs on one thread for
# most of its time, so it takes 3. The mutant runs take 3 and 5, which ends both about 30 minutes in,
# and the single-thread steps beside them run at most 4 at a time.
CI_FLOW_THREADS ?= 3
CI_MUTANT_JOBS_PORT ?= 3
CI_MUTANT_JOBS_TOP ?= 5
CI_CHECK_THREADS ?= 1
mutant_jobs_port = $(CI_MUTANT_JOBS_PORT)
mutant_jobs_top = $(CI_MUTANT_JOBS_TOP)

ci: ci-function-port ci-function-top ci-mutants-port ci-mutants-top ci-xcheck ci-check-placed \
  ci-scan-port ci-early-port ci-early-top ci-floorplan ci-floorplan-self-test
	@echo "make ci: every step passed"

# testbench and coverage at both levels, then the mutants on the passing testbench with the same share
ci-function-port ci-function-top: ci-function-%:
	signoff run signoff/$(level_$*).toml --only lock,design,bench,coverage -j $(mutant_jobs_$*) \
	  --out $(ci_out)/$(level_$*).function

ci-mutants-port ci-mutants-top: ci-mutants-%: ci-function-%
	signoff run signoff/$(level_$*).toml --only mutants -j $(mutant_jobs_$*) --out $(ci_out)/$(level_$*).mutants

# both runs write build/xcheck/run, so they go one after the other
ci-xcheck:
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-self-test

# placement chain: each step below starts once the flow steps that it reads are built, so that no
# two sub-makes build the same stage
ci-place-port:
	$(MAKE) --no-print-directory place-port NUM_CORES=$(CI_FLOW_THREADS)

ci-synth-top:
	$(MAKE) --no-print-directory synth-top NUM_CORES=$(CI_CHECK_THREADS)

# three corners at once, one thread each
ci-abstract: ci-place-port
	$(MAKE) --no-print-directory abstract-port NUM_CORES=1

ci-place-top: ci-synth-top ci-abstract
	$(MAKE) --no-print-directory place-top NUM_CORES=$(CI_FLOW_THREADS)

# the partition's constraints, macros and supplies on its placed database, and its scan shift
ci-check-placed: ci-place-port
	mkdir -p $(ci_out)
	LEVEL=sch_port INPUT=build/sch_port/place.odb CORNER=ss \
	  openroad -exit -no_init -threads $(CI_CHECK_THREADS) -log $(ci_out)/check_placed.log scripts/check_placed.tcl

ci-scan-port: ci-place-port
	$(MAKE) --no-print-directory scan-sim-port SCAN_THREADS=$(CI_CHECK_THREADS)

# constraints of every level in every mode and corner, the top with the partition's abstract
ci-early-port: ci-place-port
	signoff run signoff/sch_port.toml --early build/sch_port/place.odb -j $(CI_CHECK_THREADS) --out $(ci_out)/sch_port.early

ci-early-top: ci-synth-top ci-abstract
	signoff run signoff/sch_top.toml -D views=build/sch_port/abstract --early build/sch_top/synth.v \
	  -j $(CI_CHECK_THREADS) --out $(ci_out)/sch_top.early

# floorplan and scan targets on both placed levels, and the deliberate faults that the check must catch
ci-floorplan: ci-place-top
	openroad -python -no_init -exit scripts/check_floorplan.py --port build/sch_port/place.odb --top build/sch_top/place.odb

ci-floorplan-self-test: ci-place-top
	openroad -python -no_init -exit scripts/check_floorplan.py --port build/sch_port/place.odb \
	  --top build/sch_top/place.odb --self-test
