{
 "top": "fcu_top",
 "files": [
  "rtl/common/fcu_clock_gate.sv",
  "rtl/common/fcu_clock_mux.sv",
  "rtl/common/fcu_log_ram.sv",
  "rtl/common/fcu_pattern_ram.sv",
  "rtl/common/fcu_reset_bridge.sv",
  "rtl/common/fcu_reset_sync.sv",
  "rtl/common/fcu_sync.sv",
  "rtl/common/fcu_window_ram.sv",
  "rtl/port/fcu_ack_port.sv",
  "rtl/port/fcu_compare.sv",
  "rtl/port/fcu_crc64.sv",
  "rtl/port/fcu_drain.sv",
  "rtl/port/fcu_notice_queue.sv",
  "rtl/port/fcu_pattern_mem.sv",
  "rtl/port/fcu_pattern_writer.sv",
  "rtl/port/fcu_port.sv",
  "rtl/port/fcu_port_rx.sv",
  "rtl/port/fcu_record_builder.sv",
  "rtl/port/fcu_rx_capture.sv",
  "rtl/port/fcu_tracker.sv",
  "rtl/port/fcu_window.sv",
  "rtl/port/fcu_window_writer.sv",
  "rtl/top/fcu_clock_div.sv",
  "rtl/top/fcu_event_counter.sv",
  "rtl/top/fcu_hclk_reset.sv",
  "rtl/top/fcu_log.sv",
  "rtl/top/fcu_pattern_load.sv",
  "rtl/top/fcu_reg_file.sv",
  "rtl/top/fcu_reg_port.sv",
  "rtl/top/fcu_seq_if.sv",
  "rtl/top/fcu_site_counters.sv",
  "rtl/top/fcu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "cclk",
   "period_ns": 0.6667,
   "target_ns": 0.6667
  },
  {
   "port": "rxclk0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rxclk1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rxclk2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rxclk3",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scanclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "cclk_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rclk_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fcu_tb",
  "files": [
   "tb/macros/fakeregfile_128x64.sv",
   "tb/macros/fakeram7_64x256.sv",
   "tb/macros/fakeram_256x64.sv",
   "tb/fcu_tb_pkg.sv",
   "tb/fcu_tb_link.sv",
   "tb/fcu_tb_host.sv",
   "tb/fcu_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +rclk_ns=10 +flits=300",
   "+test=replay +seed=2",
   "+test=busy_slot",
   "+test=all_fail",
   "+test=registers",
   "+test=acknak",
   "+test=reset_each",
   "+test=reset_min",
   "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_sweep",
   "+test=port_reset",
   "+test=test_clocks +timeout_us=20"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/fcu_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_64x256",
  "fakeram_256x64",
  "fcu_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fcu_top/config.mk",
  "sdc": [
   "constraints/fcu_top_flow.sdc"
  ]
 },
 "goal": {
  "figure": "cclk_per_flit_x16",
  "claimed": 2.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
