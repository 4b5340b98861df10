# xbar_tile synthesis in ORFS

export DESIGN_NAME = xbar_tile
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/xbar_ram_32x46.sv $(PROJECT_DIR)/rtl/xbar_clock_gate.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/xbar_tile*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/xbar_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Ingress RAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
