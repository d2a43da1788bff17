# ==============================================================================
# concentrator.toml  Sign-off configuration of the concentrator block
# ==============================================================================

include = "signoff/concentrator.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/concentrator/results/sky130hd/concentrator/base/1_2_yosys.v"
odb   = "build/concentrator/results/sky130hd/concentrator/base/6_final.odb"
gds   = "build/concentrator/results/sky130hd/concentrator/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The SRAM Liberty limits every input to a 0.04 ns transition, the top of its
# own table, which no cell meets at the slow corner. The pins are held to the
# SDC's 0.75 ns instead.
[[timing.macro_pin]]
name   = ["u_input_buffer_*.u_memory/u_macro/*", "u_event_buffer.u_bank_*/u_macro/*"]
reason = "the SRAM Liberty's 0.04 ns input transition limit is the edge of its own table, and no driver meets it at ss"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs tied low"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"

# ------------------------------------------------------------------------------
# Scan port budgets, shift mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Faults for the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/orbit_toggle_unreset.patch"
command = "tests/fourstate/run.sh"
says    = "FOURSTATE FAIL"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"
