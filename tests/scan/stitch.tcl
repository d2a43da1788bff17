# ==============================================================================
# stitch.tcl  Scan chains stitched into a placed database
# ==============================================================================
# Usage: DATABASE=IN.odb OUT=FOLDER openroad -no_init -exit tests/scan/stitch.tcl
# Writes FOLDER/stitched.odb, FOLDER/stitched.v and FOLDER/chains.txt.

set project [file normalize [file join [file dirname [info script]] ../..]]
set out $::env(OUT)
file mkdir $out

read_db $::env(DATABASE)
source $project/flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

source $project/flow/padding.tcl
detailed_placement
check_placement -verbose
puts "stitch.tcl: check_placement clean"

# ------------------------------------------------------------------------------
# Chains and netlist
# ------------------------------------------------------------------------------

set ::env(WRITE_DB) 1
source $project/tests/scan/trace.tcl
