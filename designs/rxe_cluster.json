{
  "top": "rxe_cluster",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/rxe_sync.sv",
    "rtl/rxe_clock_mux.sv",
    "rtl/rxe_ring_bridge.sv",
    "rtl/rxe_ring_node.sv",
    "rtl/rxe_class_ram.sv",
    "rtl/rxe_classifier.sv",
    "rtl/rxe_table_ram.sv",
    "rtl/rxe_lane.sv",
    "rtl/rxe_flow_buffer.sv",
    "rtl/rxe_verdict_builder.sv",
    "rtl/rxe_bist_ctrl.sv",
    "rtl/rxe_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "rxe_tb",
    "files": [
      "rtl/rxe_sync.sv",
      "rtl/rxe_reset_sync.sv",
      "rtl/rxe_clock_mux.sv",
      "rtl/rxe_ring_bridge.sv",
      "rtl/rxe_bist_sequencer.sv",
      "rtl/rxe_boundary.sv",
      "rtl/rxe_clock_control.sv",
      "rtl/rxe_clock_gate.sv",
      "rtl/rxe_dispatch.sv",
      "rtl/rxe_egress.sv",
      "rtl/rxe_ingress.sv",
      "rtl/rxe_reorder.sv",
      "rtl/rxe_ring_head.sv",
      "rtl/rxe_ring_tail.sv",
      "rtl/rxe_top.sv",
      "model/rxe_model.sv",
      "tb/rxe_stimulus.sv",
      "tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_busy +seed=2",
      "+test=idle +seed=3",
      "+test=core_reset,reset_first_access +seed=4",
      "+test=ring_reset,scan_ring +seed=5",
      "+test=ring_access,ring_read_order +seed=6",
      "+test=long_segment,short_segments,mix_48_8 +seed=7",
      "+test=backpressure,verdict_full +seed=8",
      "+test=gated_latency +seed=10",
      "+test=ingress_gaps +seed=11",
      "+test=mbist,bist_access_race +seed=12",
      "+test=mbist_under_load,mbist_pulse +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxe_cluster/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
