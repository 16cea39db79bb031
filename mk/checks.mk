# CI stops at placement. The top is placed on the floorplanned partition's abstract, beside the
# partition's own placement, and its early run takes the placed partition's abstract.
ci_targets = ci ci-function-port ci-function-top ci-mutants-port ci-mutants-top ci-xcheck ci-port-flush \
  ci-synth-top ci-floorplan-port ci-place-port ci-floorplan-abstract ci-abstract ci-check-placed \
  ci-scan-port ci-scan-port-self-test ci-early-port ci-early-top ci-place-top ci-floorplan \
  ci-floorplan-self-test
$(ci_targets): export PORT_VIEWS = build/sch_port/abstract
ci-floorplan-abstract ci-place-top: export PORT_VIEWS = build/sch_port/floorplan_abstract
ci_out = build/ci

.PHONY: $(ci_targets)

# Thread shares of the CI machine's 15 cores (runs C2 and C3). The partition's placement took a fifth
# longer on 2 threads and gains nothing beyond 3. The mutant runs take 5 and 6 of the other cores,
# which ends both before the partition's placement, and the top's chain on one thread ends before the
# partition's early run.
CI_FLOW_THREADS ?= 3
CI_TOP_THREADS ?= 1
CI_MUTANT_JOBS_PORT ?= 5
CI_MUTANT_JOBS_TOP ?= 6
CI_CHECK_THREADS ?= 1
CI_EARLY_JOBS ?= 3
mutant_jobs_port = $(CI_MUTANT_JOBS_PORT)
mutant_jobs_top = $(CI_MUTANT_JOBS_TOP)

ci: ci-function-port ci-function-top ci-mutants-port ci-mutants-top ci-xcheck ci-port-flush ci-check-placed \
  ci-scan-port ci-scan-port-self-test ci-early-port ci-early-top ci-floorplan ci-floorplan-self-test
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

# the partition's flush test with a full table of 48 entries
ci-port-flush:
	$(MAKE) --no-print-directory port-flush-test

# placement chains: each step below starts once the flow steps that it reads are built, so that no
# two sub-makes build the same stage
ci-floorplan-port:
	$(MAKE) --no-print-directory floorplan-port NUM_CORES=$(CI_FLOW_THREADS)

ci-place-port: ci-floorplan-port
	$(MAKE) --no-print-directory place-port NUM_CORES=$(CI_FLOW_THREADS)

ci-synth-top:
	$(MAKE) --no-print-directory synth-top NUM_CORES=$(CI_CHECK_THREADS)

ci-floorplan-abstract: ci-floorplan-port
	$(MAKE) --no-print-directory floorplan-abstract-port NUM_CORES=$(CI_TOP_THREADS)

ci-place-top: ci-synth-top ci-floorplan-abstract
	$(MAKE) --no-print-directory place-top NUM_CORES=$(CI_TOP_THREADS)

# three corners at once, one thread each, and the LEF that the top was placed on must be this one
ci-abstract: ci-place-port ci-floorplan-abstract
	$(MAKE) --no-print-directory abstract-port NUM_CORES=1
	cmp build/sch_port/floorplan_abstract/sch_port.lef build/sch_port/abstract/sch_port.lef

# the partition's constraints, macros and supplies on its placed database, and its scan shift
ci-check-placed: ci-place-port
	mkdir -p $(ci_out)
	LEVEL=sch_port INPUT=build/sch_port/place.odb CORNER=ss \
	  openroad -exit -no_init -threads $(CI_CHECK_THREADS) -log $(ci_out)/check_placed.log scripts/check_placed.tcl

# the shift and its self-test work in folders of their own, so they run side by side
ci-scan-port: ci-place-port
	python3 scripts/scan_sim.py sch_port --db build/sch_port/place.odb --threads $(CI_CHECK_THREADS)

ci-scan-port-self-test: ci-place-port
	python3 scripts/scan_sim.py sch_port --db build/sch_port/place.odb --threads $(CI_CHECK_THREADS) --self-test

# constraints of every level in every mode and corner, the top with the placed partition's abstract
ci-early-port: ci-place-port
	signoff run signoff/sch_port.toml --early build/sch_port/place.odb -j $(CI_EARLY_JOBS) --out $(ci_out)/sch_port.early

ci-early-top: ci-synth-top ci-abstract
	signoff run signoff/sch_top.toml -D views=build/sch_port/abstract --early build/sch_top/synth.v \
	  -j $(CI_EARLY_JOBS) --out $(ci_out)/sch_top.early

# floorplan and scan targets on both placed levels, and the deliberate faults that the check must catch
ci-floorplan: ci-place-port ci-place-top
	openroad -python -no_init -exit scripts/check_floorplan.py --port build/sch_port/place.odb --top build/sch_top/place.odb

ci-floorplan-self-test: ci-place-port ci-place-top
	openroad -python -no_init -exit scripts/check_floorplan.py --port build/sch_port/place.odb \
	  --top build/sch_top/place.odb --self-test
