{
  "top": "rxe_cluster",
  "files": [
    "build/lp/src/rtl/rxe_pkg.sv",
    "build/lp/src/rtl/rxe_sync.sv",
    "build/lp/src/rtl/rxe_clock_mux.sv",
    "build/lp/src/rtl/rxe_ring_bridge.sv",
    "build/lp/src/rtl/rxe_ring_node.sv",
    "build/lp/src/rtl/rxe_class_ram.sv",
    "build/lp/src/rtl/rxe_classifier.sv",
    "build/lp/src/rtl/rxe_table_ram.sv",
    "build/lp/src/rtl/rxe_lane.sv",
    "build/lp/src/rtl/rxe_clock_gate.sv",
    "build/lp/src/rtl/rxe_flow_buffer.sv",
    "build/lp/src/rtl/rxe_verdict_builder.sv",
    "build/lp/src/rtl/rxe_bist_ctrl.sv",
    "build/lp/src/rtl/rxe_cluster.sv"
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
      "build/lp/src/rtl/rxe_sync.sv",
      "build/lp/src/rtl/rxe_reset_sync.sv",
      "build/lp/src/rtl/rxe_clock_mux.sv",
      "build/lp/src/rtl/rxe_ring_bridge.sv",
      "build/lp/src/rtl/rxe_bist_sequencer.sv",
      "build/lp/src/rtl/rxe_boundary.sv",
      "build/lp/src/rtl/rxe_clock_control.sv",
      "build/lp/src/rtl/rxe_clock_gate.sv",
      "build/lp/src/rtl/rxe_dispatch.sv",
      "build/lp/src/rtl/rxe_egress.sv",
      "build/lp/src/rtl/rxe_ingress.sv",
      "build/lp/src/rtl/rxe_reorder.sv",
      "build/lp/src/rtl/rxe_ring_head.sv",
      "build/lp/src/rtl/rxe_ring_tail.sv",
      "build/lp/src/rtl/rxe_top.sv",
      "build/lp/src/model/rxe_model.sv",
      "build/lp/src/tb/rxe_stimulus.sv",
      "build/lp/src/tb/rxe_tb.sv"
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
      "+test=core_reset,reset_first_access,count_core_reset,dispatch_reset +seed=4",
      "+test=ring_reset,scan_ring,count_ring_reset,dispatch_ring_reset +seed=5",
      "+test=ring_access,ring_read_order +seed=6",
      "+test=long_segment,short_segments,mix_48_8,count_workload +seed=7",
      "+test=backpressure,verdict_full,count_stall +seed=8",
      "+test=gated_latency +seed=10",
      "+test=ingress_gaps,count_two_first,count_write +seed=11",
      "+test=mbist,bist_access_race,count_bist,dispatch_bist_end,dispatch_bist_late +seed=12",
      "+test=mbist_under_load,mbist_pulse,dispatch_bist_stop,dispatch_bist_abort +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/rxe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxe_cluster_lp/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
