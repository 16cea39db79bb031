include = "signoff/sch_port.limits.toml"
design = "designs/sch_port.json"

[files]
synth = "build/sch_port/synth.v"
odb = "build/sch_port/final.odb"
gds = "build/sch_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sch_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_port.shift.sdc"]

# the top's SRAMs, which the testbench around the partition needs
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# port budgets, functional
[[timing.port]]
name = ["req_*", "gcl_rdata", "time_*"]
modes = ["func"]
input_ns = [0.030, 0.750]

[[timing.port]]
name = ["req_hold", "gnt_*", "gcl_en", "gcl_we", "gcl_addr", "gcl_wdata"]
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["mac_status_*"]
modes = ["func"]
input_ns = [0.030, 4.840]

[[timing.port]]
name = ["mac_hold"]
modes = ["func"]
output_ns = [0.0, 4.840]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.030, 7.800]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 7.800]

# port budgets, shift
[[timing.port]]
name = ["req_*", "gcl_rdata", "time_*"]
modes = ["shift"]
input_ns = [0.030, 6.000]

[[timing.port]]
name = ["req_hold", "gnt_*", "gcl_en", "gcl_we", "gcl_addr", "gcl_wdata"]
modes = ["shift"]
output_ns = [0.0, 6.000]

[[timing.port]]
name = ["mac_status_*", "ring_in_*", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.030, 7.800]

[[timing.port]]
name = ["mac_hold", "ring_out_*", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 7.800]

# drive and load of every port in both modes
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the floorplan database, after synthesis"

# mac status fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_status_fifo.write_gray", "u_status_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_status_fifo.g_entry*.word"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"

# port state and preemption hold
[[crossing]]
scheme = "synchroniser"
from = ["u_status_fifo.port_ready", "mac_empty", "u_control.u_gate_engine.hold_request"]
reason = "levels: the port side's ready flag, the MAC's transmit path empty, and the gate engine's hold request"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_node.request", "u_control.u_ring_node.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between a ring node and the core"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.held_write", "u_control.u_ring_node.held_address", "u_control.u_ring_node.held_data", "u_control.u_ring_node.read_data_held"]
reason = "access and read data held stable from before the request or acknowledge rises until after it is seen"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each domain"

# the core domain's reset state, which the ring node takes through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_second"]
modes = ["func"]
reason = "the core reset synchronizer's output is a level that the ring node's core-ready synchronizer samples"

# The flush that ends when the port comes up again, before the table is empty: the partition's flush
# test at a depth of 48 and the testbench's short port reset must fail on it.
[[fault]]
name = "flush_ends_with_reset"
patch = "tests/faults/flush_ends_with_reset.patch"
command = "make port-flush-test"
says = "PORT FLUSH FAIL"

[[fault]]
name = "flush_ends_with_reset_bench"
patch = "tests/faults/flush_ends_with_reset.patch"
fails = "bench"
