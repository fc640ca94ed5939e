# Low-power build: the release's func constraints
source [file join [file dirname [info script]] .. rxe_cluster func.sdc]
