# ----------------------------------------------------------------------
# handoff_read_lef.tcl     abstract LEF read back beside the kit
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_lef $::env(FLOW_DIR)/handoff/hrc_cipher.lef

set master [[ord::get_db] findMaster hrc_cipher]
if {$master eq "NULL" || ![$master isBlock]} { error "handoff_read_lef: no block hrc_cipher in the abstract" }
puts "handoff_read_lef: hrc_cipher [$master getType], [llength [$master getMTerms]] pins,\
    [llength [$master getObstructions]] obstruction rectangles"
