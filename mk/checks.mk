SIGNOFF_JOBS ?= $(NUM_CORES)

# CI stops at placement, so the top takes the placed partition's abstract
ci ci-function ci-place ci-early ci-floorplan: export PORT_VIEWS = build/sch_port/abstract
ci_out = build/ci

.PHONY: ci ci-function ci-place ci-early ci-floorplan

ci: ci-floorplan
	@echo "make ci: every step passed"

# testbench, mutants and design description at both levels
ci-function:
	signoff run signoff/sch_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(ci_out)/sch_port.function
	signoff run signoff/sch_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(ci_out)/sch_top.function
	$(MAKE) --no-print-directory xcheck xcheck-self-test

# partition through placement, then its constraints, macros and supplies on the placed database
ci-place: ci-function
	$(MAKE) --no-print-directory place-port
	mkdir -p $(ci_out)
	LEVEL=sch_port INPUT=build/sch_port/place.odb CORNER=ss \
	  $(OPENROAD) -log $(ci_out)/check_placed.log scripts/check_placed.tcl
	$(MAKE) --no-print-directory scan-sim-port

# constraints of every level in every mode and corner, the top with the partition's views
ci-early: ci-place
	$(MAKE) --no-print-directory abstract-port synth-top
	signoff run signoff/sch_port.toml --early build/sch_port/place.odb -j $(SIGNOFF_JOBS) --out $(ci_out)/sch_port.early
	signoff run signoff/sch_top.toml -D views=build/sch_port/abstract --early build/sch_top/synth.v -j $(SIGNOFF_JOBS) --out $(ci_out)/sch_top.early

# floorplan and scan targets on both placed levels, and the deliberate faults that the check must catch
ci-floorplan: ci-early
	$(MAKE) --no-print-directory place-top
	openroad -python -no_init -exit scripts/check_floorplan.py
	openroad -python -no_init -exit scripts/check_floorplan.py --self-test
