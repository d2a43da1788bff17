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
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_bc",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "clk_tx",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_cfg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "concentrator_tb",
    "files": [
      "model/concentrator_model.sv",
      "tb/concentrator_bus.sv",
      "tb/bench_random.sv",
      "tb/bench_log.sv",
      "tb/event_data.sv",
      "tb/hit_pattern.sv",
      "tb/tdc_driver.sv",
      "tb/link_driver.sv",
      "tb/register_host.sv",
      "tb/output_monitor.sv",
      "tb/bench_env.sv",
      "tb/tests_workload.sv",
      "tb/tests_registers.sv",
      "tb/tests_resets.sv",
      "tb/tests_reset_lengths.sv",
      "tb/tests_suspend.sv",
      "tb/tests_overflow.sv",
      "tb/tests_ports.sv",
      "tb/concentrator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=resets +seed=3",
      "+test=reset_lengths +seed=4",
      "+test=suspend +seed=5",
      "+test=overflow +seed=6",
      "+test=ports +seed=7",
      "+test=reset_lengths +seed=8",
      "+test=ports +part=enable_at_record_entry +seed=9",
      "+test=workload +part=packet_rate,busy_event_lists,event_lists_full +seed=10",
      "+test=ports +part=port_closes,orbit_reset_odd +seed=11",
      "+test=ports +part=offset_writes +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/concentrator_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
