{
  "top": "concentrator",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/crossing_fifo.sv",
    "rtl/port_capture.sv",
    "rtl/input_buffer.sv",
    "rtl/event_sequencer.sv",
    "rtl/time_offset.sv",
    "rtl/hit_queue.sv",
    "rtl/merge_node.sv",
    "rtl/event_buffer.sv",
    "rtl/framer.sv",
    "rtl/transmitter.sv",
    "rtl/command_receiver.sv",
    "rtl/config_registers.sv",
    "rtl/register_port.sv",
    "rtl/config_shadow.sv",
    "rtl/bunch_counter.sv",
    "rtl/busy_monitor.sv",
    "rtl/concentrator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_bc",   "period_ns": 24.950, "target_ns": 24.950},
    {"port": "clk_tx",   "period_ns": 12.475, "target_ns": 12.475},
    {"port": "clk_cfg",  "period_ns": 100.0,  "target_ns": 100.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_bc_n",  "active": "low", "sync": false},
    {"port": "rst_tx_n",  "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "concentrator_tb",
    "files": ["model/concentrator_model.sv", "tb/concentrator_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/spec.rst",
  "model": "model/concentrator_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
