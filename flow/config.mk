# ipm flow settings

# design
export DESIGN_NAME = ipm
export PLATFORM = ihp-sg13g2
IPM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON ?= $(IPM_ROOT)/design.json
export VERILOG_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(IPM_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))
export SDC_FILE = $(IPM_ROOT)/constraints/ipm_func.sdc

# memories
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib

# corners
# Synthesis maps against the slow corner, where the 115 MHz target applies.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The area script maps for delay and gives faster logic on this kit than the speed script.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695.6
export SYNTH_HIER_SEPARATOR = .
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_UTILIZATION = 52
export RECTANGLE_DIE = 0
export DIE_ASPECT = 1.5
export DIE_HALF_ROWS = 233
export NOTCH_WIDTH = 0.4
export NOTCH_HEIGHT = 0.5
export MACRO_CHANNEL = 100
export MACRO_GAP = 120
export MACRO_HALO = 10
export MACRO_BACK_GAP = 2.0
export MACRO_ORIENTATIONS = R0 MX
export FLOP_AREA = 48.9888
export SCAN_FLOP_AREA = 63.504

# pins
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_PIN_LAYER = TopMetal1

# scan
export SCAN_CHAINS = 8
export SCAN_CHAINS_AXIL = 1

# placement
export PLACE_DENSITY = 0.60
export PORT_BUFFER = sg13g2_buf_4
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_WIRE_LENGTH = 1000
export OPENROAD_THREADS = 8

# spare cells
# Each entry is kind:cell, and the spares are named SPARE_PREFIX, the cluster's number and the kind.
# A cluster centred in each square of the pitch lies within 141 um of every cell of its square, and
# the inner corner stays free of clusters for SPARE_CORNER_KEEPOUT um each way.
export SPARE_PREFIX = spare_
export SPARE_PITCH = 200
export SPARE_CORNER_KEEPOUT = 100
export SPARE_CELLS = nand:sg13g2_nand2_2 nor:sg13g2_nor2_2 inverter:sg13g2_inv_2 strong_inverter:sg13g2_inv_4 \
  and_or_invert:sg13g2_a21oi_2 mux:sg13g2_mux2_2 xor:sg13g2_xor2_1 buffer:sg13g2_buf_4 \
  flop_0:sg13g2_sdfrbpq_1 flop_1:sg13g2_sdfrbpq_1
