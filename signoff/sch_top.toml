include = "signoff/sch_top.limits.toml"
design = "design.json"
patience = 3

# the routed partition's views; early runs take the placed partition's abstract
[vars]
views = "build/sch_port/views"

[files]
synth = "build/sch_top/synth.v"
odb = "build/sch_top/final.odb"
gds = "build/sch_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sch_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_top.shift.sdc"]

# macros
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sch_port"
lef = "$views/sch_port.lef"
gds = "build/sch_port/final.gds"
lib = { slow = "$views/sch_port_ss.lib", typical = "$views/sch_port_tt.lib", fast = "$views/sch_port_ff.lib" }

# chip pins in shift, where the tester drives and strobes them at the scan rate
[[timing.port]]
name = ["req_*", "time_*", "ring_in_*", "mac_status_*", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.030, 4.500]

[[timing.port]]
name = ["gnt_*", "ring_out_*", "mac_hold", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.500]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the floorplan database, after synthesis"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between the top ring node and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data", "u_ring_node.access_result"]
reason = "access and read data held stable from before the request or acknowledge rises until after it is seen"

# raw resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n", "ring_rst_n"]
to = ["u_port_*"]
modes = ["func"]
reason = "each partition releases its resets through its own synchronizers, which the partition's own sign-off run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in each of the top's domains; port_rst_n reaches only the partitions"

# the core domain's reset state, which the ring node takes through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_up"]
modes = ["func"]
reason = "core_up is a level that is low while the core domain is in reset; the ring node samples it through its own synchronizer"

# scan inputs
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan data pins, which scan_en low leaves unused in functional mode"
