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

# The ECO keeps the frozen top's logic, pins and outline; two buffers of the clock balance chain come
# out, and fill cells close their gaps.
[frozen]
start = "build/sch_top/final.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
except = ["core_clk_balance_top_011720", "core_clk_balance_top_111721", "FILLER*"]
reason = "the two balance buffers are taken out to make the top's registers earlier, and fill cells take their sites"

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0
