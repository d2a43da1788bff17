# ==============================================================================
# func.sdc  Port constraints of the concentrator, functional mode
# ==============================================================================

# Written from constraints/func.sdc on the final layout.
#
# The port budgets count from the mean clock arrival at the block's
# registers. That arrival is given here as the insertion from the block's
# clock pin, in ns, at the corner named by ::block_corner (the slow corner
# unless it is set). -max takes the latest arrival and -min the earliest.
# An input adds it, and an output takes it off, since there the arrival
# moves the capture edge.

set insertion {
  ss_100C_1v60 {
    clk_bc,max    2.909
    clk_bc,min    2.632
    clk_cfg,max   1.981
    clk_cfg,min   1.792
    clk_tx,max    1.810
    clk_tx,min    1.638
  }
  tt_025C_1v80 {
    clk_bc,max    1.719
    clk_bc,min    1.555
    clk_cfg,max   1.115
    clk_cfg,min   1.009
    clk_tx,max    1.053
    clk_tx,min    0.953
  }
  ff_n40C_1v95 {
    clk_bc,max    1.177
    clk_bc,min    1.065
    clk_cfg,max   0.772
    clk_cfg,min   0.699
    clk_tx,max    0.745
    clk_tx,min    0.674
  }
}
if {![info exists ::block_corner]} {
  set ::block_corner ss_100C_1v60
}
array set arrival [dict get $insertion $::block_corner]

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_core -period 13.333 [get_ports {clk_core}]
create_clock -name clk_bc -period 24.950 [get_ports {clk_bc}]
create_clock -name clk_tx -period 12.475 [get_ports {clk_tx}]
create_clock -name clk_cfg -period 100.00 [get_ports {clk_cfg}]
set_clock_uncertainty -setup 0.400 [get_clocks {clk_core}]
set_clock_uncertainty -setup 0.749 [get_clocks {clk_bc}]
set_clock_uncertainty -setup 0.375 [get_clocks {clk_tx}]
set_clock_uncertainty -setup 3.000 [get_clocks {clk_cfg}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_bc clk_tx clk_cfg}]
set_propagated_clock [get_clocks {clk_core clk_bc clk_tx clk_cfg}]

# ==============================================================================
# Mode
# ==============================================================================

set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]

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
set_max_transition -clock_path 0.650 [get_clocks {clk_core clk_bc clk_tx clk_cfg}]

# ==============================================================================
# Port budgets
# ==============================================================================

set_input_delay -max -clock clk_bc [expr {12.5 + $arrival(clk_bc,max)}] [get_ports {tdc_data[*] tdc_valid[*]}]
set_input_delay -min -clock clk_bc [expr {0.0 + $arrival(clk_bc,min)}] [get_ports {tdc_data[*] tdc_valid[*]}]
set_input_delay -max -clock clk_bc [expr {10.0 + $arrival(clk_bc,max)}] [get_ports {link_valid link_data[*]}]
set_input_delay -min -clock clk_bc [expr {0.0 + $arrival(clk_bc,min)}] [get_ports {link_valid link_data[*]}]
set_output_delay -max -clock clk_tx [expr {5.0 - $arrival(clk_tx,max)}] [get_ports {tx_valid tx_data[*]}]
set_output_delay -min -clock clk_tx [expr {0.0 - $arrival(clk_tx,min)}] [get_ports {tx_valid tx_data[*]}]
set_input_delay -max -clock clk_tx [expr {6.2 + $arrival(clk_tx,max)}] [get_ports {tx_suspend}]
set_input_delay -min -clock clk_tx [expr {0.0 + $arrival(clk_tx,min)}] [get_ports {tx_suspend}]
set_input_delay -max -clock clk_cfg [expr {50.0 + $arrival(clk_cfg,max)}] [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -min -clock clk_cfg [expr {0.0 + $arrival(clk_cfg,min)}] [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay -max -clock clk_cfg [expr {50.0 - $arrival(clk_cfg,max)}] [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -min -clock clk_cfg [expr {0.0 - $arrival(clk_cfg,min)}] [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -max -clock clk_bc [expr {11.2 - $arrival(clk_bc,max)}] [get_ports {busy}]
set_output_delay -min -clock clk_bc [expr {0.0 - $arrival(clk_bc,min)}] [get_ports {busy}]

# ==============================================================================
# Port exceptions
# ==============================================================================

set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_bc_n rst_cfg_n rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_bc_n rst_cfg_n rst_core_n rst_tx_n}]
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# ==============================================================================
# Applied inside the block
# ==============================================================================

# These name the block's own pins and cells. They hold for the timing
# inside the block, which the Liberty models carry, and do not apply at
# the top.
#   set_timing_derate -early 0.90 -cell_delay 2 library cells (sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8)
#   set_timing_derate -late 1.10 -cell_delay 2 library cells (sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8)
#   set_max_delay 12.475 -ignore_clock_latency -from 8 cells (scan_lockup_0_0, scan_lockup_0_1, ...)
#   set_false_path -hold -from 8 cells (scan_lockup_0_0, scan_lockup_0_1, ...)
#   set_max_delay 12.475 -ignore_clock_latency -to 101 pins (u_busy_monitor.u_core_busy_sync/first_stage$_DFF_PN1_/D, u_config_shadow.u_acknowledge_sync/first_stage$_DFF_PN0_/D, ...)
#   set_false_path -hold -to 101 pins (u_busy_monitor.u_core_busy_sync/first_stage$_DFF_PN1_/D, u_config_shadow.u_acknowledge_sync/first_stage$_DFF_PN0_/D, ...)
#   set_max_delay 12.475 -ignore_clock_latency -from 2745 pins (u_config_shadow.held_snapshot[0]$_DFFE_PP_/CLK, u_config_shadow.held_snapshot[100]$_DFFE_PP_/CLK, ...) -to 30691 pins (_76318_/D, _76318_/RESET_B, ...)
#   set_false_path -hold -from 2745 pins (u_config_shadow.held_snapshot[0]$_DFFE_PP_/CLK, u_config_shadow.held_snapshot[100]$_DFFE_PP_/CLK, ...) -to 30691 pins (_76318_/D, _76318_/RESET_B, ...)
#   set_max_delay 12.475 -ignore_clock_latency -from 592 pins (u_config_shadow.held_status[0]$_DFFE_PP_/CLK, u_config_shadow.held_status[10]$_DFFE_PP_/CLK, ...) -to 12204 pins (_76319_/D, _76319_/RESET_B, ...)
#   set_false_path -hold -from 592 pins (u_config_shadow.held_status[0]$_DFFE_PP_/CLK, u_config_shadow.held_status[10]$_DFFE_PP_/CLK, ...) -to 12204 pins (_76319_/D, _76319_/RESET_B, ...)
#   set_max_delay 12.475 -ignore_clock_latency -from 592 pins (u_config_shadow.held_status[0]$_DFFE_PP_/CLK, u_config_shadow.held_status[10]$_DFFE_PP_/CLK, ...) -to 441 pins (scan_lockup_0_2/D, u_output_fifo.read_binary[0]$_DFFE_PN0P_/D, ...)
#   set_false_path -hold -from 592 pins (u_config_shadow.held_status[0]$_DFFE_PP_/CLK, u_config_shadow.held_status[10]$_DFFE_PP_/CLK, ...) -to 441 pins (scan_lockup_0_2/D, u_output_fifo.read_binary[0]$_DFFE_PN0P_/D, ...)
#   set_max_delay 12.475 -ignore_clock_latency -from 38 pins (u_register_port.port_address[0]$_DFFE_PP_/CLK, u_register_port.port_address[1]$_DFFE_PP_/CLK, ...) -to 12204 pins (_76319_/D, _76319_/RESET_B, ...)
#   set_false_path -hold -from 38 pins (u_register_port.port_address[0]$_DFFE_PP_/CLK, u_register_port.port_address[1]$_DFFE_PP_/CLK, ...) -to 12204 pins (_76319_/D, _76319_/RESET_B, ...)
#   set_max_delay 12.475 -ignore_clock_latency -from 2745 pins (u_config_shadow.held_snapshot[0]$_DFFE_PP_/CLK, u_config_shadow.held_snapshot[100]$_DFFE_PP_/CLK, ...) -to 384 pins (u_register_port.pin_address[0]$_DFF_P_/D, u_register_port.pin_address[0]$_DFF_P_/SCD, ...)
#   set_false_path -hold -from 2745 pins (u_config_shadow.held_snapshot[0]$_DFFE_PP_/CLK, u_config_shadow.held_snapshot[100]$_DFFE_PP_/CLK, ...) -to 384 pins (u_register_port.pin_address[0]$_DFF_P_/D, u_register_port.pin_address[0]$_DFF_P_/SCD, ...)
