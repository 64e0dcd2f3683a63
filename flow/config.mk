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

# WIRES
# Layer RC from the extraction rules and run 08's routed database, for every stage's estimates
export LAYER_PARASITICS_FILE = $(KBMR_ROOT)/flow/set_rc.tcl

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
export HOLD_SLACK_MARGIN = 10
# Setup is repaired 10 ps past zero at placement, tree and global route. The layer RC of flow/set_rc.tcl matches the
# extraction only in the mean, and on run 08 single long nets and leaf skew still took 23 ps beyond its estimate.
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# flow/cts.tcl shapes the tree (CTS_ARGS) and takes the SRAM and register file clock pins off their nets before it
# is built. flow/cts_post.tcl puts a buffer at each clock pin, hangs the macros on the register tree, sources the
# constraints again with the tree built, repairs timing and legalizes.
export PRE_CTS_TCL = $(KBMR_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(KBMR_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
