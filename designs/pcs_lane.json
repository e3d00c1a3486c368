{
  "top": "pcs_lane",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/reset_pipe.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_cell.v",
    "rtl/lane/block_lock.v",
    "rtl/lane/gearbox.v",
    "rtl/lane/descrambler.v",
    "rtl/lane/marker_detect.v",
    "rtl/lane/elastic_buffer.v",
    "rtl/lane/deskew_fifo.v",
    "rtl/lane/tx_scrambler.v",
    "rtl/lane/tx_fifo.v",
    "rtl/lane/pcs_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2044,
      "target_ns": 1.2044
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcs_tb",
    "files": [
      "rtl/common/sram_256x128.v",
      "rtl/top/crc32c_slice.v",
      "rtl/top/crc32c_advance.v",
      "rtl/top/deskew_release.v",
      "rtl/top/rx_framer.v",
      "rtl/top/rx_crc.v",
      "rtl/top/rx_checker.v",
      "rtl/top/retry_sequencer.v",
      "rtl/top/replay_buffer.v",
      "rtl/top/tx_framer.v",
      "rtl/top/tx_start.v",
      "rtl/top/axil_regs.v",
      "rtl/top/pass_through.v",
      "rtl/top/pcs_top.v",
      "tb/pcs_model_pkg.sv",
      "tb/pcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/10fs",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peak +seed=2",
      "+test=line_errors +seed=3",
      "+test=replay_window +seed=4",
      "+test=resets +seed=5",
      "+test=link_start +seed=6",
      "+test=lanes +seed=7",
      "+test=registers +seed=8",
      "+test=reset_start +seed=9 +verilator+rand+reset+2",
      "+test=reset_start +seed=10 +start=alone +verilator+rand+reset+2",
      "+test=sweep_tx +seed=11",
      "+test=sweep_rx_cfg +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_lane/config.mk",
    "sdc": [
      "constraints/pcs_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
