{
  "top": "lane",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/hs_send.sv",
    "rtl/hs_receive.sv",
    "rtl/crc32_word.sv",
    "rtl/enc8b10b.sv",
    "rtl/lane_in.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_framer.sv",
    "rtl/word_delay.sv",
    "rtl/lane_encoder.sv",
    "rtl/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8911, "target_ns": 0.8911},
    {"port": "tx_clk", "period_ns": 2.495, "target_ns": 2.495}
  ],
  "reset": {"port": "tx_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "injector_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/mem_bank.sv",
      "rtl/apb_regs.sv",
      "rtl/core_cfg.sv",
      "rtl/load_port.sv",
      "rtl/mem_loop.sv",
      "rtl/slot_sched.sv",
      "rtl/mem_write_bus.sv",
      "rtl/mem_read_bus.sv",
      "rtl/lane_bus.sv",
      "rtl/injector.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/injector_tb_pkg.sv",
      "tb/tb_clock.sv",
      "tb/apb_master.sv",
      "tb/load_driver.sv",
      "tb/ttc_driver.sv",
      "tb/phy_monitor.sv",
      "tb/injector_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases/encode_vectors.txt"],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=bx_reset_slots",
      "+test=tx_slow",
      "+test=jitter",
      "+test=delay_change",
      "+test=orbit",
      "+test=reload",
      "+test=apb_cut"
    ]
  },
  "spec": "doc/spec.rst",
  "model": ["model/lane_in.py", "model/lane_tx.py", "model/word_delay.py", "model/frame.py", "model/enc8b10b.py", "model/crc.py"],
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lane.mk", "sdc": ["constraints/lane_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
