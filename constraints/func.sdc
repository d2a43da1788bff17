# ==============================================================================
# func.sdc  Functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] crossings.tcl]

# ==============================================================================
# Clocks
# ==============================================================================

# clk_tx is exactly twice clk_bc and in phase with it at the pins, so the
# paths from clk_bc to clk_tx (bunch counter, orbit marker) are timed.
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_bc   -period 24.950 [get_ports clk_bc]
create_clock -name clk_tx   -period 12.475 [get_ports clk_tx]
create_clock -name clk_cfg  -period 100.00 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.749 [get_clocks clk_bc]
set_clock_uncertainty -setup 0.375 [get_clocks clk_tx]
set_clock_uncertainty -setup 3.000 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift is off in this mode, so every clock gate follows its enable and
# every synchronized reset follows its pin. The flow reads this file through
# flow.sdc, which leaves both pins free so that port buffering and repair
# reach their nets and the shift paths are repaired too.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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
# North edge, TDC ports (clk_bc)
# ==============================================================================

set outside [at_mean_arrival clk_bc]
set tdc_inputs [get_ports {tdc_data[*] tdc_valid[*]}]
set_input_delay {*}$outside -max 12.5 $tdc_inputs
set_input_delay {*}$outside -min 0.0  $tdc_inputs

# ==============================================================================
# East edge, link words (clk_bc)
# ==============================================================================

set outside [at_mean_arrival clk_bc]
set link_inputs [get_ports {link_data[*] link_valid}]
set_input_delay {*}$outside -max 10.0 $link_inputs
set_input_delay {*}$outside -min 0.0  $link_inputs

# ==============================================================================
# East edge, serializer port (clk_tx)
# ==============================================================================

set outside [at_mean_arrival clk_tx]
set tx_outputs [get_ports {tx_data[*] tx_valid}]
set_output_delay {*}$outside -max 5.0 $tx_outputs
set_output_delay {*}$outside -min 0.0 $tx_outputs
set_input_delay  {*}$outside -max 6.2 [get_ports tx_suspend]
set_input_delay  {*}$outside -min 0.0 [get_ports tx_suspend]

# ==============================================================================
# South edge, register port (clk_cfg) and busy (clk_bc)
# ==============================================================================

set outside [at_mean_arrival clk_cfg]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside -max 50.0 $register_inputs
set_input_delay  {*}$outside -min 0.0  $register_inputs
set_output_delay {*}$outside -max 50.0 $register_outputs
set_output_delay {*}$outside -min 0.0  $register_outputs

set outside [at_mean_arrival clk_bc]
set_output_delay {*}$outside -max 11.2 [get_ports busy]
set_output_delay {*}$outside -min 0.0  [get_ports busy]

# ==============================================================================
# Resets
# ==============================================================================

# Reset pins assert asynchronously and are released through reset_sync in
# each domain, so they are bounded by the shortest period with no hold check.
set crossing_bound 12.475
set reset_inputs [get_ports {rst_core_n rst_bc_n rst_tx_n rst_cfg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ==============================================================================
# Scan ports
# ==============================================================================

# The scan input reaches only SCD, which SCE leaves unselected in this mode,
# and the tester holds it. It is bounded like an asynchronous input.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# The scan outputs are read only in shift mode. With scan_en at 0 each is a
# constant 0 behind its AND gate, so only the flow, which leaves scan_en free,
# gives them the same bound.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  # A chain hop where the clock changes runs from a lockup latch to the next
  # SCD, which SCE leaves unselected in this mode. It is bounded like a crossing.
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# A first stage samples a Gray pointer, a handshake level or a reset from
# another clock, and the second stage resolves it. Bound the path by the
# shortest period and drop the hold check, which has no meaning there.
set first_stages [get_pins *first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Held registers are read in another clock only after a synchronized pointer
# or handshake shows them stable. The same bound and no hold check apply from
# the held registers of one clock to the data pins of the registers of the
# clock that reads them. No held register reaches a clock gate enable, so the
# gate latches keep their checks.

# Port and trigger FIFO storage, register shadow snapshot
set held    [held_clock_pins clk_bc]
set readers [all_registers -clock clk_core -data_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $readers
set_false_path -hold -from $held -to $readers

# Status snapshot for register reads
set held    [held_clock_pins clk_core]
set readers [all_registers -clock clk_bc -data_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $readers
set_false_path -hold -from $held -to $readers

# Output FIFO storage
set readers [all_registers -clock clk_tx -data_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $readers
set_false_path -hold -from $held -to $readers

# Register port request, address and write data
set held    [held_clock_pins clk_cfg]
set readers [all_registers -clock clk_bc -data_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $readers
set_false_path -hold -from $held -to $readers

# Register port read data
set held    [held_clock_pins clk_bc]
set readers [all_registers -clock clk_cfg -data_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $held -to $readers
set_false_path -hold -from $held -to $readers
