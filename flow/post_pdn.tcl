# After the power grid

source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
