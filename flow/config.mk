export DESIGN_NAME = ingleton_rar
export DESIGN_NICKNAME = ingleton_rar
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR := $(PROJECT_DIR)/rtl
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAM_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/ingleton_rar.sdc
# slang reads the immediate assertion in the metric combiner, and ORFS passes it --ignore-assertions
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
# abc would take the input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# macros and pads
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
                        $(IO_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# corners
export CORNERS = slow fast

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_LIMIT = 1.2
export IO_LENGTH = 180
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export MACRO_CHANNEL = 40
export MACRO_HALO = 20

# placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
