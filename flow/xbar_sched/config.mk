# xbar_sched synthesis in ORFS

export DESIGN_NAME = xbar_sched
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/xbar_rr_arbiter.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/xbar_sched*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/xbar_sched_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Mapping
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
