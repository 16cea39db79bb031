FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# the kit's Python for the flow's own scripts; python3 where the machine's variable is unset, as
# under an empty environment (it has the standard library that generate_klayout_tech.py needs)
PYTHON_EXE ?= python3
export FLOW_HOME NUM_CORES
export TMPDIR = /tmp

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

level_port = sch_port
level_top = sch_top

# sources
common_rtl = rtl/common/sch_pkg.sv $(filter-out rtl/common/sch_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL ?= $(common_rtl) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL ?= $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))
rtl_port = $(PORT_RTL)
rtl_top = $(TOP_RTL)

# the flow reads the flow-only constraints where they exist
PORT_SDC ?= $(firstword $(wildcard constraints/sch_port.flow.sdc) constraints/sch_port.func.sdc)
TOP_SDC ?= $(firstword $(wildcard constraints/sch_top.flow.sdc) constraints/sch_top.func.sdc)
sdc_port = $(PORT_SDC)
sdc_top = $(TOP_SDC)
export PORT_SDC TOP_SDC

# The top is built on the routed partition's views. Early runs take the placed partition's abstract,
# and CI places the top on the floorplanned partition's.
PORT_VIEWS ?= build/sch_port/views
views_target_abstract = abstract-port
views_target_floorplan_abstract = floorplan-abstract-port
port_views_target = $(or $(views_target_$(notdir $(PORT_VIEWS))),views-port)
export PORT_VIEWS

# scan chains of each level
chains_port = 32
chains_top = 18
SCAN_CHAIN_LIMIT ?= 400
export SCAN_CHAIN_LIMIT

# The platform overwrites DONT_USE_CELLS unless it comes from the command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE

.PHONY: synth-port floorplan-port place-port abstract-port synth-top floorplan-top place-top
.PHONY: cts-port grt-port route-port eco-port final-port gds-port views-port
.PHONY: cts-top grt-top route-top balance-top eco-top port-hold-top scan-hold-top final-top gds-top
.PHONY: port top images picture

port: gds-port views-port
top: gds-top
images: build/sch_port/place.png build/sch_top/place.png

# each stage runs only when the content of its inputs changed
stamp = flow/stamp.sh

# synthesis
synth_inputs_port = $(PORT_RTL) $(PORT_SDC) flow/sch_port/config.mk
synth_inputs_top = $(TOP_RTL) $(TOP_SDC) flow/sch_top/config.mk

synth-port synth-top: synth-%:
	@$(stamp) check build/$(level_$*)/synth.v '$(DONT_USE)' $(synth_inputs_$*) \
	  || $(MAKE) --no-print-directory run-synth-$*

run-synth-port run-synth-top: run-synth-%:
	mkdir -p build/$(level_$*)/reports
	# -j1: the two goals must run in order under a parallel make
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(level_$*)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(level_$*)/orfs \
	  DONT_USE_CELLS='$(DONT_USE)' \
	  PORT_RTL='$(abspath $(PORT_RTL))' TOP_RTL='$(abspath $(TOP_RTL))' \
	  PORT_SDC=$(abspath $(PORT_SDC)) TOP_SDC=$(abspath $(TOP_SDC)) \
	  do-yosys-canonicalize do-yosys
	# OpenSTA reads no parameters on a cell, and the partition is hardened with its defaults
	perl -0pe 's/\bsch_port\s*#\(.*?\)\s*(\S+\s*\()/sch_port $$1/sg' \
	  build/$(level_$*)/orfs/results/asap7/$(level_$*)/base/1_2_yosys.v > build/$(level_$*)/synth.v
	cp build/$(level_$*)/orfs/reports/asap7/$(level_$*)/base/synth_stat.txt build/$(level_$*)/reports/
	$(stamp) write build/$(level_$*)/synth.v '$(DONT_USE)' $(synth_inputs_$*)

# stage LEVEL SCRIPT INPUT OUTPUT: one OpenROAD session from one database to the next
stage = mkdir -p build/$(1)/logs build/$(1)/reports && \
  LEVEL=$(1) CHAINS=$(chains_$(2)) INPUT=build/$(1)/$(4) OUTPUT=build/$(1)/$(5) \
  $(OPENROAD) -log build/$(1)/logs/$(basename $(5)).log $(3)

common_tcl = flow/setup.tcl

# floorplan, pins, taps, scan flops and power grid
floorplan_inputs_port = build/sch_port/synth.v $(PORT_SDC) $(common_tcl) \
  flow/sch_port/floorplan.tcl flow/taps.tcl flow/scan_swap.tcl \
  flow/sch_port/power.tcl flow/sch_port/pins.tcl
floorplan_inputs_top = build/sch_top/synth.v $(TOP_SDC) $(common_tcl) \
  $(PORT_VIEWS)/sch_port.lef $(PORT_VIEWS)/sch_port_ss.lib \
  flow/sch_top/floorplan.tcl flow/sch_top/macros.tcl flow/taps.tcl flow/scan_swap.tcl \
  flow/sch_top/power.tcl flow/sch_top/pins.tcl

floorplan-port: synth-port
floorplan-top: synth-top $(port_views_target)
floorplan-port floorplan-top: floorplan-%:
	@$(stamp) check build/$(level_$*)/floorplan.odb '' $(floorplan_inputs_$*) \
	  || $(MAKE) --no-print-directory run-floorplan-$*

run-floorplan-port:
	$(call stage,sch_port,port,flow/sch_port/floorplan.tcl,synth.v,2_1_floorplan.odb)
	$(call stage,sch_port,port,flow/taps.tcl,2_1_floorplan.odb,2_2_taps.odb)
	$(call stage,sch_port,port,flow/scan_swap.tcl,2_2_taps.odb,2_3_scan.odb)
	$(call stage,sch_port,port,flow/sch_port/power.tcl,2_3_scan.odb,2_4_power.odb)
	$(call stage,sch_port,port,flow/sch_port/pins.tcl,2_4_power.odb,floorplan.odb)
	$(stamp) write build/sch_port/floorplan.odb '' $(floorplan_inputs_port)

run-floorplan-top:
	$(call stage,sch_top,top,flow/sch_top/floorplan.tcl,synth.v,2_1_floorplan.odb)
	$(call stage,sch_top,top,flow/sch_top/macros.tcl,2_1_floorplan.odb,2_2_macros.odb)
	$(call stage,sch_top,top,flow/taps.tcl,2_2_macros.odb,2_3_taps.odb)
	$(call stage,sch_top,top,flow/scan_swap.tcl,2_3_taps.odb,2_4_scan.odb)
	$(call stage,sch_top,top,flow/sch_top/power.tcl,2_4_scan.odb,2_5_power.odb)
	$(call stage,sch_top,top,flow/sch_top/pins.tcl,2_5_power.odb,floorplan.odb)
	$(stamp) write build/sch_top/floorplan.odb '' $(floorplan_inputs_top)

# global placement, chain stitching, repair and detailed placement
place_inputs_port = build/sch_port/floorplan.odb $(PORT_SDC) $(common_tcl) \
  flow/sch_port/clock_roots.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
place_inputs_top = build/sch_top/floorplan.odb $(TOP_SDC) $(common_tcl) \
  $(PORT_VIEWS)/sch_port_ss.lib flow/sch_top/clock_roots.tcl \
  flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl

place-port: floorplan-port
place-top: floorplan-top
place-port place-top: place-%:
	@$(stamp) check build/$(level_$*)/place.odb '$(SCAN_CHAIN_LIMIT)' $(place_inputs_$*) \
	  || $(MAKE) --no-print-directory run-place-$*

run-place-port run-place-top: run-place-%:
	$(call stage,$(level_$*),$*,flow/global_place.tcl,floorplan.odb,3_1_global.odb)
	$(call stage,$(level_$*),$*,flow/scan_stitch.tcl,3_1_global.odb,3_2_stitch.odb)
	$(call stage,$(level_$*),$*,flow/detail_place.tcl,3_2_stitch.odb,place.odb)
	$(stamp) write build/$(level_$*)/place.odb '$(SCAN_CHAIN_LIMIT)' $(place_inputs_$*)

# abstract of the placed partition, one corner a session
abstract_inputs = build/sch_port/place.odb $(PORT_SDC) $(common_tcl) flow/abstract.tcl

abstract-port: place-port
	@$(stamp) check build/sch_port/abstract/sch_port_ff.lib '' $(abstract_inputs) \
	  || $(MAKE) --no-print-directory run-abstract-port

run-abstract-port: abstract-corner-ss abstract-corner-tt abstract-corner-ff
	$(stamp) write build/sch_port/abstract/sch_port_ff.lib '' $(abstract_inputs)

# the corners share nothing, so a parallel make runs them side by side
.PHONY: abstract-corner-ss abstract-corner-tt abstract-corner-ff
abstract-corner-ss abstract-corner-tt abstract-corner-ff: abstract-corner-%:
	mkdir -p build/sch_port/logs
	LEVEL=sch_port CORNER=$* INPUT=build/sch_port/place.odb VIEWS=build/sch_port/abstract \
	  $(OPENROAD) -log build/sch_port/logs/abstract_$*.log flow/abstract.tcl

# Abstract of the floorplanned partition, at the slow corner, which is all that the top's floorplan and
# placement read. Outline, pins and supply straps are fixed at the floorplan, so its LEF is the placed
# partition's, and the top can be placed beside the partition's own placement.
floorplan_abstract_inputs = build/sch_port/floorplan.odb $(PORT_SDC) $(common_tcl) flow/abstract.tcl

.PHONY: floorplan-abstract-port run-floorplan-abstract-port
floorplan-abstract-port: floorplan-port
	@$(stamp) check build/sch_port/floorplan_abstract/sch_port_ss.lib '' $(floorplan_abstract_inputs) \
	  || $(MAKE) --no-print-directory run-floorplan-abstract-port

run-floorplan-abstract-port:
	mkdir -p build/sch_port/logs
	LEVEL=sch_port CORNER=ss INPUT=build/sch_port/floorplan.odb VIEWS=build/sch_port/floorplan_abstract \
	  $(OPENROAD) -log build/sch_port/logs/floorplan_abstract.log flow/abstract.tcl
	$(stamp) write build/sch_port/floorplan_abstract/sch_port_ss.lib '' $(floorplan_abstract_inputs)

# clock trees, with setup and hold repaired at the slow and fast corners, and at the typical one in
# the partition, whose hold missed at TT alone (run S1)
hold_corners_port = ss tt ff
hold_corners_top = ss ff
# Each level has its own scripts for the tree and global-route stages (the top's since T10, the
# partition's alone since P11), so that a change made for one level does not send the other back to
# its tree stage.
cts_script_port = flow/cts.tcl
cts_script_top = flow/sch_top/cts.tcl
grt_script_port = flow/route_global.tcl
grt_script_top = flow/sch_top/route_global.tcl
cts_inputs_port = build/sch_port/place.odb $(PORT_SDC) $(common_tcl) $(cts_script_port)
# the top's tree and global-route stages correct the clock's estimate toward extraction
grt_extra_top = flow/sch_top/clock_correction.tcl
cts_inputs_top = build/sch_top/place.odb $(TOP_SDC) $(common_tcl) $(cts_script_top) $(grt_extra_top) \
  $(PORT_VIEWS)/sch_port_ss.lib $(PORT_VIEWS)/sch_port_ff.lib build/sch_port/views/sch_port_ss.latency \
  build/sch_port/views/sch_port_ff.latency

cts-port: place-port
cts-top: place-top latency-port
cts-port cts-top: cts-%:
	@$(stamp) check build/$(level_$*)/4_cts.odb '' $(cts_inputs_$*) \
	  || $(MAKE) --no-print-directory run-cts-$*

run-cts-port run-cts-top: run-cts-%:
	export CORNERS="$(hold_corners_$*)" && $(call stage,$(level_$*),$*,$(cts_script_$*),place.odb,4_cts.odb)
	$(stamp) write build/$(level_$*)/4_cts.odb '' $(cts_inputs_$*)

# global route with repair; detailed routing starts only from an overflow-free result
grt-port: cts-port
grt-top: cts-top
grt-port grt-top: grt-%:
	@$(stamp) check build/$(level_$*)/5_1_grt.odb '' build/$(level_$*)/4_cts.odb $(grt_script_$*) $(grt_extra_$*) \
	  || $(MAKE) --no-print-directory run-grt-$*

run-grt-port run-grt-top: run-grt-%:
	export CORNERS="$(hold_corners_$*)" && $(call stage,$(level_$*),$*,$(grt_script_$*),4_cts.odb,5_1_grt.odb)
	$(stamp) write build/$(level_$*)/5_1_grt.odb '' build/$(level_$*)/4_cts.odb $(grt_script_$*) $(grt_extra_$*)

route-port: grt-port
route-top: grt-top
route-port route-top: route-%:
	@$(stamp) check build/$(level_$*)/5_2_route.odb '' build/$(level_$*)/5_1_grt.odb flow/route_detail.tcl \
	  || $(MAKE) --no-print-directory run-route-$*

run-route-port run-route-top: run-route-%:
	$(call stage,$(level_$*),$*,flow/route_detail.tcl,5_1_grt.odb,5_2_route.odb)
	$(stamp) write build/$(level_$*)/5_2_route.odb '' build/$(level_$*)/5_1_grt.odb flow/route_detail.tcl

# Clock balance of the routed top on its extraction, by threshold swaps on the trunk and the top's
# balance buffers (record T10: the extracted partition pins 39 ps apart, the partitions' flops 48 ps
# after the top's); flow/eco_apply.tcl applies the swaps, and the ECO stage after it holds setup at 0.
balance-top: route-top
	@$(stamp) check build/sch_top/5_2_balance.odb '' build/sch_top/5_2_route.odb flow/sch_top/balance.tcl flow/eco_apply.tcl \
	  || $(MAKE) --no-print-directory run-balance-top

run-balance-top:
	export CORNERS=ss SWAPS=build/sch_top/balance_swaps.txt && \
	  $(call stage,sch_top,top,flow/sch_top/balance.tcl,5_2_route.odb,5_2_balance.odb)
	CORNERS=ss SWAPS=build/sch_top/balance_swaps.txt SETUP_FLOOR_PS=-15 LEVEL=sch_top CHAINS=$(chains_top) \
	  INPUT=build/sch_top/5_2_route.odb OUTPUT=build/sch_top/5_2_balance.odb \
	  $(OPENROAD) -log build/sch_top/logs/5_2_balance_apply.log flow/eco_apply.tcl
	$(stamp) write build/sch_top/5_2_balance.odb '' build/sch_top/5_2_route.odb flow/sch_top/balance.tcl flow/eco_apply.tcl

# ECO on the routed database: hold on extracted parasitics at SS, TT and FF, by threshold-voltage
# swaps in place, so that no wire changes; at the top after the clock balance. The ECO session only
# proposes the swaps: flow/eco_apply.tcl applies them in a fresh session and fails the stage if setup
# is missed there (record T10).
eco_source_port = 5_2_route.odb
eco_source_top = 5_2_balance.odb
eco-port: route-port
eco-top: balance-top
eco-port eco-top: eco-%:
	@$(stamp) check build/$(level_$*)/5_3_eco.odb '' build/$(level_$*)/$(eco_source_$*) flow/eco.tcl flow/eco_apply.tcl \
	  || $(MAKE) --no-print-directory run-eco-$*

run-eco-port run-eco-top: run-eco-%:
	export CORNERS="ss tt ff" SWAPS=build/$(level_$*)/eco_swaps.txt && \
	  $(call stage,$(level_$*),$*,flow/eco.tcl,$(eco_source_$*),5_3_eco.odb)
	CORNERS="ss tt ff" SWAPS=build/$(level_$*)/eco_swaps.txt LEVEL=$(level_$*) CHAINS=$(chains_$*) \
	  INPUT=build/$(level_$*)/$(eco_source_$*) OUTPUT=build/$(level_$*)/5_3_eco.odb \
	  $(OPENROAD) -log build/$(level_$*)/logs/5_3_eco_apply.log flow/eco_apply.tcl
	$(stamp) write build/$(level_$*)/5_3_eco.odb '' build/$(level_$*)/$(eco_source_$*) flow/eco.tcl flow/eco_apply.tcl

# Hold of the top's paths from its input ports into its own registers, which the ECO stage cannot
# reach (whole run S14): the capturing register takes a slower threshold, proposed by
# flow/sch_top/port_hold.tcl and applied by flow/eco_apply.tcl in a fresh session.
port-hold-top: eco-top
	@$(stamp) check build/sch_top/5_4_port_hold.odb '' build/sch_top/5_3_eco.odb flow/sch_top/port_hold.tcl flow/eco_apply.tcl \
	  || $(MAKE) --no-print-directory run-port-hold-top

run-port-hold-top:
	export CORNERS="ss tt ff" SWAPS=build/sch_top/port_hold_swaps.txt && \
	  $(call stage,sch_top,top,flow/sch_top/port_hold.tcl,5_3_eco.odb,5_4_port_hold.odb)
	CORNERS="ss tt ff" SWAPS=build/sch_top/port_hold_swaps.txt LEVEL=sch_top CHAINS=$(chains_top) \
	  INPUT=build/sch_top/5_3_eco.odb OUTPUT=build/sch_top/5_4_port_hold.odb \
	  $(OPENROAD) -log build/sch_top/logs/5_4_port_hold_apply.log flow/eco_apply.tcl
	$(stamp) write build/sch_top/5_4_port_hold.odb '' build/sch_top/5_3_eco.odb flow/sch_top/port_hold.tcl flow/eco_apply.tcl

# Hold in shift from the top's input ports into the partitions' pins, timed as sign-off times the
# shift mode (whole run S18): the partitions' scan_clk trunk buffers take a faster threshold, proposed
# by flow/sch_top/scan_hold.tcl and applied by flow/eco_apply.tcl in a fresh session.
scan-hold-top: port-hold-top
	@$(stamp) check build/sch_top/5_5_scan_hold.odb '' build/sch_top/5_4_port_hold.odb flow/sch_top/scan_hold.tcl flow/eco_apply.tcl \
	  || $(MAKE) --no-print-directory run-scan-hold-top

run-scan-hold-top:
	export CORNERS="ss tt ff" SWAPS=build/sch_top/scan_hold_swaps.txt && \
	  $(call stage,sch_top,top,flow/sch_top/scan_hold.tcl,5_4_port_hold.odb,5_5_scan_hold.odb)
	CORNERS="ss tt ff" SWAPS=build/sch_top/scan_hold_swaps.txt LEVEL=sch_top CHAINS=$(chains_top) \
	  INPUT=build/sch_top/5_4_port_hold.odb OUTPUT=build/sch_top/5_5_scan_hold.odb \
	  $(OPENROAD) -log build/sch_top/logs/5_5_scan_hold_apply.log flow/eco_apply.tcl
	$(stamp) write build/sch_top/5_5_scan_hold.odb '' build/sch_top/5_4_port_hold.odb flow/sch_top/scan_hold.tcl flow/eco_apply.tcl

# final database, DEF and netlist, from the ECO stages at both levels
final_source_port = 5_3_eco.odb
final_source_top = 5_5_scan_hold.odb
final-port: eco-port
final-top: scan-hold-top
final-port final-top: final-%:
	@$(stamp) check build/$(level_$*)/final.odb '' build/$(level_$*)/$(final_source_$*) flow/final.tcl \
	  || $(MAKE) --no-print-directory run-final-$*

run-final-port run-final-top: run-final-%:
	$(call stage,$(level_$*),$*,flow/final.tcl,$(final_source_$*),final.odb)
	$(stamp) write build/$(level_$*)/final.odb '' build/$(level_$*)/$(final_source_$*) flow/final.tcl

# GDS: the routed DEF merged with the cells' layouts, and at the top with the partition's
platform_dir = $(FLOW_HOME)/platforms/asap7
cell_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_gds = $(foreach vt,L R SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs_port = $(cell_lefs)
gds_lefs_top = $(cell_lefs) $(platform_dir)/lef/fakeram7_256x34.lef $(platform_dir)/lef/fakeram_256x64.lef \
  $(PORT_VIEWS)/sch_port.lef
gds_files_port = $(cell_gds)
gds_files_top = $(cell_gds) build/sch_port/final.gds

gds-port: final-port
gds-top: final-top gds-port
gds-port gds-top: gds-%:
	@$(stamp) check build/$(level_$*)/final.gds '' build/$(level_$*)/final.odb $(gds_files_$*) flow/stream_def.py \
	  || $(MAKE) --no-print-directory run-gds-$*

run-gds-port run-gds-top: run-gds-%:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(platform_dir)/KLayout/asap7.lyt --output build/$(level_$*)/klayout.lyt \
	  --lef-files $(gds_lefs_$*) --reference-dir build/$(level_$*)
	python3 flow/stream_def.py build/$(level_$*)/final.def build/$(level_$*)/final_stream.def
	# the platform's memories have no layout
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(level_$*) \
	  -rd in_def=build/$(level_$*)/final_stream.def -rd in_files="$(gds_files_$*)" -rd seal_file="" \
	  -rd out_file=build/$(level_$*)/final.gds -rd tech_file=build/$(level_$*)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/$(level_$*)/logs/gds.log 2>&1 \
	  || { tail -20 build/$(level_$*)/logs/gds.log; exit 1; }
	$(stamp) write build/$(level_$*)/final.gds '' build/$(level_$*)/final.odb $(gds_files_$*) flow/stream_def.py

# timing views of each routed level, one corner a session: LEF, netlist, Liberty and SPEF; the top
# reads the partition's
corners = ss tt ff
views_inputs_port = build/sch_port/final.odb $(PORT_SDC) $(common_tcl) flow/views.tcl
views_inputs_top = build/sch_top/final.odb $(TOP_SDC) $(common_tcl) flow/views.tcl \
  $(foreach corner,$(corners),$(PORT_VIEWS)/sch_port_$(corner).lib)

views-port: final-port
views-top: final-top
views-port views-top: views-%:
	@$(stamp) check build/$(level_$*)/views/$(level_$*)_ff.lib '' $(views_inputs_$*) \
	  || $(MAKE) --no-print-directory run-views-$*

run-views-port run-views-top: run-views-%:
	mkdir -p build/$(level_$*)/views build/$(level_$*)/logs
	for corner in $(corners); do \
	  LEVEL=$(level_$*) CORNER=$$corner INPUT=build/$(level_$*)/final.odb VIEWS=build/$(level_$*)/views \
	    $(OPENROAD) -log build/$(level_$*)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(stamp) write build/$(level_$*)/views/$(level_$*)_ff.lib '' $(views_inputs_$*)

# the partition's clock latency from each clock pin to its registers, at each corner, which the top's
# tree balances against (flow/latency.tcl says why the views' clock-tree-path values can't serve)
latency_inputs = build/sch_port/final.odb $(foreach corner,$(corners),build/sch_port/views/sch_port_$(corner).spef) \
  $(PORT_SDC) $(common_tcl) flow/latency.tcl

.PHONY: latency-port run-latency-port latency-corner-ss latency-corner-tt latency-corner-ff
latency-port: views-port
	@$(stamp) check build/sch_port/views/sch_port_ss.latency '' $(latency_inputs) \
	  || $(MAKE) --no-print-directory run-latency-port

run-latency-port: latency-corner-ss latency-corner-tt latency-corner-ff
	$(stamp) write build/sch_port/views/sch_port_ss.latency '' $(latency_inputs)

latency-corner-ss latency-corner-tt latency-corner-ff: latency-corner-%:
	mkdir -p build/sch_port/logs
	LEVEL=sch_port CORNER=$* INPUT=build/sch_port/final.odb VIEWS=build/sch_port/views \
	  $(OPENROAD) -log build/sch_port/logs/latency_$*.log flow/latency.tcl

# constraints of both modes at each corner as sign-off reads them, with every port budget resolved
# against this layout's clock tree
modes = func shift
sdc_inputs_port = build/sch_port/final.odb $(foreach mode,$(modes),constraints/sch_port.$(mode).sdc) \
  $(common_tcl) flow/effective_sdc.tcl
sdc_inputs_top = build/sch_top/final.odb $(foreach mode,$(modes),constraints/sch_top.$(mode).sdc) \
  $(common_tcl) flow/effective_sdc.tcl $(foreach corner,$(corners),$(PORT_VIEWS)/sch_port_$(corner).lib)

sdc-port: final-port
sdc-top: final-top
sdc-port sdc-top: sdc-%:
	@$(stamp) check build/$(level_$*)/views/$(level_$*).shift_ff.sdc '' $(sdc_inputs_$*) \
	  || $(MAKE) --no-print-directory run-sdc-$*

run-sdc-port run-sdc-top: run-sdc-%:
	mkdir -p build/$(level_$*)/views build/$(level_$*)/logs
	for mode in $(modes); do for corner in $(corners); do \
	  LEVEL=$(level_$*) CORNER=$$corner MODE=$$mode INPUT=build/$(level_$*)/final.odb VIEWS=build/$(level_$*)/views \
	    $(OPENROAD) -log build/$(level_$*)/logs/sdc_$${mode}_$$corner.log flow/effective_sdc.tcl || exit 1; \
	done; done
	$(stamp) write build/$(level_$*)/views/$(level_$*).shift_ff.sdc '' $(sdc_inputs_$*)

# hand-off to chip integration: GDS, views and constraints of each level in one folder, with checksums
handoff_files_port = build/sch_port/final.gds build/sch_port/views/sch_port.lef build/sch_port/views/sch_port.v \
  $(foreach corner,$(corners),build/sch_port/views/sch_port_$(corner).lib build/sch_port/views/sch_port_$(corner).spef) \
  $(foreach mode,$(modes),$(foreach corner,$(corners),build/sch_port/views/sch_port.$(mode)_$(corner).sdc))
handoff_files_top = $(subst sch_port,sch_top,$(handoff_files_port))

.PHONY: handoff handoff-port handoff-top views-top sdc-port sdc-top

handoff: handoff-port handoff-top

handoff-port: gds-port views-port sdc-port
handoff-top: gds-top views-top sdc-top
# the stamp sits beside the folder, so that the folder holds the views alone
handoff-port handoff-top: handoff-%:
	@{ [ -f build/handoff/$(level_$*)/SHA256SUMS ] \
	  && $(stamp) check build/handoff/$(level_$*).sha256 '' $(handoff_files_$*); } \
	  || $(MAKE) --no-print-directory run-handoff-$*

# hard links, so that the folder costs no space; the GDS takes the level's name
run-handoff-port run-handoff-top: run-handoff-%:
	rm -rf build/handoff/$(level_$*)
	mkdir -p build/handoff/$(level_$*)
	ln -f build/$(level_$*)/final.gds build/handoff/$(level_$*)/$(level_$*).gds
	ln -f $(filter-out %.gds,$(handoff_files_$*)) build/handoff/$(level_$*)/
	cd build/handoff/$(level_$*) && sha256sum $(notdir $(handoff_files_$*:final.gds=$(level_$*).gds)) > SHA256SUMS
	cp build/handoff/$(level_$*)/SHA256SUMS build/handoff/$(level_$*).sha256
	$(stamp) write build/handoff/$(level_$*).sha256 '' $(handoff_files_$*)

# pictures of the placed levels
build/%/place.png: build/%/place.odb flow/image.tcl
	LEVEL=$* INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui -log build/$*/logs/image.log flow/image.tcl

# the README's picture: the placed top with the placed partition drawn into its eight outlines
picture: doc/images/sch_top_place.png doc/images/sch_port_place.png doc/images/sch_port_routed.png \
  doc/images/sch_top_routed.png
build/sch_top/final.png: build/sch_top/final.odb flow/image.tcl
	LEVEL=sch_top INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui -log build/sch_top/logs/image_final.log flow/image.tcl
# the routed top with the routed partition drawn into its eight outlines
doc/images/sch_top_routed.png: build/sch_top/final.png build/sch_port/final.png flow/partitions.tcl flow/picture.py
	mkdir -p doc/images
	INPUT=build/sch_top/final.odb openroad -exit -no_init -log build/sch_top/logs/partitions_final.log \
	  flow/partitions.tcl > build/sch_top/partitions_final.txt
	python3 flow/picture.py build/sch_top/final.png build/sch_port/final.png build/sch_top/partitions_final.txt $@
build/sch_port/final.png: build/sch_port/final.odb flow/image.tcl
	LEVEL=sch_port INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui -log build/sch_port/logs/image_final.log flow/image.tcl
doc/images/sch_port_routed.png: build/sch_port/final.png
	mkdir -p doc/images
	convert $< -resize 300x -colors 32 $@
doc/images/sch_port_place.png: build/sch_port/place.png
	mkdir -p doc/images
	convert $< -resize 300x -colors 16 $@
doc/images/sch_top_place.png: build/sch_top/place.png build/sch_port/place.png flow/partitions.tcl flow/picture.py
	mkdir -p doc/images
	INPUT=build/sch_top/place.odb openroad -exit -no_init -log build/sch_top/logs/partitions.log \
	  flow/partitions.tcl > build/sch_top/partitions.txt
	python3 flow/picture.py build/sch_top/place.png build/sch_port/place.png build/sch_top/partitions.txt $@

-include mk/*.mk
