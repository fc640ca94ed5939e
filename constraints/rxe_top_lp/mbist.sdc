# Low-power build: the release's mbist constraints
source [file join [file dirname [info script]] .. rxe_top mbist.sdc]
