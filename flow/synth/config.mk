# Celadon-FMT synthesis settings

synth_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
# PLATFORM_DIR, VERILOG_FILES, SDC_FILE and DONT_USE_CELLS come from the
# Makefile, which also pins NUM_CORES.
export DESIGN_NAME = celadon_fmt
export DESIGN_NICKNAME = celadon_fmt
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Libraries
# The platform defaults to the fast corner. Mapping at SS keeps the logic
# depth honest for the slow-corner setup target.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock,
# so adders go through ABC like any other logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every module keeps its level, so that registers replicated across the
# lanes are not merged into one flop that drives the whole array.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Own script with leaf clock gates and one tie cell per constant bit
export SYNTH_SCRIPT = $(synth_dir)/synth.tcl
