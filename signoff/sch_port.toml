include = ["signoff/sch_port.limits.toml", "signoff/sch_port.common.toml"]
design = "designs/sch_port.json"

[files]
synth = "build/sch_port/synth.v"
odb = "build/sch_port/final.odb"
gds = "build/sch_port/final.gds"
