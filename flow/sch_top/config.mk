export PLATFORM = asap7
export DESIGN_NAME = sch_top
export DESIGN_NICKNAME = sch_top

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# the partition is hardened separately
export SYNTH_BLACKBOXES = sch_port

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# timing-driven mapping at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc

# the stock full-adder map is too slow for 800 MHz here
export ADDER_MAP_FILE =
