# ORFS synthesis settings of the top
export DESIGN_NAME = npu_cluster
export PLATFORM = asap7

# frontend and hierarchy, with the tile left as a black box
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES = npu_tile
export SYNTH_SCRIPT = $(NPU_FLOW)/common/synth.tcl
export SYNTH_CLOCK_GATE_MIN_FLOPS = 16

# slow corner, LVT only
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS =
export ABC_AREA = 0

# Memories. The tile's memories are listed too, because the frontend reads
# the tile's sources before it leaves the tile out.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
