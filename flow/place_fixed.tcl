# cells fixed before global placement: the lane registers in their slices, then the spare-cell
# clusters, which keep out of the slices' rows
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] spares.tcl]
