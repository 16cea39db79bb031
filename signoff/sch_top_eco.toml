include = ["signoff/sch_top.limits.toml", "signoff/sch_top.common.toml"]
design = "designs/sch_top_eco.json"
patience = 3

# the ECO's partition views
[vars]
views = "build/sch_port_eco/views"

[files]
synth = "build/sch_top/synth.v"
odb = "build/sch_top_eco/final.odb"
gds = "build/sch_top_eco/final.gds"

# macros
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sch_port"
lef = "$views/sch_port.lef"
gds = "build/sch_port_eco/final.gds"
report = "build/signoff/sch_port_eco/report.json"
lib = { slow = "$views/sch_port_ss.lib", typical = "$views/sch_port_tt.lib", fast = "$views/sch_port_ff.lib" }
