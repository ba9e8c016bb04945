{
  "top": "pcs_top",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/bridge_core.sv",
    "rtl/clock_gate.sv",
    "rtl/descrambler.sv",
    "rtl/fifo_ram.sv",
    "rtl/ram_clock_gate.sv",
    "rtl/mac_retime.sv",
    "rtl/pch_crc8.sv",
    "rtl/pcs_partition.sv",
    "rtl/pcs_top.sv",
    "rtl/regbank_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_block_lock.sv",
    "rtl/rx_datapath.sv",
    "rtl/rx_decimator.sv",
    "rtl/rx_decoder.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_lane_decoder.sv",
    "rtl/rx_scheduler.sv",
    "rtl/scrambler.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_datapath.sv",
    "rtl/tx_encoder.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_output.sv",
    "rtl/tx_scheduler.sv"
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
      "tb/pcs_top_tb.sv"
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
      "+test=regs",
      "+test=linkfaults",
      "+test=workload +grade=1g25",
      "+test=grade +grade=1g25"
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