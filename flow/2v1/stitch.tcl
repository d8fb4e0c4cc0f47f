# Scan stitch and spare cells
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(SPARE_DIR)/spares.tcl
