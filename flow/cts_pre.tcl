# ==============================================================================
# cts_pre.tcl  Padding and planned trunks before the tree
# ==============================================================================

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl
