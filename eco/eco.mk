# The port-flush ECO (record E1). rtl/ and tb/ keep the frozen design, from which the stages above build
# the frozen databases; the ECO's sources are a copy with its patches applied, and its stages start
# from the frozen final databases of both levels.
eco_src = build/eco/src
eco_patches = eco/port_flush/rtl.patch eco/port_flush/test.patch
eco_copied = designs rtl tb tests
eco_copied_files = $(sort $(shell find $(eco_copied) -type f))
eco_port = build/sch_port_eco
eco_top = build/sch_top_eco
export ECO_PORT_VIEWS = $(eco_port)/views

.PHONY: eco-src synth-port-eco port-eco-route port-eco-repair port-eco final-port-eco gds-port-eco views-port-eco latency-port-eco
.PHONY: sdc-port-eco handoff-port-eco port-flush-test
.PHONY: top-eco-route top-eco-repair top-eco gds-top-eco views-top-eco sdc-top-eco handoff-top-eco handoff-eco

# the copy is made again only when the frozen files or the patches change
eco-src:
	@$(stamp) check $(eco_src)/designs/sch_port.json '' $(eco_patches) $(eco_copied_files) \
	  || $(MAKE) --no-print-directory run-eco-src

run-eco-src:
	rm -rf $(eco_src)
	mkdir -p $(eco_src)
	cp -r $(eco_copied) $(eco_src)/
	for patch in $(eco_patches); do patch -s -p1 -d $(eco_src) < $$patch || exit 1; done
	$(stamp) write $(eco_src)/designs/sch_port.json '' $(eco_patches) $(eco_copied_files)

# the partition's test of the flush with a full table of 48 entries, on the ECO's sources
port-flush-test: eco-src
	PORT_FLUSH_BUILD=$(CURDIR)/build/port_flush $(eco_src)/tests/port_flush.sh $(eco_src)

# synthesis of the ECO's RTL, which the equivalence check compares the patched layout with
eco_rtl = $(subst rtl/,$(eco_src)/rtl/,$(PORT_RTL))
synth_inputs_port_eco = $(eco_patches) $(PORT_RTL) $(PORT_SDC) flow/sch_port/config.mk

synth-port-eco: eco-src
	@$(stamp) check $(eco_port)/synth.v '$(DONT_USE)' $(synth_inputs_port_eco) \
	  || $(MAKE) --no-print-directory run-synth-port-eco

run-synth-port-eco:
	mkdir -p $(eco_port)/reports
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/sch_port/config.mk \
	  WORK_HOME=$(CURDIR)/$(eco_port)/orfs \
	  DONT_USE_CELLS='$(DONT_USE)' \
	  PORT_RTL='$(abspath $(eco_rtl))' PORT_SDC=$(abspath $(PORT_SDC)) \
	  do-yosys-canonicalize do-yosys
	perl -0pe 's/\bsch_port\s*#\(.*?\)\s*(\S+\s*\()/sch_port $$1/sg' \
	  $(eco_port)/orfs/results/asap7/sch_port/base/1_2_yosys.v > $(eco_port)/synth.v
	cp $(eco_port)/orfs/reports/asap7/sch_port/base/synth_stat.txt $(eco_port)/reports/
	$(stamp) write $(eco_port)/synth.v '$(DONT_USE)' $(synth_inputs_port_eco)

# The patch on the frozen partition, placed and routed in place (5_1_eco.odb), a second routing pass
# for the nets that the first left with markers (5_2_route.odb), and the final database, DEF,
# netlist and parasitics, timed at SS, TT and FF (eco/final.tcl fails the stage on a miss).
eco_inputs_port = build/sch_port/final.odb eco/port_flush/eco.tcl $(PORT_SDC) $(common_tcl)
eco_repair_inputs_port = $(eco_port)/5_1_eco.odb eco/route_repair.tcl $(PORT_SDC) $(common_tcl)
eco_final_inputs_port = $(eco_port)/5_2_route.odb eco/final.tcl $(PORT_SDC) $(common_tcl)

port-eco-route: final-port
	@$(stamp) check $(eco_port)/5_1_eco.odb '' $(eco_inputs_port) \
	  || $(MAKE) --no-print-directory run-port-eco-route

run-port-eco-route:
	mkdir -p $(eco_port)/logs $(eco_port)/reports
	LEVEL=sch_port INPUT=build/sch_port/final.odb OUTPUT=$(eco_port)/5_1_eco.odb \
	  $(OPENROAD) -log $(eco_port)/logs/eco.log eco/port_flush/eco.tcl
	$(stamp) write $(eco_port)/5_1_eco.odb '' $(eco_inputs_port)

port-eco-repair: port-eco-route
	@$(stamp) check $(eco_port)/5_2_route.odb '' $(eco_repair_inputs_port) \
	  || $(MAKE) --no-print-directory run-port-eco-repair

run-port-eco-repair:
	LEVEL=sch_port INPUT=$(eco_port)/5_1_eco.odb OUTPUT=$(eco_port)/5_2_route.odb \
	  $(OPENROAD) -log $(eco_port)/logs/route_repair.log eco/route_repair.tcl
	$(stamp) write $(eco_port)/5_2_route.odb '' $(eco_repair_inputs_port)

port-eco: port-eco-repair
	@$(stamp) check $(eco_port)/final.odb '' $(eco_final_inputs_port) \
	  || $(MAKE) --no-print-directory run-port-eco

run-port-eco:
	CORNERS="ss tt ff" LEVEL=sch_port INPUT=$(eco_port)/5_2_route.odb OUTPUT=$(eco_port)/final.odb \
	  $(OPENROAD) -log $(eco_port)/logs/final.log eco/final.tcl
	$(stamp) write $(eco_port)/final.odb '' $(eco_final_inputs_port)

gds-port-eco: port-eco
	@$(stamp) check $(eco_port)/final.gds '' $(eco_port)/final.odb $(gds_files_port) flow/stream_def.py \
	  || $(MAKE) --no-print-directory run-gds-port-eco

run-gds-port-eco:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(platform_dir)/KLayout/asap7.lyt --output $(eco_port)/klayout.lyt \
	  --lef-files $(gds_lefs_port) --reference-dir $(eco_port)
	python3 flow/stream_def.py $(eco_port)/final.def $(eco_port)/final_stream.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sch_port \
	  -rd in_def=$(eco_port)/final_stream.def -rd in_files="$(gds_files_port)" -rd seal_file="" \
	  -rd out_file=$(eco_port)/final.gds -rd tech_file=$(eco_port)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(eco_port)/logs/gds.log 2>&1 \
	  || { tail -20 $(eco_port)/logs/gds.log; exit 1; }
	$(stamp) write $(eco_port)/final.gds '' $(eco_port)/final.odb $(gds_files_port) flow/stream_def.py

views_inputs_port_eco = $(eco_port)/final.odb $(PORT_SDC) $(common_tcl) flow/views.tcl

views-port-eco: port-eco
	@$(stamp) check $(eco_port)/views/sch_port_ff.lib '' $(views_inputs_port_eco) \
	  || $(MAKE) --no-print-directory run-views-port-eco

run-views-port-eco:
	mkdir -p $(eco_port)/views $(eco_port)/logs
	for corner in $(corners); do \
	  LEVEL=sch_port CORNER=$$corner INPUT=$(eco_port)/final.odb VIEWS=$(eco_port)/views \
	    $(OPENROAD) -log $(eco_port)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(stamp) write $(eco_port)/views/sch_port_ff.lib '' $(views_inputs_port_eco)

latency_inputs_eco = $(eco_port)/final.odb $(foreach corner,$(corners),$(eco_port)/views/sch_port_$(corner).spef) \
  $(PORT_SDC) $(common_tcl) flow/latency.tcl

latency-port-eco: views-port-eco
	@$(stamp) check $(eco_port)/views/sch_port_ss.latency '' $(latency_inputs_eco) \
	  || $(MAKE) --no-print-directory run-latency-port-eco

run-latency-port-eco:
	for corner in $(corners); do \
	  LEVEL=sch_port CORNER=$$corner INPUT=$(eco_port)/final.odb VIEWS=$(eco_port)/views \
	    $(OPENROAD) -log $(eco_port)/logs/latency_$$corner.log flow/latency.tcl || exit 1; \
	done
	$(stamp) write $(eco_port)/views/sch_port_ss.latency '' $(latency_inputs_eco)

sdc_inputs_port_eco = $(eco_port)/final.odb $(foreach mode,$(modes),constraints/sch_port.$(mode).sdc) \
  $(common_tcl) flow/effective_sdc.tcl

sdc-port-eco: port-eco
	@$(stamp) check $(eco_port)/views/sch_port.shift_ff.sdc '' $(sdc_inputs_port_eco) \
	  || $(MAKE) --no-print-directory run-sdc-port-eco

run-sdc-port-eco:
	mkdir -p $(eco_port)/views $(eco_port)/logs
	for mode in $(modes); do for corner in $(corners); do \
	  LEVEL=sch_port CORNER=$$corner MODE=$$mode INPUT=$(eco_port)/final.odb VIEWS=$(eco_port)/views \
	    $(OPENROAD) -log $(eco_port)/logs/sdc_$${mode}_$$corner.log flow/effective_sdc.tcl || exit 1; \
	done; done
	$(stamp) write $(eco_port)/views/sch_port.shift_ff.sdc '' $(sdc_inputs_port_eco)

# The top's part of the ECO on its frozen routed database: threshold swaps in place and two buffers
# out of the top's clock balance chain, whose feed net alone is routed again (eco/sch_top/eco.tcl),
# then the second routing pass. Routing reads only the partition's abstract, which the ECO leaves as
# it was, so it starts from the frozen views; eco/final.tcl then times the result on the patched
# partition's views at every corner.
eco_route_inputs_top = build/sch_top/final.odb $(PORT_VIEWS)/sch_port.lef eco/sch_top/eco.tcl $(TOP_SDC) \
  $(common_tcl)
eco_repair_inputs_top = $(eco_top)/5_1_eco.odb $(PORT_VIEWS)/sch_port.lef eco/route_repair.tcl $(TOP_SDC) \
  $(common_tcl)
eco_inputs_top = $(eco_top)/5_2_route.odb $(foreach corner,$(corners),$(ECO_PORT_VIEWS)/sch_port_$(corner).lib) \
  eco/final.tcl $(TOP_SDC) $(common_tcl)

top-eco-route: final-top
	@$(stamp) check $(eco_top)/5_1_eco.odb '' $(eco_route_inputs_top) \
	  || $(MAKE) --no-print-directory run-top-eco-route

run-top-eco-route:
	mkdir -p $(eco_top)/logs $(eco_top)/reports
	LEVEL=sch_top INPUT=build/sch_top/final.odb OUTPUT=$(eco_top)/5_1_eco.odb \
	  $(OPENROAD) -log $(eco_top)/logs/eco.log eco/sch_top/eco.tcl
	$(stamp) write $(eco_top)/5_1_eco.odb '' $(eco_route_inputs_top)

top-eco-repair: top-eco-route
	@$(stamp) check $(eco_top)/5_2_route.odb '' $(eco_repair_inputs_top) \
	  || $(MAKE) --no-print-directory run-top-eco-repair

run-top-eco-repair:
	LEVEL=sch_top INPUT=$(eco_top)/5_1_eco.odb OUTPUT=$(eco_top)/5_2_route.odb \
	  $(OPENROAD) -log $(eco_top)/logs/route_repair.log eco/route_repair.tcl
	$(stamp) write $(eco_top)/5_2_route.odb '' $(eco_repair_inputs_top)

top-eco: top-eco-repair views-port-eco
	@$(stamp) check $(eco_top)/final.odb '' $(eco_inputs_top) \
	  || $(MAKE) --no-print-directory run-top-eco

run-top-eco:
	CORNERS="ss tt ff" PORT_VIEWS=$(ECO_PORT_VIEWS) LEVEL=sch_top INPUT=$(eco_top)/5_2_route.odb \
	  OUTPUT=$(eco_top)/final.odb $(OPENROAD) -log $(eco_top)/logs/final.log eco/final.tcl
	$(stamp) write $(eco_top)/final.odb '' $(eco_inputs_top)

gds_lefs_top_eco = $(cell_lefs) $(platform_dir)/lef/fakeram7_256x34.lef $(platform_dir)/lef/fakeram_256x64.lef \
  $(ECO_PORT_VIEWS)/sch_port.lef
gds_files_top_eco = $(cell_gds) $(eco_port)/final.gds

gds-top-eco: top-eco gds-port-eco
	@$(stamp) check $(eco_top)/final.gds '' $(eco_top)/final.odb $(gds_files_top_eco) flow/stream_def.py \
	  || $(MAKE) --no-print-directory run-gds-top-eco

run-gds-top-eco:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(platform_dir)/KLayout/asap7.lyt --output $(eco_top)/klayout.lyt \
	  --lef-files $(gds_lefs_top_eco) --reference-dir $(eco_top)
	python3 flow/stream_def.py $(eco_top)/final.def $(eco_top)/final_stream.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sch_top \
	  -rd in_def=$(eco_top)/final_stream.def -rd in_files="$(gds_files_top_eco)" -rd seal_file="" \
	  -rd out_file=$(eco_top)/final.gds -rd tech_file=$(eco_top)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(eco_top)/logs/gds.log 2>&1 \
	  || { tail -20 $(eco_top)/logs/gds.log; exit 1; }
	$(stamp) write $(eco_top)/final.gds '' $(eco_top)/final.odb $(gds_files_top_eco) flow/stream_def.py

views_inputs_top_eco = $(eco_top)/final.odb $(TOP_SDC) $(common_tcl) flow/views.tcl \
  $(foreach corner,$(corners),$(ECO_PORT_VIEWS)/sch_port_$(corner).lib)

views-top-eco: top-eco
	@$(stamp) check $(eco_top)/views/sch_top_ff.lib '' $(views_inputs_top_eco) \
	  || $(MAKE) --no-print-directory run-views-top-eco

run-views-top-eco:
	mkdir -p $(eco_top)/views $(eco_top)/logs
	for corner in $(corners); do \
	  PORT_VIEWS=$(ECO_PORT_VIEWS) LEVEL=sch_top CORNER=$$corner INPUT=$(eco_top)/final.odb VIEWS=$(eco_top)/views \
	    $(OPENROAD) -log $(eco_top)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	$(stamp) write $(eco_top)/views/sch_top_ff.lib '' $(views_inputs_top_eco)

sdc_inputs_top_eco = $(eco_top)/final.odb $(foreach mode,$(modes),constraints/sch_top.$(mode).sdc) \
  $(common_tcl) flow/effective_sdc.tcl $(foreach corner,$(corners),$(ECO_PORT_VIEWS)/sch_port_$(corner).lib)

sdc-top-eco: top-eco
	@$(stamp) check $(eco_top)/views/sch_top.shift_ff.sdc '' $(sdc_inputs_top_eco) \
	  || $(MAKE) --no-print-directory run-sdc-top-eco

run-sdc-top-eco:
	mkdir -p $(eco_top)/views $(eco_top)/logs
	for mode in $(modes); do for corner in $(corners); do \
	  PORT_VIEWS=$(ECO_PORT_VIEWS) LEVEL=sch_top CORNER=$$corner MODE=$$mode INPUT=$(eco_top)/final.odb \
	    VIEWS=$(eco_top)/views $(OPENROAD) -log $(eco_top)/logs/sdc_$${mode}_$$corner.log flow/effective_sdc.tcl \
	    || exit 1; \
	done; done
	$(stamp) write $(eco_top)/views/sch_top.shift_ff.sdc '' $(sdc_inputs_top_eco)

# hand-off of the ECO's levels, in build/handoff as the frozen levels' would be
handoff_files_port_eco = $(subst build/sch_port/,$(eco_port)/,$(handoff_files_port))
handoff_files_top_eco = $(subst build/sch_top/,$(eco_top)/,$(handoff_files_top))

handoff-eco: handoff-port-eco handoff-top-eco
handoff-port-eco: gds-port-eco views-port-eco sdc-port-eco
handoff-top-eco: gds-top-eco views-top-eco sdc-top-eco
handoff-port-eco handoff-top-eco: handoff-%-eco:
	@{ [ -f build/handoff/$(level_$*)/SHA256SUMS ] \
	  && $(stamp) check build/handoff/$(level_$*).sha256 '' $(handoff_files_$*_eco); } \
	  || $(MAKE) --no-print-directory run-handoff-$*-eco

run-handoff-port-eco run-handoff-top-eco: run-handoff-%-eco:
	rm -rf build/handoff/$(level_$*)
	mkdir -p build/handoff/$(level_$*)
	ln -f $(filter %.gds,$(handoff_files_$*_eco)) build/handoff/$(level_$*)/$(level_$*).gds
	ln -f $(filter-out %.gds,$(handoff_files_$*_eco)) build/handoff/$(level_$*)/
	cd build/handoff/$(level_$*) && sha256sum $(level_$*).gds $(notdir $(filter-out %.gds,$(handoff_files_$*_eco))) \
	  > SHA256SUMS
	cp build/handoff/$(level_$*)/SHA256SUMS build/handoff/$(level_$*).sha256
	$(stamp) write build/handoff/$(level_$*).sha256 '' $(handoff_files_$*_eco)

# each ECO level's whole sign-off run, with the frozen design as the start of its [frozen] checks
signoff-port-eco signoff-top-eco: signoff-%-eco: eco-src
	mkdir -p build/signoff
	signoff run signoff/$(level_$*)_eco.toml -j $(signoff_jobs_$*) $(SIGNOFF_FLAGS) | tee build/signoff/$(level_$*)_eco.log
	grep -q '^SIGNOFF PASS' build/signoff/$(level_$*)_eco.log
