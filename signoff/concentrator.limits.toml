# ==============================================================================
# concentrator.limits.toml  Specification limits of the concentrator block
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 66000                      # ceiling: twice the planned 33,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer        = "met4"          # signals on met1 to met4
top_supply_layer = "met5"          # met5 carries the chip's power straps

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[timing]
max_delay_ns = 12.475              # crossing bound: the shortest functional period

# ------------------------------------------------------------------------------
# Clocks, scan shift mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_scan"        # one test clock on all four clock pins
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.500]

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name           = "clk_bc"
modes          = ["func"]
period_ns      = 24.950
uncertainty_ns = [0.05, 0.749]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.000]

# ------------------------------------------------------------------------------
# Ports, every mode
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "tdc_*"                 # north edge, clk_bc
modes    = ["func"]
input_ns = [0.0, 12.5]

[[timing.port]]
name     = "link_*"                # east edge, clk_bc
modes    = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "tx_*"                 # east edge, clk_tx
modes     = ["func"]
input_ns  = [0.0, 6.2]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "reg_*"                # south edge, clk_cfg
modes     = ["func"]
input_ns  = [0.0, 50.0]
output_ns = [0.0, 50.0]

[[timing.port]]
name      = "busy"                 # south edge, clk_bc
modes     = ["func"]
output_ns = [0.0, 11.2]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# 66 cycles per 64-hit event; the output crossing moves each header by up to
# two clk_tx periods, which over 64 events is 0.03 cycles of resolution
[[goal]]
figure = "bench_event_cycles"
max    = 66.03

[[goal]]
figure = "macro_area_um2"          # eight 256x32 and two 512x32 SRAMs
min    = 2094000

# Outline frozen at RTL freeze: the routed standard-cell area with the ten
# macros at 45% utilization in a 1.5:1 core gives a 3,100 x 2,066 um core
# and a 3,120 x 2,086 um die (6,508,320 um2); the window allows only the
# snap of the outline to the site and manufacturing grids
[[goal]]
figure = "die_area_um2"
min    = 6500000
max    = 6520000
