# The layout flow times the functional mode with scan_en left free, so that the shift paths between
# flops of one tree get hold repair. Sign-off holds scan_en at 0 in func and at 1 in shift.
set ::scan_en_free 1
source [file join [file dirname [info script]] func.sdc]
