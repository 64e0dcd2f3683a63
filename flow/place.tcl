source $::env(KBMR_ROOT)/flow/scan.tcl

# SCAN CHAINS
scan_stitch
