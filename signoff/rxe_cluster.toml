include = "signoff/rxe_cluster.limits.toml"
design = "designs/rxe_cluster.json"

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/7_route.def"
gds = "build/cluster/rxe_cluster.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxe_cluster/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rxe_cluster/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rxe_cluster/mbist.sdc"]

# PORT BUDGETS
# The ring runs from one cluster's output flop straight into the next one's input flop, so
# the cluster keeps 30% of the ring period on each side and leaves 40% to the wire
# between them.
[[timing.port]]
name = ["ring_in_*", "ring_rst_n", "node_id*"]
modes = ["func", "mbist"]
input_ns = [0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "mbist"]
output_ns = [0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10

# wake is synchronized into clk in the top, which bounds the crossing to one core period.
[[timing.port]]
name = ["wake"]
modes = ["func", "mbist"]
output_ns = [0, 35.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_in_*"]
modes = ["scan_shift"]
input_pct = [0, 70]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_out_*"]
modes = ["scan_shift"]
output_pct = [0, 70]
driver = "sg13g2_buf_4"
load_ff = 10

# Core ports keep half of their clock's period on either side of the boundary.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
# Request and acknowledge of the ring bridge's four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_bridge.request_q", "u_ring_node.u_bridge.ack_q"]
reason = "request and acknowledge are levels that change only once per handshake phase, each read in the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.mbist_done", "u_bist.mbist_fail", "u_bist.fail_flags"]
reason = "BIST done and fail flags are status levels that hold until the next pass or a core reset; each bit is read on its own in the ring domain's STATUS through a two-flop synchronizer"

# In mbist the mode is held on the register that samples mbist_en, which holds every ring
# access in the node (command_hold), so the core never takes the holding register there.
[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_ring_node.u_bridge.holding_header_q", "u_ring_node.u_bridge.holding_data_q"]
reason = "with mbist_en high the BIST holds the node's command (command_hold from mbist_en_q), so command_valid never rises and no register of the core loads the holding register; a waiting access is taken only after mbist_en falls, in func, where the qualified entry below covers it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.holding_header_q", "u_ring_node.u_bridge.holding_data_q"]
reason = "the holding register is loaded only while the handshake is idle and does not change while the request is high; the core side reads the command only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.core_read_data_q", "u_ring_node.u_bridge.core_dropped_q"]
reason = "read data and the dropped flag are set in the cycle the acknowledge rises and held while it is high; the ring side takes them only when its acknowledge synchronizer shows the acknowledge"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# MEMORY BIST OVER A FAULTY MACRO
# The bench's own models of both macros replace the kit's here. The first run passes BIST on
# them with no fault, and each other run sticks one read data bit of one macro, so that every
# fail flag of STATUS is read set in some cluster.
[[extra_bench]]
top = "rxe_tb"
files = [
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
  "tb/rxe_tb.sv",
  "tb/rxe_faulty_macros.sv",
]
plusargs = [
  "+test=mbist +seed=20",
  "+test=status_fail +seed=21 +faulty_macro=u_cluster0.u_classifier.u_class_map +stuck_bit=9",
  "+test=status_fail +seed=22 +faulty_macro=u_cluster1.g_lane[0].u_lane.u_table +stuck_bit=37",
  "+test=status_fail +seed=23 +faulty_macro=u_cluster2.g_lane[1].u_lane.u_table +stuck_bit=0",
  "+test=status_fail +seed=24 +faulty_macro=u_cluster3.g_lane[2].u_lane.u_table +stuck_bit=63",
  "+test=status_fail +seed=25 +faulty_macro=u_cluster0.g_lane[3].u_lane.u_table +stuck_bit=20",
]
