# the layer adjustments are read again, so that a change reaches the router without a new placement
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] antennas.tcl]
