# every level from its sources to the GDS, the hand-off views, then the whole sign-off run of each
# level and the own checks on what it signed. Each level's final database comes from its ECO stage
# (threshold swaps in place on the routed database, built through gds-port and gds-top).
# cores for each whole sign-off run
SIGNOFF_JOBS ?= 8

# The partition's whole sign-off run goes beside the top's build, which needs only the partition's
# views: in series the steps took about 7 to 9 hours.
signoff_port_build = gds-port views-port latency-port handoff-port
signoff_top_build = gds-top views-top handoff-top
signoff_own = own-checks own-self-tests scan-sim-routed xcheck xcheck-self-test

.PHONY: signoff signoff-port signoff-top scan-sim-routed

# A failed step is listed and the remaining steps still run; make signoff then fails. Each step's
# result and time go to build/signoff/steps.txt.
signoff:
	MAKE="$(MAKE) --no-print-directory" flow/signoff_all.sh "$(signoff_port_build)" "$(signoff_top_build)" "$(signoff_own)"

# Sign-off says OPEN, with exit 0, when every failure is on the pending list; only PASS counts here.
signoff-port signoff-top: signoff-%:
	mkdir -p build/signoff
	signoff run signoff/$(level_$*).toml -j $(SIGNOFF_JOBS) --record | tee build/signoff/$(level_$*).log
	grep -q '^SIGNOFF PASS' build/signoff/$(level_$*).log

# scan shift through the routed levels
scan-sim-routed:
	$(MAKE) --no-print-directory scan-sim SCAN_PORT_DB=build/sch_port/final.odb SCAN_TOP_DB=build/sch_top/final.odb
