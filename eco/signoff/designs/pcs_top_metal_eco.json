{
  "top": "pcs_top",
  "files": [
    "build/pcs_top_eco/src/rtl/pcs_pkg.sv",
    "build/pcs_top_eco/src/rtl/apb_bridge.sv",
    "build/pcs_top_eco/src/rtl/bridge_core.sv",
    "build/pcs_top_eco/src/rtl/clock_gate.sv",
    "build/pcs_top_eco/src/rtl/descrambler.sv",
    "build/pcs_top_eco/src/rtl/fifo_ram.sv",
    "build/pcs_top_eco/src/rtl/mac_retime.sv",
    "build/pcs_top_eco/src/rtl/pch_crc8.sv",
    "build/pcs_top_eco/src/rtl/pcs_partition.sv",
    "build/pcs_top_eco/src/rtl/pcs_top.sv",
    "build/pcs_top_eco/src/rtl/regbank_slice.sv",
    "build/pcs_top_eco/src/rtl/reset_sync.sv",
    "build/pcs_top_eco/src/rtl/rx_block_lock.sv",
    "build/pcs_top_eco/src/rtl/rx_datapath.sv",
    "build/pcs_top_eco/src/rtl/rx_decimator.sv",
    "build/pcs_top_eco/src/rtl/rx_decoder.sv",
    "build/pcs_top_eco/src/rtl/rx_fifo.sv",
    "build/pcs_top_eco/src/rtl/rx_lane_decoder.sv",
    "build/pcs_top_eco/src/rtl/rx_scheduler.sv",
    "build/pcs_top_eco/src/rtl/scrambler.sv",
    "build/pcs_top_eco/src/rtl/sync_2ff.sv",
    "build/pcs_top_eco/src/rtl/tx_datapath.sv",
    "build/pcs_top_eco/src/rtl/tx_encoder.sv",
    "build/pcs_top_eco/src/rtl/tx_fifo.sv",
    "build/pcs_top_eco/src/rtl/tx_ingress.sv",
    "build/pcs_top_eco/src/rtl/tx_output.sv",
    "build/pcs_top_eco/src/rtl/tx_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_top_tb",
    "files": [
      "build/pcs_top_eco/src/tb/pcs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset",
      "+test=speeds",
      "+test=phases",
      "+test=faults",
      "+test=reset",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pcs_model.py",
  "macros": [
    "fakeregfile_64x64",
    "pcs_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_top/config.mk",
    "sdc": [
      "constraints/pcs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_rate_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
