{
  "top": "pcs_partition",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/descrambler.sv",
    "rtl/fifo_ram.sv",
    "rtl/ram_clock_gate.sv",
    "rtl/pch_crc8.sv",
    "rtl/pcs_partition.sv",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcs_top_tb",
    "files": [
      "rtl/pcs_pkg.sv",
      "rtl/apb_bridge.sv",
      "rtl/bridge_core.sv",
      "rtl/mac_retime.sv",
      "rtl/pcs_top.sv",
      "rtl/regbank_slice.sv",
      "rtl/reset_sync.sv",
      "tb/pcs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_partition/config.mk",
    "sdc": [
      "constraints/pcs_partition.func.sdc"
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