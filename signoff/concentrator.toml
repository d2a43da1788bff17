# ==============================================================================
# concentrator.toml  Sign-off configuration of the concentrator block
# ==============================================================================

include = "signoff/concentrator.limits.toml"
design  = "design.json"
patience = 4

# clk_tx is twice clk_bc and in phase with it at the pins, so the bunch
# counter and orbit marker reach the transmitter on timed paths.
related_clocks = [["clk_bc", "clk_tx"]]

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
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_busy_monitor.core_busy", "u_config_shadow.acknowledge_toggle", "u_config_shadow.request_toggle",
          "u_config_shadow.status_acknowledge", "u_config_shadow.status_toggle", "u_config_shadow.waiting_valid",
          "u_output_fifo.read_binary[4]", "u_output_fifo.read_gray", "u_output_fifo.write_binary[4]",
          "u_output_fifo.write_gray",
          "u_port_fifo_*.read_binary[3]", "u_port_fifo_*.read_gray", "u_port_fifo_*.write_binary[3]",
          "u_port_fifo_*.write_gray",
          "u_register_port.acknowledge_level", "u_register_port.request_level",
          "u_trigger_fifo.read_binary[4]", "u_trigger_fifo.read_gray", "u_trigger_fifo.write_binary[4]",
          "u_trigger_fifo.write_gray"]
reason = "Gray pointers, their wrap bits, handshake toggles and levels, each into a two-register synchronizer of the receiving clock"
# The wrap bit is the top bit of a binary pointer: bit 4 of the 16-entry
# trigger and output FIFOs, and bit 3 of the port FIFOs at PORT_FIFO_DEPTH 8,
# the depth that is built (bit 5 at depth 32). Synthesis merges a Gray
# pointer's top bit with the equal wrap bit, so either name can drive the
# synchronizer (u_port_fifo_7's write side in run 27).

[[crossing]]
scheme = "reset"
from   = ["rst_bc_n", "rst_core_n", "rst_tx_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through two registers of every clock that takes it (reset_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_output_fifo.held_memory", "u_trigger_fifo.held_memory", "u_port_fifo_*.held_memory",
          "u_register_port.held_read_data", "u_register_port.port_address", "u_register_port.port_write",
          "u_register_port.port_write_data", "u_config_shadow.held_status", "u_config_shadow.held_snapshot"]
reason = "FIFO words and held transfer registers, read only once the synchronized pointer or toggle of their own transfer allows it"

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
# Extra benches
# ------------------------------------------------------------------------------

# Gated edges of every clock gate, counted through a bind, so that it also
# runs on the flattened RTL of the mutant runs (design specification, 5.3)
[[extra_bench]]
top      = "concentrator_gate_tb"
files    = ["model/concentrator_model.sv", "tb/concentrator_bus.sv", "tb/bench_random.sv", "tb/bench_log.sv",
            "tb/event_data.sv", "tb/hit_pattern.sv", "tb/tdc_driver.sv", "tb/link_driver.sv",
            "tb/register_host.sv", "tb/output_monitor.sv", "tb/bench_env.sv", "tb/gate_watch.sv",
            "tb/tests_clock_gates.sv", "tb/concentrator_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Runs outside the main bench, whose 12 runs are the most a bench may hold
# and whose files are locked: TRIGGER_LOST through bit 15 to its 0xFFFF
# limit. tests/extra/run.sh runs them alone, from this entry.
[[extra_bench]]
top      = "concentrator_extra_tb"
files    = ["model/concentrator_model.sv", "tb/concentrator_bus.sv", "tb/bench_random.sv", "tb/bench_log.sv",
            "tb/event_data.sv", "tb/hit_pattern.sv", "tb/tdc_driver.sv", "tb/link_driver.sv",
            "tb/register_host.sv", "tb/output_monitor.sv", "tb/bench_env.sv",
            "tb/tests_counters.sv", "tb/concentrator_extra_tb.sv"]
plusargs = ["+test=counters +seed=13"]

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

# Bit 15 of TRIGGER_LOST is lost on the read path; only a count of 0x8000 or
# more shows it, which the counters run of the extra bench reaches with
# accepts lost under rst_core_n
[[fault]]
patch   = "tests/faults/trigger_lost_bit15.patch"
command = "tests/extra/run.sh"
says    = "EXTRA FAIL  +test=counters"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/concentrator.lef"
built     = "build/views/concentrator.lef"

[[rebuilt]]
committed = "views/concentrator_*.lib"
built     = "build/views/concentrator_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"
