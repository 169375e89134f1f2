# ----------------------------------------------------------------------
# handoff_read_netlist.tcl     netlist read back and linked
# ----------------------------------------------------------------------

# Cells link to their LEF views alone, where the supply pins are ports.
# OpenSTA drops every VDD and VSS connection to a Liberty cell, whose
# supplies are pg_pins; the constraint read-back links the netlist
# without supply pins against Liberty.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

read_verilog $::env(HANDOFF_NETLIST)
link_design hrc_cipher

set block [ord::get_db_block]
puts "handoff_read_netlist: [file tail $::env(HANDOFF_NETLIST)] linked, [llength [$block getInsts]] instances,\
    [llength [$block getBTerms]] ports"

# supply connections, where the netlist has supply ports
if {[$block findBTerm VDD] ne "NULL"} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { error "handoff_read_netlist: $open supply pins left open" }
    puts "handoff_read_netlist: every supply pin connected"
}
