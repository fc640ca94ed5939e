# 64-state derivative: the release's scan_shift constraints at 120 MHz
source [file join [file dirname [info script]] .. rxe_cluster scan_shift.sdc]
