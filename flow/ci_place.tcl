read_db $::env(KBMR_GLOBAL_DB)

# LEGALIZATION
# The cells are put on rows and sites with no other change, so that the placement and supply gates and the power
# grid check judge the global placement as the detailed placement stage would see it
detailed_placement
check_placement -verbose

# SUPPLIES
# Port, scan and timing-driven buffers from global placement join the supplies here, as at detailed placement
global_connect

write_db $::env(KBMR_CI_DB)
