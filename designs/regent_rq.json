{
  "top": "regent_rq",
  "files": [
    "rtl/common/rq_sync.sv",
    "rtl/common/rq_clock_gate.sv",
    "rtl/common/rq_sram_64x256.sv",
    "rtl/common/rq_rf_128x64.sv",
    "rtl/common/rq_rf_64x64.sv",
    "rtl/common/rq_crc32_128.sv",
    "rtl/common/rq_ring_node.sv",
    "rtl/common/rq_settings_cdc.sv",
    "rtl/common/rq_status_cdc.sv",
    "rtl/plane/rq_plane_counter.sv",
    "rtl/plane/rq_plane_epoch.sv",
    "rtl/plane/rq_plane_ingress.sv",
    "rtl/plane/rq_plane_match.sv",
    "rtl/plane/rq_plane_receive.sv",
    "rtl/plane/rq_plane_records.sv",
    "rtl/plane/rq_plane_registers.sv",
    "rtl/plane/rq_plane_rtt.sv",
    "rtl/plane/rq_plane_sequence.sv",
    "rtl/plane/rq_plane_transmit.sv",
    "rtl/plane/rq_plane_words.sv",
    "rtl/plane/rq_plane.sv",
    "rtl/top/rq_descriptor_store.sv",
    "rtl/top/rq_host_request.sv",
    "rtl/top/rq_output_fifo.sv",
    "rtl/top/rq_plane_register.sv",
    "rtl/top/rq_reissue.sv",
    "rtl/top/rq_read_column.sv",
    "rtl/top/rq_reorder_banks.sv",
    "rtl/top/rq_sprayer.sv",
    "rtl/top/rq_top_settings.sv",
    "rtl/top/rq_window.sv",
    "rtl/top/rq_write_crossbar.sv",
    "rtl/top/regent_rq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "regent_rq_tb",
    "files": [
      "tb/regent_rq_tb_pkg.sv",
      "tb/regent_rq_tb_plane.sv",
      "tb/regent_rq_tb_host.sv",
      "tb/regent_rq_tb_scoreboard.sv",
      "tb/regent_rq_tb_ring.sv",
      "tb/regent_rq_tb_spray.sv",
      "tb/regent_rq_tb_watchdog.sv",
      "tb/regent_rq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors +seed=1",
      "+test=planes",
      "+test=backpressure +seed=1",
      "+test=reads +seed=1",
      "+test=window",
      "+test=core_reset +seed=1",
      "+test=ring_reset",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=ready_without_credit,small_weights,alias_epoch,alias_sequence,weight_change +max_cycles=300000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/regent_rq_ref.py",
  "macros": [
    "rq_plane",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/regent_rq/config.mk",
    "sdc": [
      "constraints/regent_rq.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
