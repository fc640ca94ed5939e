set timing_mode scan_shift
source [file join [file dirname [info script]] common.tcl]
