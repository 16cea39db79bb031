# every level from its sources to the GDS, the hand-off views, then the whole sign-off run of each
# level and the own checks on what it signed. Each level's final database comes from its ECO stage
# (threshold swaps in place on the routed database, built through gds-port and gds-top).
# cores for the partition's whole sign-off run, which goes beside the top's build, and for the
# top's, which runs alone (S16 ran at 10 in 60 minutes)
SIGNOFF_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 10

# The partition's whole sign-off run goes beside the top's build, which needs only the partition's
# views: in series the steps took about 7 to 9 hours.
signoff_port_build = gds-port views-port latency-port handoff-port
signoff_top_build = gds-top views-top handoff-top
# the own checks (OWN_JOBS side by side), then their self-tests beside the simulations
signoff_own_first = own-checks
signoff_own_beside = own-self-tests
signoff_own_rest = scan-sim-routed xcheck xcheck-self-test port-flush-test

.PHONY: signoff signoff-port signoff-top scan-sim-routed

# A failed step is listed and the remaining steps still run; make signoff then fails. Each step's
# result and time go to build/signoff/steps.txt.
signoff:
	MAKE="$(MAKE) --no-print-directory" flow/signoff_all.sh "$(signoff_port_build)" "$(signoff_top_build)" \
	  "$(signoff_own_first)" "$(signoff_own_beside)" "$(signoff_own_rest)"

# Each level's run applies the release bars, under which nothing may be open and the run's main
# figures must lie within 2% of runs/signoff.csv. After a change that moves the figures, the record
# is written by a whole run without the release bars: make signoff SIGNOFF_FLAGS=--record, then
# commit runs/signoff.csv. Only SIGNOFF PASS counts here.
SIGNOFF_FLAGS ?= --release
signoff_jobs_port = $(SIGNOFF_JOBS)
signoff_jobs_top = $(SIGNOFF_TOP_JOBS)
signoff-port signoff-top: signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$(level_$*).toml -j $(signoff_jobs_$*) $(SIGNOFF_FLAGS) | tee build/signoff/$(level_$*).log
	grep -q '^SIGNOFF PASS' build/signoff/$(level_$*).log

# scan shift through the routed levels
scan-sim-routed:
	$(MAKE) --no-print-directory scan-sim SCAN_PORT_DB=build/sch_port/final.odb SCAN_TOP_DB=build/sch_top/final.odb
