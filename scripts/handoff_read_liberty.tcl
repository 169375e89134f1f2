# ----------------------------------------------------------------------
# handoff_read_liberty.tcl     block timing view read alone
# ----------------------------------------------------------------------

read_liberty $::env(HANDOFF_LIBERTY)

set cells [get_lib_cells */hrc_cipher]
if {[llength $cells] != 1} { error "handoff_read_liberty: [llength $cells] cells named hrc_cipher" }
puts "handoff_read_liberty: [get_full_name [lindex $cells 0]], [llength [get_lib_pins */hrc_cipher/*]] pins"
