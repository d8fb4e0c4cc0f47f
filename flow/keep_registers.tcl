# Registers that only scan reads
source $::env(FLOW_DIR)/checks.tcl

# Keep every flop through the dead logic removal of the floorplan stage
# The collars' observe flops feed only themselves until the chains are stitched after placement.
# The scan swap makes each flop anew, which clears this again.
set flops [get_cells -filter "ref_name =~ DFFHQN*" *]
set_dont_touch $flops
flow_note "scan: [llength $flops] flops kept for the chains"
