export DESIGN_NAME = kuduro_bmr
export DESIGN_NICKNAME = kuduro_bmr
export PLATFORM = asap7

export VERILOG_FILES = $(KBMR_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(KBMR_ROOT)/constraints/kuduro_bmr.sdc

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# The queues, the ring and the FIFO entries are register arrays by design, the largest about 22k bits
export SYNTH_MEMORY_MAX_BITS = 32768

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_AREA = $(KBMR_DIE_AREA)
export CORE_AREA = $(KBMR_CORE_AREA)
export POST_FLOORPLAN_TCL = $(KBMR_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(KBMR_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(KBMR_ROOT)/flow/place.tcl
export POST_DETAIL_PLACE_TCL = $(KBMR_ROOT)/flow/place_detail.tcl
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The clock stage takes the SRAM and register file clock pins off their nets before clock_tree_synthesis and hangs
# them on the register tree after it, since the tree builder would otherwise give the macros a tree of their own
# that arrives well before the flops. It then sources the SDC again with clock_tree_built set, repairs timing and
# legalizes (SKIP_CTS_REPAIR_TIMING, POST_CTS_TCL).
