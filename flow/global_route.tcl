# Global route stage
source $::env(FLOW_DIR)/checks.tcl

# Report the slack on global route parasitics
report_clock_trees
report_corners "global route"
report_cells "global route"
write_stage_def 5_1_grt
