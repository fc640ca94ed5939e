{
  "top": "rxe_cluster",
  "files": [
    "build/s64/src/rtl/rxe_pkg.sv",
    "build/s64/src/rtl/rxe_sync.sv",
    "build/s64/src/rtl/rxe_clock_mux.sv",
    "build/s64/src/rtl/rxe_ring_bridge.sv",
    "build/s64/src/rtl/rxe_ring_node.sv",
    "build/s64/src/rtl/rxe_class_ram.sv",
    "build/s64/src/rtl/rxe_classifier.sv",
    "build/s64/src/rtl/rxe_table_ram.sv",
    "build/s64/src/rtl/rxe_lane.sv",
    "build/s64/src/rtl/rxe_flow_buffer.sv",
    "build/s64/src/rtl/rxe_verdict_builder.sv",
    "build/s64/src/rtl/rxe_bist_ctrl.sv",
    "build/s64/src/rtl/rxe_cluster.sv"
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
      "build/s64/src/rtl/rxe_sync.sv",
      "build/s64/src/rtl/rxe_reset_sync.sv",
      "build/s64/src/rtl/rxe_clock_mux.sv",
      "build/s64/src/rtl/rxe_ring_bridge.sv",
      "build/s64/src/rtl/rxe_bist_sequencer.sv",
      "build/s64/src/rtl/rxe_boundary.sv",
      "build/s64/src/rtl/rxe_clock_control.sv",
      "build/s64/src/rtl/rxe_clock_gate.sv",
      "build/s64/src/rtl/rxe_dispatch.sv",
      "build/s64/src/rtl/rxe_egress.sv",
      "build/s64/src/rtl/rxe_ingress.sv",
      "build/s64/src/rtl/rxe_reorder.sv",
      "build/s64/src/rtl/rxe_ring_head.sv",
      "build/s64/src/rtl/rxe_ring_tail.sv",
      "build/s64/src/rtl/rxe_top.sv",
      "build/s64/src/model/rxe_model.sv",
      "build/s64/src/tb/rxe_stimulus.sv",
      "build/s64/src/tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=8.333",
      "+test=one_busy +seed=2 +period_ns=8.333",
      "+test=idle +seed=3 +period_ns=8.333",
      "+test=core_reset,reset_first_access,count_core_reset,dispatch_reset +seed=4 +period_ns=8.333",
      "+test=ring_reset,scan_ring,count_ring_reset,dispatch_ring_reset +seed=5 +period_ns=8.333",
      "+test=ring_access,table_address,table_packets,ring_read_order +seed=6 +period_ns=8.333",
      "+test=long_segment,short_segments,mix_48_8,count_workload +seed=7 +period_ns=8.333",
      "+test=backpressure,verdict_full,count_stall,states_64 +seed=8 +period_ns=8.333",
      "+test=gated_latency,tear_free,tear_free_under_load +seed=10 +period_ns=8.333",
      "+test=ingress_gaps,count_two_first,count_write +seed=11 +period_ns=8.333",
      "+test=mbist,bist_access_race,count_bist,dispatch_bist_end,dispatch_bist_late +seed=12 +period_ns=8.333",
      "+test=mbist_under_load,mbist_pulse,dispatch_bist_stop,dispatch_bist_abort +seed=13 +period_ns=8.333"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/s64/src/model/rxe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxe_cluster_s64/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
