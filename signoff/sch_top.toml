include = ["signoff/sch_top.limits.toml", "signoff/sch_top.common.toml"]
design = "design.json"
patience = 3

# the routed partition's views; early runs take the placed partition's abstract
[vars]
views = "build/sch_port/views"

[files]
synth = "build/sch_top/synth.v"
odb = "build/sch_top/final.odb"
gds = "build/sch_top/final.gds"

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
