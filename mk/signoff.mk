# every level from its sources to the GDS, the hand-off views, then the whole sign-off run of each
# level and the own checks on what it signed. Each level's final database comes from its ECO stage
# (threshold swaps in place on the routed database, built through gds-port and gds-top).
# cores for each whole sign-off run
SIGNOFF_JOBS ?= 8

signoff_build = gds-port views-port gds-top views-top handoff
signoff_runs = signoff-port signoff-top
signoff_own = own-checks own-self-tests scan-sim-routed xcheck xcheck-self-test

.PHONY: signoff signoff-port signoff-top scan-sim-routed

# A failed step is listed and the remaining steps still run; make signoff then fails.
signoff:
	@echo "make signoff at commit $$(git describe --always --dirty)"; \
	status=0; summary=""; \
	for step in $(signoff_build) $(signoff_runs) $(signoff_own); do \
	  echo "make signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; status=1; fi; \
	  summary="$$summary$$(printf '%-18s %s' $$step $$result)\n"; \
	done; \
	printf "\nmake signoff\n$$summary"; \
	if [ $$status = 0 ]; then echo "every step passed"; else echo "some steps failed"; fi; \
	exit $$status

# Sign-off says OPEN, with exit 0, when every failure is on the pending list; only PASS counts here.
signoff-port signoff-top: signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$(level_$*).toml -j $(SIGNOFF_JOBS) --record | tee build/signoff/$(level_$*).log
	grep -q '^SIGNOFF PASS' build/signoff/$(level_$*).log

# scan shift through the routed levels
scan-sim-routed:
	$(MAKE) --no-print-directory scan-sim SCAN_PORT_DB=build/sch_port/final.odb SCAN_TOP_DB=build/sch_top/final.odb
