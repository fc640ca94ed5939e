# 64-state derivative: the release's func constraints at 120 MHz
source [file join [file dirname [info script]] .. rxe_cluster func.sdc]
