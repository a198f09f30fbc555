source [file join [file dirname [info script]] analog_supply.tcl]
source [file join [file dirname [info script]] rail_feeds.tcl]
