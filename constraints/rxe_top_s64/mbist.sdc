# 64-state derivative: the release's mbist constraints at 120 MHz
source [file join [file dirname [info script]] .. rxe_top mbist.sdc]
