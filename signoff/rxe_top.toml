include = "signoff/rxe_top.limits.toml"
design = "designs/rxe_top_metal.json"

# The cluster's own full run, by default where a plain run of its configuration writes it;
# -D cluster_run=FOLDER names another.
[vars]
cluster_run = "build/signoff/rxe_cluster"

# Release 1.2, from its applied sources
[files]
synth = "build/rxe_top/1_synth.v"
def = "build/rxe_top/9_fill.def"
gds = "build/rxe_top/rxe_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxe_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rxe_top/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rxe_top/mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# MACROS
[[macro]]
name = "rxe_cluster"
lef = "build/cluster/rxe_cluster.lef"
gds = "build/cluster/rxe_cluster.gds"
lib = { slow = "build/cluster/rxe_cluster_slow.lib", typical = "build/cluster/rxe_cluster_typ.lib", fast = "build/cluster/rxe_cluster_fast.lib" }
report = "$cluster_run/report.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The sources are the five TopMetal2 taps of each rail, three on the north edge and two on
# the south edge, each taken at three points across its 40 um width. Each tap stands in the
# middle of its rail's header over a cluster or half of the column, and the grid script
# prints the taps' centres.
[power]
workload = "test=workload,seed=1"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [
  ["TopMetal2", 335.0, 2242.7],
  ["TopMetal2", 350.0, 2242.7],
  ["TopMetal2", 365.0, 2242.7],
  ["TopMetal2", 1064.6, 14.0],
  ["TopMetal2", 1079.6, 14.0],
  ["TopMetal2", 1094.6, 14.0],
  ["TopMetal2", 1794.2, 2242.7],
  ["TopMetal2", 1809.2, 2242.7],
  ["TopMetal2", 1824.2, 2242.7],
  ["TopMetal2", 2523.8, 14.0],
  ["TopMetal2", 2538.8, 14.0],
  ["TopMetal2", 2553.8, 14.0],
  ["TopMetal2", 2999.5, 2242.7],
  ["TopMetal2", 3014.5, 2242.7],
  ["TopMetal2", 3029.5, 2242.7],
]
sources.VSS = [
  ["TopMetal2", 335.0, 14.0],
  ["TopMetal2", 350.0, 14.0],
  ["TopMetal2", 365.0, 14.0],
  ["TopMetal2", 1064.6, 2242.7],
  ["TopMetal2", 1079.6, 2242.7],
  ["TopMetal2", 1094.6, 2242.7],
  ["TopMetal2", 1794.2, 14.0],
  ["TopMetal2", 1809.2, 14.0],
  ["TopMetal2", 1824.2, 14.0],
  ["TopMetal2", 2523.8, 2242.7],
  ["TopMetal2", 2538.8, 2242.7],
  ["TopMetal2", 2553.8, 2242.7],
  ["TopMetal2", 3247.8, 2242.7],
  ["TopMetal2", 3262.8, 2242.7],
  ["TopMetal2", 3277.8, 2242.7],
]

# The kit's extra DRC rules run on one core and take over an hour on a die of this size;
# they are left out as at a release of over 10,000 cells, and the run prints that it did.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every verdict is one beat, so TLAST is always 1 by the interface"

[[allow]]
what = "unread_input"
names = ["s0_axis_tkeep[0]", "s1_axis_tkeep[0]"]
reason = "TKEEP is contiguous from bit 0 and never 0, so bit 0 is 1 on every beat and the byte count comes from bits 3:1"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_ring_head.u_core_reset_sync.u_sync.meta_q", "u_ring_head.u_core_reset_sync.u_sync.q", "u_ring_head.u_ring_reset_sync.u_sync.meta_q", "u_ring_head.u_ring_reset_sync.u_sync.q"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
modes = ["func", "mbist"]
from = ["u_ring_head.u_bridge.request_q", "u_ring_head.u_bridge.ack_q"]
reason = "node 4's request and acknowledge are levels that change once per handshake phase, each read in the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func", "mbist"]
from = ["u_bist_sequencer.done_q", "u_bist_sequencer.fail_q", "u_bist_sequencer.flags_q"]
reason = "BIST done, fail and per-cluster fail flags are status levels that hold until the next pass or a core reset, each bit read on its own in the ring domain's STATUS through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func", "mbist"]
from = ["u_cluster*.wake"]
reason = "a cluster's wake is a ring-domain level that stays high while a core access is pending, synchronized into the top's free-running clock to open that cluster's clock gate"

[[crossing]]
scheme = "qualified"
modes = ["func", "mbist"]
from = ["u_ring_head.u_bridge.holding_header_q", "u_ring_head.u_bridge.holding_data_q"]
reason = "the holding register is loaded only while the handshake is idle and does not change while the request is high; the core side reads the command only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
modes = ["func", "mbist"]
from = ["u_ring_head.u_bridge.core_read_data_q", "u_ring_head.u_bridge.core_dropped_q"]
reason = "read data and the dropped flag are set in the cycle the acknowledge rises and held while it is high; the ring side takes them only when its acknowledge synchronizer shows the acknowledge"

# In scan shift the clusters' ring registers run on clk through their own test clock
# mux, as the top's do, but the cluster's timing view is written in func and names its
# ring pins by ring_clk, so these same-clock paths show as crossings.
[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["ring_rst_n", "u_ring_head.ring_out_valid", "u_ring_head.ring_out_data", "u_cluster3.ring_out_valid", "u_cluster3.ring_out_data", "u_cluster*.wake"]
reason = "in scan shift test_mode moves every ring register of the top and of each cluster onto clk, so both ends are clocked by clk; only the cluster's func-mode view names its ring pins by ring_clk. The timing across both levels (make flat-timing) times each of these paths in scan_shift at the slow and fast corners, clk to clk at both ends, and fails on any untimed one"

