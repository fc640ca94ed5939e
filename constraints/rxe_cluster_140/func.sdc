# 140 MHz speed grade: the release's func constraints with clk at 7.142 ns (140.02 MHz)
set core_clock_period 7.142
source [file join [file dirname [info script]] .. rxe_cluster func.sdc]
