# ----------------------------------------------------------------------
# sram_wrappers.tcl     sequential equivalence of the SRAM wrappers
# ----------------------------------------------------------------------
#
#   FROZEN=<folder with the old hrc_sram_*.sv> yosys -c tests/equiv/sram_wrappers.tcl
#
# Each wrapper of the working tree is matched to its old copy as in
# engine_change.tcl. The macro instance is cut out of both sides, so its
# input pins become compared outputs and its output pins become inputs
# shared by both sides. The macros come from the kit's Liberty as black
# boxes, which gives the pins their directions.

yosys -import

set wrappers {
    hrc_sram_64x64  RM_IHPSG13_1P_64x64_c2_bm_bist
    hrc_sram_256x64 RM_IHPSG13_1P_256x64_c2_bm_bist
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rtl [lsort [glob rtl/*.sv]]
set work /tmp/hrc_sram_equiv_[pid]
file mkdir $work

set model $work/gate_model.sv
set out [open $model w]
puts $out "module sg13g2_slgcp_1 (input logic CLK, GATE, SCE, output logic GCLK);"
puts $out "  assign GCLK = CLK & (GATE | SCE);"
puts $out "endmodule"
close $out

foreach {wrapper macro} $wrappers {
    design -reset
    read_liberty -lib $sram_lib/${macro}_typ_1p20V_25C.lib

    # old wrapper under its own module name
    set frozen $work/${wrapper}_frozen.sv
    set in  [open $::env(FROZEN)/$wrapper.sv]
    set out [open $frozen w]
    puts -nonewline $out [regsub "module $wrapper\\M" [read $in] "module ${wrapper}_frozen"]
    close $in
    close $out

    read_slang --top $wrapper --top ${wrapper}_frozen {*}$rtl $frozen $model

    yosys proc
    setattr -mod -unset top *
    flatten
    opt_clean
    select -assert-count 1 $wrapper/t:$macro
    select -assert-count 1 ${wrapper}_frozen/t:$macro

    # macro pins as ports
    expose -evert t:$macro
    select -assert-count 0 t:$macro
    select -assert-count 1 $wrapper/i:u_macro.A_DOUT
    select -assert-count 1 $wrapper/o:u_macro.A_BIST_DIN

    async2sync
    equiv_make ${wrapper}_frozen $wrapper equiv
    hierarchy -top equiv
    equiv_simple -seq 4
    equiv_induct -seq 4
    equiv_status -assert
}

file delete -force $work
