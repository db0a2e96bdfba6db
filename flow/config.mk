export DESIGN_NAME = tnr_top
export DESIGN_NICKNAME = tnr
export PLATFORM = sky130hd

# DESIGN
SEGMENTS ?= 32
FUNC_SDC ?= constraints/tnr_func.sdc
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_INCLUDES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json')).get('inc') or []))")
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files: design.json lists none)
endif
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_INCLUDES)
export VERILOG_TOP_PARAMS = SEGMENTS $(SEGMENTS)
export SDC_FILE = $(FUNC_SDC)

# KIT
KIT_DIR ?= build/kit
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

# CORNERS
# The SRAMs have a typical view only, which every corner uses. The SDC derates them by 10%.
# Sign-off times hold at the typical corner too, where r7 missed by 61 ps with only the slow and
# fast corners repaired, so the flow repairs all three.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export TYP_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
