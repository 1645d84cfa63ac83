{
  "top": "injector",
  "files": [
    "build/rev2/source/rtl/sync_bit.sv",
    "build/rev2/source/rtl/reset_sync.sv",
    "build/rev2/source/rtl/clock_gate.sv",
    "build/rev2/source/rtl/clock_mux.sv",
    "build/rev2/source/rtl/hs_send.sv",
    "build/rev2/source/rtl/hs_receive.sv",
    "build/rev2/source/rtl/mem_bank.sv",
    "build/rev2/source/rtl/crc32_word.sv",
    "build/rev2/source/rtl/enc8b10b.sv",
    "build/rev2/source/rtl/lane_in.sv",
    "build/rev2/source/rtl/lane_fifo.sv",
    "build/rev2/source/rtl/lane_framer.sv",
    "build/rev2/source/rtl/word_delay.sv",
    "build/rev2/source/rtl/lane_encoder.sv",
    "build/rev2/source/rtl/lane.sv",
    "build/rev2/source/rtl/apb_regs.sv",
    "build/rev2/source/rtl/core_cfg.sv",
    "build/rev2/source/rtl/load_port.sv",
    "build/rev2/source/rtl/mem_loop.sv",
    "build/rev2/source/rtl/slot_sched.sv",
    "build/rev2/source/rtl/mem_write_bus.sv",
    "build/rev2/source/rtl/mem_read_bus.sv",
    "build/rev2/source/rtl/lane_bus.sv",
    "build/rev2/source/rtl/injector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8911,
      "target_ns": 0.8911
    },
    {
      "port": "tx_clk0",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "tx_clk1",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "tx_clk2",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "tx_clk3",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "tx_clk4",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "tx_clk5",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "tx_clk6",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "tx_clk7",
      "period_ns": 2.495,
      "target_ns": 2.495
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "injector_tb",
    "files": [
      "build/rev2/source/tb/injector_tb_pkg.sv",
      "build/rev2/source/tb/tb_clock.sv",
      "build/rev2/source/tb/apb_master.sv",
      "build/rev2/source/tb/load_driver.sv",
      "build/rev2/source/tb/ttc_driver.sv",
      "build/rev2/source/tb/phy_monitor.sv",
      "build/rev2/source/tb/injector_tb.sv"
    ],
    "inc": [
      "build/rev2/source/tb"
    ],
    "timescale": "1ns/1ps",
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
    ],
    "data": [
      "tests/cases/encode_vectors.txt"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/injector.py",
    "model/schedule.py",
    "model/load_port.py",
    "model/frame.py",
    "model/crc.py",
    "model/enc8b10b.py",
    "model/lane_in.py",
    "model/lane_tx.py",
    "model/tx_start.py",
    "model/word_delay.py"
  ],
  "macros": [
    "fakeram7_256x256",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/injector.mk",
    "sdc": [
      "constraints/injector_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
