# ==============================================================================
# clock_tree.tcl  Clock tree stage with the planned distribution
# ==============================================================================

# The distribution is built from the pins down to the leaves by
# clock_trunks.tcl, so the tree builder does not run.
utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_trunks.tcl

# Trunk wires
create_ndr -name clock_trunk -spacing {met3:0.6 met4:0.6}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The gate copies share their enable and test enable nets, which now reach
# across each gated region and need buffers.
estimate_parasitics -placement
repair_design_helper
detailed_placement

source $::env(FLOW_DIR)/cts_post.tcl

report_metrics 4 "cts final"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
