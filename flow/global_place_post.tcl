# After global placement

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/cascade_buffers.tcl
