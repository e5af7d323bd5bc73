# dmap timing view for the chip: func without the driving cell
set ::top_timing_views 1
source [file join [file dirname [info script]] func.sdc]
set ::top_timing_views 0
