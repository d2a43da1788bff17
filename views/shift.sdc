# ==============================================================================
# shift.sdc  Port constraints of the concentrator, scan shift mode
# ==============================================================================

# Written from constraints/shift.sdc on the final layout.
#
# The port budgets count from the mean clock arrival at the block's
# registers. That arrival is given here as the insertion from the block's
# clock pin, in ns, at the corner named by ::block_corner (the slow corner
# unless it is set). -max takes the latest arrival and -min the earliest.
# An input adds it, and an output takes it off, since there the arrival
# moves the capture edge.

set insertion {
  ss_100C_1v60 {
    clk_scan,max  2.837
    clk_scan,min  2.566
  }
  tt_025C_1v80 {
    clk_scan,max  1.622
    clk_scan,min  1.467
  }
  ff_n40C_1v95 {
    clk_scan,max  1.105
    clk_scan,min  1.000
  }
}
if {![info exists ::block_corner]} {
  set ::block_corner ss_100C_1v60
}
array set arrival [dict get $insertion $::block_corner]

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_scan -period 50.0 [get_ports {clk_bc clk_cfg clk_core clk_tx}]
set_clock_uncertainty -setup 1.500 [get_clocks {clk_scan}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_scan}]
set_propagated_clock [get_clocks {clk_scan}]

# ==============================================================================
# Mode
# ==============================================================================

set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]

# ==============================================================================
# Drive, load and limits
# ==============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.650 [get_clocks {clk_scan}]

# ==============================================================================
# Port budgets
# ==============================================================================

set_input_delay -max -clock clk_scan [expr {10.0 + $arrival(clk_scan,max)}] [get_ports {scan_in[*]}]
set_input_delay -min -clock clk_scan [expr {0.0 + $arrival(clk_scan,min)}] [get_ports {scan_in[*]}]
set_output_delay -max -clock clk_scan [expr {10.0 - $arrival(clk_scan,max)}] [get_ports {scan_out[*]}]
set_output_delay -min -clock clk_scan [expr {0.0 - $arrival(clk_scan,min)}] [get_ports {scan_out[*]}]

# ==============================================================================
# Port exceptions
# ==============================================================================

set_max_delay 12.475 -ignore_clock_latency -from [get_ports {link_valid reg_req reg_write tx_suspend link_data[*] reg_addr[*] reg_wdata[*] tdc_data[*] tdc_valid[*]}]
set_false_path -hold -from [get_ports {link_valid reg_req reg_write tx_suspend link_data[*] reg_addr[*] reg_wdata[*] tdc_data[*] tdc_valid[*]}]
set_max_delay 12.475 -ignore_clock_latency -to [get_ports {busy reg_ack tx_valid reg_rdata[*] tx_data[*]}]
set_false_path -hold -to [get_ports {busy reg_ack tx_valid reg_rdata[*] tx_data[*]}]
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_bc_n rst_cfg_n rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_bc_n rst_cfg_n rst_core_n rst_tx_n}]

# ==============================================================================
# Applied inside the block
# ==============================================================================

# These name the block's own pins and cells. They hold for the timing
# inside the block, which the Liberty models carry, and do not apply at
# the top.
#   set_timing_derate -early 0.90 -cell_delay 2 library cells (sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8)
#   set_timing_derate -late 1.10 -cell_delay 2 library cells (sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8)
#   set_max_delay 12.475 -ignore_clock_latency -to 101 pins (u_busy_monitor.u_core_busy_sync/first_stage$_DFF_PN1_/D, u_config_shadow.u_acknowledge_sync/first_stage$_DFF_PN0_/D, ...)
#   set_false_path -hold -to 101 pins (u_busy_monitor.u_core_busy_sync/first_stage$_DFF_PN1_/D, u_config_shadow.u_acknowledge_sync/first_stage$_DFF_PN0_/D, ...)
#   set_max_delay 12.475 -ignore_clock_latency -from 3375 pins (u_config_shadow.held_snapshot[0]$_DFFE_PP_/CLK, u_config_shadow.held_snapshot[100]$_DFFE_PP_/CLK, ...) -to 13631 pins (_76318_/D, _76319_/D, ...)
#   set_false_path -hold -from 3375 pins (u_config_shadow.held_snapshot[0]$_DFFE_PP_/CLK, u_config_shadow.held_snapshot[100]$_DFFE_PP_/CLK, ...) -to 13631 pins (_76318_/D, _76319_/D, ...)
