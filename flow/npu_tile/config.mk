# ORFS synthesis settings of the tile
export DESIGN_NAME = npu_tile
export PLATFORM = asap7

# frontend and hierarchy
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(NPU_FLOW)/common/synth.tcl
export SYNTH_CLOCK_GATE_MIN_FLOPS = 16

# Slow corner and LVT only. SLVT is left to the timing repair in placement,
# where its share can be counted.
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS =
export ABC_AREA = 0

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*
