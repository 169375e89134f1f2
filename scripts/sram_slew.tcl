# ----------------------------------------------------------------------
# sram_slew.tcl     slew at every SRAM pin for one corner
# ----------------------------------------------------------------------

set corner $::env(SLEW_CORNER)
define_corners $corner
read_liberty $::env(SLEW_CELL_LIB)
foreach lib $::env(SLEW_SRAM_LIBS) { read_liberty $lib }
read_db $::env(SLEW_DB)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

set channel [open $::env(SLEW_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        puts $channel [join [list [$master getName] [get_full_name $pin] [get_property $pin slew_max]] "\t"]
    }
}
close $channel
