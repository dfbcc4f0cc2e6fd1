# Banned cells left in the frozen layout

source [file join [file dirname [info script]] .. .. eco kit_setup.tcl]
load_stage read
require_no_banned "reading the frozen layout"
