# deliberate test bug: the A input of one spare NAND2 is taken off its tie
# net and left open, for the check of the spare report.
#==============================================================================
# spare_untied.tcl: planted fault for the spare report
#==============================================================================
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set inst  [$block findInst spare_013_nand2x1_0]
if {$inst eq "NULL"} {
    puts "spare_untied: no spare_013_nand2x1_0 in $::env(SOURCE_DB)"
    exit 1
}
# The flow holds the spare gates and their tie nets from change
set pin [$inst findITerm A]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
puts "spare_untied: A of spare_013_nand2x1_0 taken off [[$pin getNet] getName]"
$pin disconnect
write_db $::env(FAULT_DB)
