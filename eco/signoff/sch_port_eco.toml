include = ["signoff/sch_port.limits.toml", "signoff/sch_port.common.toml"]
design = "designs/sch_port_eco.json"

# the ECO's database; a trial run may name another
[vars]
odb = "build/sch_port_eco/final.odb"

[files]
synth = "build/sch_port_eco/synth.v"
odb = "$odb"
gds = "build/sch_port_eco/final.gds"

# The ECO patches the logic of the frozen partition in place: its pins, outline, clock tree and cells
# stay where they were, except the fill taken out around the new cells.
[frozen]
start = "build/sch_port/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER*", "DECAP*"]
reason = "fill and decap cells near the new cells are taken out before the cells are placed and put back around them after"

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

# the frozen flush, which ends with the reset; the partition's flush test and the testbench's
# short port reset must fail on it
[[fault]]
name = "flush_ends_with_reset"
build = "patch -s -R -p1 -d build/eco/src < eco/port_flush/rtl.patch"
command = "make port-flush-test"
says = "PORT FLUSH FAIL"

[[fault]]
name = "flush_ends_with_reset_bench"
build = "patch -s -R -p1 -d build/eco/src < eco/port_flush/rtl.patch"
fails = "bench"
