# After global placement
source [file join [file dirname [info script]] dont_use.tcl]

# The chains are stitched first, so that the spare flops stay out of them.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
