// ==============================================================================
// files.f  RTL source list, leaf modules first
// ==============================================================================

// Wrappers
rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/crossing_fifo.sv

// clk_bc, clk_cfg and clk_tx units
rtl/port_capture.sv
rtl/command_receiver.sv
rtl/config_registers.sv
rtl/register_port.sv
rtl/config_shadow.sv
rtl/bunch_counter.sv
rtl/busy_monitor.sv
rtl/transmitter.sv

// Leaf path
rtl/input_buffer.sv
rtl/event_sequencer.sv
rtl/time_offset.sv
rtl/hit_queue.sv

// Merge tree, event banks and framer
rtl/merge_node.sv
rtl/event_buffer.sv
rtl/framer.sv

// Top
rtl/concentrator.sv
