# Low-power build: the release's scan_shift constraints
source [file join [file dirname [info script]] .. rxe_cluster scan_shift.sdc]
