# ==============================================================================
# synth_keep.tcl  Wrappers kept as hierarchy in synthesis
# ==============================================================================

# Flat synthesis merges equal registers across instances, which would join two
# synchronizers of one signal into one. Keeping the wrappers also keeps their
# register and macro names, which the constraints and the floorplan look up.
# read_slang gives each instance its own module, named after the wrapper and a
# '$' suffix, so both forms are selected.
foreach wrapper {sram_256x32 sram_512x32 clock_gate synchronizer reset_sync} {
  setattr -mod -set keep_hierarchy 1 $wrapper "${wrapper}\$*"
}

# A held register that drives a module output directly takes the name of the
# output in synthesis. Keeping the held_ wires keeps the held_ name on the net
# that the register drives, where the constraints look for it as well.
setattr -set keep 1 w:held_*
