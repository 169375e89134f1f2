# ----------------------------------------------------------------------
# handoff_read_sdc.tcl     mode constraints timed on the handed netlist
# ----------------------------------------------------------------------

set handoff $::env(FLOW_DIR)/handoff
set mode    $::env(HANDOFF_MODE)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_CELL_LIB)
read_liberty -corner fast $::env(FAST_CELL_LIB)
foreach slow $::env(SLOW_SRAM_LIBS) fast $::env(FAST_SRAM_LIBS) {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}

read_verilog $handoff/hrc_cipher.v
link_design hrc_cipher
foreach corner {slow fast} {
    read_spef -corner $corner $handoff/hrc_cipher_$corner.spef
}
read_sdc $handoff/hrc_cipher_$mode.sdc

report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
