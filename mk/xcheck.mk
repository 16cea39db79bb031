.PHONY: xcheck xcheck-self-test

# four-state simulation of the top on Icarus
xcheck:
	scripts/xcheck.sh

xcheck-self-test:
	scripts/xcheck.sh --self-test
