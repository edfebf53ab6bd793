PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# DESIGN
export DESIGN_NAME     = cumbia_ofmt
export DESIGN_NICKNAME = cumbia_ofmt
export PLATFORM        = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/ofmt_pkg.sv \
                       $(filter-out %/ofmt_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/cumbia_ofmt_func.sdc

export SYNTH_HDL_FRONTEND = slang

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# The fakeregfile has a LEF but no layout.
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
# The stock adder map and the generic ABC pass inside synth are left out, so
# that ABC maps every adder for delay against the 938 ps clock at SS.
export ABC_CLOCK_PERIOD_IN_PS = 938
export ADDER_MAP_FILE         =
# -nordff leaves every register in a flop of its own, named after it, in
# place of the read port of a memory that is mapped to flops.
export SYNTH_ARGS             = -noabc -nordff
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 0
# Runs the stock script with the array flops renamed to their RTL elements.
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth_names.tcl
