SCAN_PORT_DB ?= build/sch_port/place.odb
SCAN_TOP_DB ?= build/sch_top/place.odb
SCAN_THREADS ?= 3

.PHONY: scan-sim scan-sim-port scan-sim-top

scan-sim: scan-sim-port scan-sim-top

# shift through every chain of the netlist, then through a copy with one chain broken, which must fail
scan-sim-port:
	python3 scripts/scan_sim.py sch_port --db $(SCAN_PORT_DB) --threads $(SCAN_THREADS)
	python3 scripts/scan_sim.py sch_port --db $(SCAN_PORT_DB) --threads $(SCAN_THREADS) --self-test

# the top links the partition's netlist into its eight copies
scan-sim-top:
	python3 scripts/scan_sim.py sch_top --db $(SCAN_TOP_DB) --port-db $(SCAN_PORT_DB) --threads $(SCAN_THREADS)
	python3 scripts/scan_sim.py sch_top --db $(SCAN_TOP_DB) --port-db $(SCAN_PORT_DB) --threads $(SCAN_THREADS) --self-test
