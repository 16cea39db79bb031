.PHONY: xcheck xcheck-self-test xcheck-eco xcheck-eco-self-test

# four-state simulation of the top on Icarus
xcheck:
	scripts/xcheck.sh

xcheck-self-test:
	scripts/xcheck.sh --self-test

# the same on the ECO's sources
xcheck-eco: eco-src
	XCHECK_DESIGN=designs/sch_top_eco.json scripts/xcheck.sh

xcheck-eco-self-test: eco-src
	XCHECK_DESIGN=designs/sch_top_eco.json scripts/xcheck.sh --self-test
