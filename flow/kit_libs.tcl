# Liberty files of the kit at one corner, for scripts outside the layout tools
source [file join [file dirname [info script]] kit.tcl]
puts [join [kit_libs [lindex $argv 0]] " "]
