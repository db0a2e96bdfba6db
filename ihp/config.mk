export DESIGN_NAME = tnr_top
export DESIGN_NICKNAME = tnr_ihp
export PLATFORM = ihp-sg13g2

# DESIGN
# The same RTL as the sky130 block, with the IHP kit wrappers in place of the sky130 ones.
SEGMENTS ?= $(shell sed -n 's/^ *parameter int SEGMENTS = \([0-9]*\).*/\1/p' rtl/tnr_top.sv)
IHP_RTL_FILES = $(shell python3 -c "import json; print(' '.join(f.replace('rtl/sky130/', 'rtl/ihp/') for f in json.load(open('design.json'))['files']))")
export VERILOG_FILES = $(IHP_RTL_FILES)
export VERILOG_TOP_PARAMS = SEGMENTS $(SEGMENTS)
export SDC_FILE = ihp/tnr_ihp.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# MEMORIES
IHP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(IHP_SRAM)/lef/$(master).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach master,$(SRAM_MASTERS),$(IHP_SRAM)/lib/$(master)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach master,$(SRAM_MASTERS),$(IHP_SRAM)/lib/$(master)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach master,$(SRAM_MASTERS),$(IHP_SRAM)/lib/$(master)_typ_1p20V_25C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
