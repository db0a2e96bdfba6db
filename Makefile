FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# The flow's results depend on the thread count (the detailed router's and the placer's work split),
# and repeat exactly at a fixed one: the sign-off runs pin it here. r14 and earlier used 8.
NUM_CORES ?= 14
SEGMENTS ?= $(shell sed -n 's/^ *parameter int SEGMENTS = \([0-9]*\).*/\1/p' rtl/tnr_top.sv)
WORK ?= build/tnr
KIT_DIR ?= build/kit
# SRAM input slew bound in ns (specification, "SRAM input slew")
SRAM_INPUT_SLEW ?= 0.20
SKY130_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS ?= $(WORK)/views
FUNC_SDC ?= constraints/tnr_func.sdc
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export FLOW_HOME PDK_ROOT SEGMENTS KIT_DIR FUNC_SDC RTL_FILES

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK)/results/sky130hd/tnr/base
LOGS = $(WORK)/logs/sky130hd/tnr/base

SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_FILES = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master)_TT_1p8V_25C.lib $(KIT_DIR)/$(master).lef)
SDC_FILES = $(FUNC_SDC) $(filter-out $(FUNC_SDC),$(wildcard constraints/*.tcl))
COMMON = flow/config.mk $(KIT_FILES)

.PHONY: all kit synth floorplan place cts route final ci-flow check-floorplan timing-summary \
  layout-image cell-count clock-report sram-slew census ihp-netlist views views-compare clock-nets ihp-timing scan-shift compare-kits model cases cases-check function fourstate early test signoff clean-flow
.DELETE_ON_ERROR:

all: place

# KIT
kit: $(KIT_FILES)

$(KIT_FILES) &: flow/kit.tcl
	tclsh flow/kit.tcl $(KIT_DIR) $(SRAM_INPUT_SLEW)

# SYNTHESIS
$(RESULTS)/1_2_yosys.v: $(RTL_FILES) flow/synth.mk $(COMMON)
	$(ORFS) clean_synth
	$(ORFS) yosys-dependencies do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(SDC_FILES)
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# FLOORPLAN
FLOORPLAN_HOOKS = flow/die.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/floorplan.mk $(FLOORPLAN_HOOKS) $(COMMON)
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/place.mk flow/chains.tcl flow/pins.tcl flow/port_buffers.tcl $(COMMON)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/scan_enable.tcl flow/legalize.tcl flow/connect.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb

# CLOCK TREE
CTS_HOOKS = flow/cts.mk flow/pre_cts.tcl flow/legalize.tcl flow/sram_drivers.tcl flow/clock_split.tcl \
  flow/clock_gates.tcl flow/post_cts.tcl flow/clock_root.tcl flow/clock_leaves.tcl flow/clock_apb.tcl flow/clock_ports.tcl \
  flow/port_registers.tcl flow/clock_ungated.tcl flow/clock_sizes.tcl \
  flow/clock_strays.tcl

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS) $(SDC_FILES)
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# ROUTING
ROUTE_HOOKS = flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/grt_repair.tcl

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO
# Repairs what the routed database still misses, on extracted parasitics, or passes it on unchanged.
# The ECO (flow/eco.tcl) writes 5_4_eco.odb; the last step (flow/eco_last.tcl) reads it with
# parasitics extracted from it, takes the diodes off the nets that its antenna rounds overloaded or
# left over the rule, and writes 5_route.odb. Each runs again from the start when the detailed
# router stops on a pin without access point (see flow/eco.tcl and flow/eco_last.tcl), at most
# eight times.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/eco_extract.tcl flow/eco.tcl flow/hold_leftovers.tcl flow/port_clock_eco.tcl \
  flow/port_registers.tcl $(SDC_FILES)
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract TNR_ECO_DB=5_3_fillcell.odb
	rm -f $(RESULTS)/5_4_eco_access.txt
	for try in 1 2 3 4 5 6 7 8; do \
	  rm -f $(RESULTS)/5_4_eco.retry; \
	  if $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$try; then exit 0; fi; \
	  test -f $(RESULTS)/5_4_eco.retry || exit 1; \
	done; echo "the ECO still stopped on pins without access points after 8 runs"; exit 1

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco.odb flow/eco_last.tcl flow/port_clock_eco.tcl flow/port_registers.tcl flow/route.mk
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract TNR_ECO_DB=5_4_eco.odb
	rm -f $(RESULTS)/5_5_eco_last_access.txt
	for try in 1 2 3 4 5 6 7 8; do \
	  rm -f $(RESULTS)/5_5_eco_last.retry; \
	  if $(ORFS) run RUN_SCRIPT=flow/eco_last.tcl RUN_LOG_NAME_STEM=5_5_eco_last_$$try; then exit 0; fi; \
	  test -f $(RESULTS)/5_5_eco_last.retry || exit 1; \
	done; echo "the last ECO step still stopped on pins without access points after 8 runs"; exit 1
	$(ORFS) do-5_route.sdc

route: $(RESULTS)/5_route.odb

# FINISH
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

final: $(RESULTS)/6_final.gds

# CHECKS
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=scripts/ci_flow.tcl RUN_LOG_NAME_STEM=ci_flow TNR_CHECK_DB=3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  TNR_FLOORPLAN_DB=2_floorplan.odb TNR_PLACED_DB=3_3_place_gp.odb

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  TNR_FLOORPLAN_DB=2_floorplan.odb TNR_PLACED_DB=3_3_place_gp.odb

# REPORTS
cell-count: $(RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count TNR_COUNT=$(WORK)/cell_count.txt

timing-summary: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/timing_summary.tcl RUN_LOG_NAME_STEM=timing_summary \
	  TNR_CHECK_DB=3_place.odb TNR_SUMMARY=$(WORK)/3_place_timing.txt

# Skew, insertion delay and clock-pin slew of both clocks in each mode, one corner a session on
# the hand-off SPEF of that corner.
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

clock-report: $(RESULTS)/6_final.odb $(foreach corner,$(CLOCK_CORNERS),$(VIEWS)/tnr_top_$(corner).spef)
	for mode in func shift; do \
	  for corner in $(CLOCK_CORNERS); do \
	    TNR_CLOCK_DB=$(RESULTS)/6_final.odb TNR_CLOCK_CORNER=$$corner TNR_CLOCK_SPEF=$(VIEWS)/tnr_top_$$corner.spef \
	      TNR_SDC=constraints/tnr_$$mode.sdc TNR_CLOCK_REPORT=$(WORK)/clock_report_$${mode}_$$corner.txt \
	      TNR_CLOCK_LIBS="$(SKY130_LIBS)/sky130_fd_sc_hd__$$corner.lib $(filter %.lib,$(KIT_FILES))" \
	      openroad -no_splash -exit -threads $(NUM_CORES) scripts/clock_report.tcl \
	      > $(WORK)/clock_report_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 5 $(WORK)/clock_report_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

# Slew at every SRAM input pin in each mode, one corner a session on the hand-off SPEF of that
# corner, against the bound of the specification's SRAM input slew.
SRAM_SLEW_BOUND ?= $(SRAM_INPUT_SLEW)

sram-slew: $(RESULTS)/6_final.odb $(foreach corner,$(CLOCK_CORNERS),$(VIEWS)/tnr_top_$(corner).spef)
	for corner in $(CLOCK_CORNERS); do \
	  TNR_SRAM_DB=$(RESULTS)/6_final.odb TNR_SRAM_CORNER=$$corner TNR_SRAM_SPEF=$(VIEWS)/tnr_top_$$corner.spef \
	    TNR_SRAM_SDCS="constraints/tnr_func.sdc constraints/tnr_shift.sdc" TNR_SRAM_BOUND=$(SRAM_SLEW_BOUND) \
	    TNR_SRAM_REPORT=$(WORK)/sram_slew_$$corner.txt \
	    TNR_SRAM_LIBS="$(SKY130_LIBS)/sky130_fd_sc_hd__$$corner.lib $(filter %.lib,$(KIT_FILES))" \
	    openroad -no_splash -exit -threads $(NUM_CORES) scripts/sram_slew.tcl \
	    > $(WORK)/sram_slew_$$corner.log 2>&1 \
	    || { tail -n 5 $(WORK)/sram_slew_$$corner.log; exit 1; }; \
	done

LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach master,$(SRAM_MASTERS),$(abspath $(KIT_DIR)/$(master).lef))

IMAGE_STAGE ?= 6_final

layout-image: $(RESULTS)/$(IMAGE_STAGE).odb
	ODB_FILE=$< DEF_FILE=$(WORK)/$(IMAGE_STAGE).def openroad -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -rd def_file=$(WORK)/$(IMAGE_STAGE).def -rd "lef_files=$(LAYOUT_LEFS)" \
	  -rd layer_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp -rd image_file=$(WORK)/$(IMAGE_STAGE).png \
  -r scripts/layout_image.py

# CLOCK POWER CENSUS
# Power of a stage's database by function on the workload's gate duty, at tt (power, slew) and
# ss (insertion, skew, port registers). Placement parasitics before routing, the hand-off SPEF
# of the final database.
CENSUS_STAGE ?= 4_cts
CENSUS_CORNERS = tt_025C_1v80 ss_100C_1v60
CENSUS_OUT ?= $(WORK)/census

$(WORK)/power/gate_duty.txt: $(RTL_FILES) tb/tnr_tb.sv tests/power/sky130_clock_gate_duty.v scripts/gate_duty.sh
	GATE_DUTY_OUT=$(WORK)/power scripts/gate_duty.sh

census: $(RESULTS)/$(CENSUS_STAGE).odb $(WORK)/power/gate_duty.txt $(KIT_FILES) scripts/clock_census.tcl
	mkdir -p $(CENSUS_OUT)
	for corner in $(CENSUS_CORNERS); do \
	  TNR_CENSUS_DB=$(RESULTS)/$(CENSUS_STAGE).odb TNR_CENSUS_CORNER=$$corner TNR_CENSUS_DUTY=$(WORK)/power/gate_duty.txt \
	    TNR_CENSUS_SPEF=$(if $(filter 6_final,$(CENSUS_STAGE)),$(VIEWS)/tnr_top_$$corner.spef) \
	    TNR_CENSUS_LIBS="$(SKY130_LIBS)/sky130_fd_sc_hd__$$corner.lib $(filter %.lib,$(KIT_FILES))" \
	    TNR_SDC=$(FUNC_SDC) TNR_CENSUS_OUT=$(CENSUS_OUT)/$(CENSUS_STAGE)_$$corner \
	    openroad -no_splash -exit -threads $(NUM_CORES) scripts/clock_census.tcl \
	    > $(CENSUS_OUT)/$(CENSUS_STAGE)_$$corner.log 2>&1 \
	    || { tail -n 5 $(CENSUS_OUT)/$(CENSUS_STAGE)_$$corner.log; exit 1; }; \
	done

# IHP REFERENCE NETLIST
# The same RTL with the IHP wrappers, synthesized for SG13G2 and not laid out.
IHP_WORK ?= build/ihp
IHP_RESULTS = $(IHP_WORK)/results/ihp-sg13g2/tnr_ihp/base

$(IHP_RESULTS)/1_synth.odb: $(RTL_FILES) $(subst rtl/sky130/,rtl/ihp/,$(filter rtl/sky130/%,$(RTL_FILES))) ihp/config.mk ihp/tnr_ihp.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=ihp/config.mk \
	  WORK_HOME=$(IHP_WORK) NUM_CORES=$(NUM_CORES) clean_synth synth

ihp-netlist: $(IHP_RESULTS)/1_synth.odb

# HAND-OFF VIEWS

views: $(RESULTS)/6_final.gds $(IHP_RESULTS)/1_synth.odb $(KIT_FILES) scripts/write_views.sh scripts/check_views.sh
	IHP_RESULTS=$(IHP_RESULTS) KIT_DIR=$(KIT_DIR) THREADS=$(NUM_CORES) scripts/write_views.sh $(RESULTS) $(VIEWS)
	KIT_DIR=$(KIT_DIR) scripts/check_views.sh $(VIEWS)

# RECORDS ON THE VIEWS
# Not part of make signoff. views-compare times the hand-off netlist flat with its SPEF at each
# corner, with the SDC as it stands and bare (no driving cells, derates or uncertainty), times
# each Liberty model as a cell, and sets them side by side. clock-nets reports each clock-tree
# net's slew and the sinks' arrivals at ss and tt. Both write into $(VIEWS)/records.
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RECORDS = $(VIEWS)/records

views-compare: scripts/views_compare.tcl scripts/views_compare.py scripts/views_model_timing.tcl
	mkdir -p $(VIEWS_RECORDS)
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(VIEWS) KIT_DIR=$(KIT_DIR) VIEWS_COMPARE_CORNER=$$corner \
	    sta -no_splash -exit scripts/views_compare.tcl > $(VIEWS_RECORDS)/flat_$$corner.log 2>&1 || exit 1; \
	  VIEWS_DIR=$(VIEWS) KIT_DIR=$(KIT_DIR) VIEWS_COMPARE_CORNER=$$corner VIEWS_COMPARE_BARE=1 \
	    sta -no_splash -exit scripts/views_compare.tcl > $(VIEWS_RECORDS)/bare_$$corner.log 2>&1 || exit 1; \
	  VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$corner \
	    sta -no_splash -exit scripts/views_model_timing.tcl > $(VIEWS_RECORDS)/model_$$corner.log 2>&1 || exit 1; \
	  grep '^FLAT' $(VIEWS_RECORDS)/flat_$$corner.log > $(VIEWS_RECORDS)/flat_$$corner.txt || exit 1; \
	  grep '^FLAT' $(VIEWS_RECORDS)/bare_$$corner.log > $(VIEWS_RECORDS)/bare_$$corner.txt || exit 1; \
	  python3 scripts/views_compare.py $(VIEWS) $(VIEWS_RECORDS)/flat_$$corner.txt --corner $$corner \
	    --model $(VIEWS_RECORDS)/model_$$corner.log > $(VIEWS_RECORDS)/compare_$$corner.txt || exit 1; \
	  python3 scripts/views_compare.py $(VIEWS) $(VIEWS_RECORDS)/bare_$$corner.txt bare --corner $$corner \
	    --model $(VIEWS_RECORDS)/model_$$corner.log > $(VIEWS_RECORDS)/compare_bare_$$corner.txt || exit 1; \
	done

clock-nets: scripts/clock_net_slew.tcl
	mkdir -p $(VIEWS_RECORDS)
	for corner in ss_100C_1v60 tt_025C_1v80; do \
	  VIEWS_DIR=$(VIEWS) KIT_DIR=$(KIT_DIR) VIEWS_CORNER=$$corner \
	    sta -no_splash -exit scripts/clock_net_slew.tcl > $(VIEWS_RECORDS)/clock_nets_$$corner.txt 2>&1 \
	    || { tail -n 3 $(VIEWS_RECORDS)/clock_nets_$$corner.txt; exit 1; }; \
	done

# TIMING AT SYNTHESIS ON BOTH KITS
IHP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IHP_SRAM_LIBS = $(foreach master,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master))

ihp-timing: $(IHP_RESULTS)/1_synth.odb $(RESULTS)/1_synth.odb $(KIT_FILES)
	TNR_TIMING_DB=$(IHP_RESULTS)/1_synth.odb TNR_TIMING_SDC=ihp/tnr_ihp.sdc TNR_TIMING_REPORT=$(IHP_WORK)/synth_timing.txt \
	  TNR_TIMING_SLOW="$(IHP_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(addsuffix _slow_1p08V_125C.lib,$(IHP_SRAM_LIBS))" \
	  TNR_TIMING_FAST="$(IHP_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(addsuffix _fast_1p32V_m55C.lib,$(IHP_SRAM_LIBS))" \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/ihp_timing.tcl
	TNR_TIMING_DB=$(RESULTS)/1_synth.odb TNR_TIMING_SDC=$(FUNC_SDC) TNR_TIMING_REPORT=$(WORK)/synth_timing.txt \
	  TNR_TIMING_SLOW="$(SKY130_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT_FILES))" \
	  TNR_TIMING_FAST="$(SKY130_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(filter %.lib,$(KIT_FILES))" \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/ihp_timing.tcl

# MODEL AND CASES
PYTHON ?= python3
CI_DIR ?= build/ci

model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --segments $(SEGMENTS) --out tests/cases

# The committed cases must equal what the generator writes now.
cases-check:
	rm -rf $(CI_DIR)/cases
	$(PYTHON) model/gen_cases.py --segments $(SEGMENTS) --out $(CI_DIR)/cases
	diff -r -q tests/cases $(CI_DIR)/cases

# SIGN-OFF BY THE INSTALLED COMMAND
function:
	signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

early: ci-flow
	signoff run signoff/tnr.toml --early $(abspath $(RESULTS)/3_3_place_gp.odb) --out $(CI_DIR)/early

# PROJECT CHECKS
# Shift through all eight chains of the final netlist at 25 MHz.
SCAN_NETLIST ?= $(RESULTS)/6_final.v

scan-shift: $(RESULTS)/6_final.odb
	scripts/scan_shift.sh $(SCAN_NETLIST)

# The IHP reference netlist against the final netlist on the sustained workload.
compare-kits: $(RESULTS)/6_final.odb $(IHP_RESULTS)/1_synth.odb
	scripts/compare_kits.sh $(RESULTS)/6_final.v $(IHP_RESULTS)/1_2_yosys.v

fourstate:
	scripts/fourstate.sh

# CONTINUOUS INTEGRATION
TEST_STEPS = model cases-check function fourstate ci-flow early

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: make $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The layout to GDS and the hand-off views, the project's own scripts, then every check of the
# installed sign-off command. Each step runs whatever the others give.
SIGNOFF_STEPS = final views check-floorplan clock-report sram-slew scan-shift compare-kits fourstate ihp-timing
SIGNOFF_ARGS ?=

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: make $$step"; fi; \
	done; \
	echo "== signoff run signoff/tnr.toml $(SIGNOFF_ARGS)"; \
	if signoff run signoff/tnr.toml $(SIGNOFF_ARGS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAILED: signoff run"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(WORK)
