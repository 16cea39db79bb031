.PHONY: port-flush-test

# the partition at a table depth of 48 through seven port resets, each shorter than one core cycle
# per entry (tb/port_flush_tb.sv); prints PORT FLUSH PASS or PORT FLUSH FAIL
port-flush-test:
	tests/port_flush.sh
