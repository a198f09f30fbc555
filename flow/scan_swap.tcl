# On this kit the swap must come before the power grid is built.
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]
puts "scan: [scan::swap_flops $block] flops swapped"
puts "scan: [scan::gate_test_enables $block] clock gates joined to scan_en"
scan::stitch $block
