# ==============================================================================
# shift.sdc  Scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] crossings.tcl]

# ==============================================================================
# Clocks
# ==============================================================================

# The tester drives one shift clock into all four clock pins.
create_clock -name clk_scan -period 50.0 [get_ports {clk_core clk_bc clk_tx clk_cfg}]

set_clock_uncertainty -setup 1.500 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Every scan register shifts, every clock gate is open and every synchronized
# reset is held inactive while the chains are loaded and unloaded.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Drive, load and derates
# ==============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is characterized at the typical corner only, and the same
# view stands in at the slow and fast corners. A wider derate covers that.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The SRAM address and mask pins carry a 0.04 ns limit in the kit's Liberty
# that no cell meets. The flow reads a copy without it, and this limit, half
# the cells' own 1.5 ns, holds those pins and every other net instead.
set_max_transition 0.75 [current_design]

# The clock distribution drives distance in single clkinv_16 stages whose
# far ends reach up to 0.65 ns at ss (design specification, section 5.4),
# so the clock paths are held to that trunk limit here. The levels below
# the ribs must stay within 0.22 ns at ss, which keeps the clock pins within
# their 150 ps at tt_025C_1v80. A clock-path limit binds every pin of a
# clock, so make check-clocks holds those levels to their own limits.
set_max_transition -clock_path 0.650 [all_clocks]

# ==============================================================================
# West edge, scan ports (clk_scan)
# ==============================================================================

set outside [at_mean_arrival clk_scan]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# ==============================================================================
# Functional ports
# ==============================================================================

# The tester holds the functional inputs while the chains shift, and reads no
# functional output, so both reach only D paths that SCE leaves unselected.
# They are bounded like asynchronous ports, with no hold check.
set crossing_bound 12.475
set functional_inputs [get_ports {tdc_data[*] tdc_valid[*] link_data[*] link_valid tx_suspend
                                  reg_req reg_write reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {tx_data[*] tx_valid reg_ack reg_rdata[*] busy}]
set_max_delay $crossing_bound -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay $crossing_bound -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# ==============================================================================
# Resets
# ==============================================================================

# Reset pins assert asynchronously and still reach the reset_sync registers in
# this mode, so they keep the functional bound with no hold check.
set reset_inputs [get_ports {rst_core_n rst_bc_n rst_tx_n rst_cfg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ==============================================================================
# Functional clock domain crossings
# ==============================================================================

# SCE selects SCD in this mode, so the D paths of the functional crossings carry
# no data while the chains shift. They keep their functional bound by pin, with
# no hold check, so that they draw no hold repair across unrelated trees.
set first_stages [get_pins *first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Held registers feed D pins in the reading clock, and SCD pins along the
# chain. Only the D paths are excepted, for the reason above. No held register
# reaches a clock gate enable.
set held        [held_clock_pins clk_scan]
set data_inputs [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $data_inputs
set_false_path -hold -from $held -to $data_inputs
