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

# port budgets, functional
[[timing.port]]
name = ["req_valid", "req_reject", "req_ingress", "req_class", "req_length", "req_deadline", "gcl_rdata", "time_now", "time_step"]
modes = ["func"]
input_ns = [0.030, 0.750]

[[timing.port]]
name = ["req_hold", "gnt_event", "gcl_en", "gcl_we", "gcl_addr", "gcl_wdata"]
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
name = ["req_valid", "req_reject", "req_ingress", "req_class", "req_length", "req_deadline", "gcl_rdata", "time_now", "time_step"]
modes = ["shift"]
input_ns = [0.030, 6.000]

[[timing.port]]
name = ["req_hold", "gnt_event", "gcl_en", "gcl_we", "gcl_addr", "gcl_wdata"]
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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the floorplan database, after synthesis"
