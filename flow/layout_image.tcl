read_db $::env(KBMR_IMAGE_DB)
gui::show "source $::env(KBMR_ROOT)/flow/layout_view.tcl" false
