# Low-power build: the release's scan_shift constraints
source [file join [file dirname [info script]] .. rxe_top scan_shift.sdc]
