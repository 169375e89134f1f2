# ----------------------------------------------------------------------
# handoff_model.tcl     block timing model at one corner
# ----------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set work     $flow_dir/handoff_work

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------

# Only this corner's views are loaded: with several corners the model
# takes the slow clock-to-output at every one.
read_liberty $::env(HANDOFF_CELL_LIB)
foreach library $::env(HANDOFF_SRAM_LIBS) {
    read_liberty $library
}
read_db $flow_dir/final.odb
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every
# arc, so the mode's constraints are read without set_driving_cell.
# The copy with resolved reference pins times nothing while it is read.
# Arrivals found under the mode's derates stay in the model: one timing
# update before it raised the clock-to-output of bist_done from 4.079 to
# 4.093 ns at slow (run r05).
set channel [open $flow_dir/handoff/hrc_cipher_$mode.sdc]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "handoff_model: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"
if {[regexp -line {^[^#]*\mset_driv} [join $kept \n]]} {
    error "handoff_model: hrc_cipher_$mode.sdc sets a port driver that is not left out"
}
set channel [open $work/model_${mode}_$corner.sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $work/model_${mode}_$corner.sdc

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

set library [expr {$mode eq "func" ? "hrc_cipher_$corner" : "hrc_cipher_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name hrc_cipher $work/${mode}_$corner.lib
