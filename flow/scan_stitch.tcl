source [file join [file dirname [info script]] scan.tcl]
scan::stitch [ord::get_db_block]
