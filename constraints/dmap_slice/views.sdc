# dmap_slice timing views for the top: func without the driving cell
set ::slice_timing_views 1
source [file join [file dirname [info script]] func.sdc]
set ::slice_timing_views 0
