# xbar_plane synthesis in ORFS

export DESIGN_NAME = xbar_plane
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/xbar_plane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The partitions are hardened apart and stay black boxes here. Their RTL is still
# elaborated, so the RAM cell inside must be known.
export SYNTH_BLACKBOXES = xbar_tile xbar_sched
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Mapping
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
