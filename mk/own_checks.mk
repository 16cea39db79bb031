# final views of both levels, from their sign-off runs
PORT_SIGNOFF ?= build/signoff/sch_port
TOP_SIGNOFF ?= build/signoff/sch_top
PORT_NETLIST ?= $(PORT_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PORT_PARASITICS ?= $(PORT_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
PORT_ODB ?= build/sch_port/final.odb
TOP_ODB ?= build/sch_top/final.odb
OWN_THREADS ?= 3
export PORT_NETLIST TOP_NETLIST PORT_ODB TOP_ODB

# HANDOFF=build/handoff reads every level from its hand-off views instead
ifdef HANDOFF
PORT_NETLIST = $(HANDOFF)/sch_port/sch_port.v
TOP_NETLIST = $(HANDOFF)/sch_top/sch_top.v
PORT_ODB = $(HANDOFF)/sch_port/sch_port.v
TOP_ODB = $(HANDOFF)/sch_top/sch_top.v
PORT_PARASITICS = $(HANDOFF)/sch_port
TOP_PARASITICS = $(HANDOFF)/sch_top
endif

OWN_OUT ?= build/own_checks
own_sta = sta -no_init -no_splash -threads $(OWN_THREADS) -exit

# own_run NAME COMMAND: output on the screen and in OWN_OUT/NAME.log, with the command's status
own_run = ( mkdir -p $(OWN_OUT) && { $(2) 2>&1; echo $$? > $(OWN_OUT)/$(1).status; } | tee $(OWN_OUT)/$(1).log; \
  exit `cat $(OWN_OUT)/$(1).status` )

# parasitics of one corner, named as sign-off or the hand-off names its corners; PORT_SPEF and
# TOP_SPEF give one file for every corner
corner_spef = $(if $(HANDOFF),$($(2)_PARASITICS)/$(3)_$(1).spef,$($(2)_PARASITICS)/$$(echo $(1) | tr a-z A-Z).spef)
own_spef = PORT_SPEF=$(or $(PORT_SPEF),$(call corner_spef,$(1),PORT,sch_port)) \
  TOP_SPEF=$(or $(TOP_SPEF),$(call corner_spef,$(1),TOP,sch_top))

.PHONY: own-checks own-self-tests flat-timing clock-report cell-mix hold-report
.PHONY: flat-timing-self-test clock-report-self-test cell-mix-self-test hold-report-self-test

# Each check and each mode and corner is a target of its own, so that OWN_JOBS of them run side by
# side; -k runs every one of them even after a failure, and make still fails. A flat session peaks
# at about 8.4 GB and the hold report at about 10.8 GB, so four side by side stay within 48 GB.
OWN_JOBS ?= 4
own_runs = $(foreach corner,ss tt ff,$(foreach mode,func shift,flat-timing-$(mode)-$(corner))) \
  clock-report-func clock-report-shift cell-mix hold-report
own_self_tests = flat-timing-self-test clock-report-self-test cell-mix-self-test hold-report-self-test

own-checks:
	@$(MAKE) --no-print-directory -k -j$(OWN_JOBS) $(own_runs)

own-self-tests:
	@$(MAKE) --no-print-directory -k -j$(OWN_JOBS) $(own_self_tests)

flat-timing: $(filter flat-timing-%,$(own_runs))
clock-report: clock-report-func clock-report-shift

flat_timing_runs = $(filter flat-timing-%,$(own_runs))
.PHONY: $(flat_timing_runs) clock-report-func clock-report-shift
$(flat_timing_runs): flat-timing-%:
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	  $(call own_run,flat_timing_$${mode}_$${corner},CORNER=$$corner MODE=$$mode $(call own_spef,$$corner) \
	    $(own_sta) scripts/flat_timing.tcl)

clock-report-func clock-report-shift: clock-report-%:
	@$(call own_run,clock_report_$*,CORNER=ss MODE=$* $(call own_spef,ss) \
	  $(own_sta) scripts/clock_report.tcl)

cell-mix:
	@$(call own_run,cell_mix,openroad -no_init -no_splash -exit scripts/cell_mix.tcl)

hold-report:
	@$(call own_run,hold_report,$(call own_spef,tt) THREADS=$(OWN_THREADS) tclsh scripts/hold_report.tcl)

# each check on a doctored copy of its input, which it must fail
flat-timing-self-test:
	@$(call own_run,flat_timing_self_test,SELF_TEST=1 CORNER=ss MODE=func $(call own_spef,ss) \
	  $(own_sta) scripts/flat_timing.tcl)

clock-report-self-test:
	@$(call own_run,clock_report_self_test,SELF_TEST=1 CORNER=ss MODE=func $(call own_spef,ss) \
	  $(own_sta) scripts/clock_report.tcl)

cell-mix-self-test:
	@$(call own_run,cell_mix_self_test,SELF_TEST=1 openroad -no_init -no_splash -exit scripts/cell_mix.tcl)

hold-report-self-test:
	@$(call own_run,hold_report_self_test,$(call own_spef,tt) THREADS=$(OWN_THREADS) \
	  tclsh scripts/hold_report.tcl --self-test)
