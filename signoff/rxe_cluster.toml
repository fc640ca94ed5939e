include = "signoff/rxe_cluster.limits.toml"
design = "designs/rxe_cluster.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
