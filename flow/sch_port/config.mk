export PLATFORM = asap7
export DESIGN_NAME = sch_port
export DESIGN_NICKNAME = sch_port

export VERILOG_FILES = $(PORT_RTL)
export SDC_FILE = $(PORT_SDC)
export SYNTH_HDL_FRONTEND = slang

# timing-driven mapping at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc

# the stock full-adder map is too slow for 800 MHz here
export ADDER_MAP_FILE =
