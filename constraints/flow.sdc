# ==============================================================================
# flow.sdc  Functional constraints as the flow reads them
# ==============================================================================

# Leaves scan_en and test_mode free, so that buffer_ports and repair_design
# reach their nets and timing repair sees the shift paths as well. Sign-off
# reads func.sdc and shift.sdc, which hold both pins by case analysis.
set ::flow_scan_free 1
source $::env(PROJECT_DIR)/constraints/func.sdc
