# ----------------------------------------------------------------------
# engine_change.tcl     sequential equivalence of an engine change
# ----------------------------------------------------------------------
#
# Proves the engine of the working tree equal to the engine of a given
# commit, cycle by cycle from any state in which the named signals agree
# (Yosys equiv_make / equiv_induct). Signals are matched by name, so a
# register that became a wire is matched to the register it replaces.
#
#   FROZEN=<old hrc_engine.sv> UNITS=<n> yosys -c tests/equiv/engine_change.tcl
#
# Fails unless every matched signal is proved.
#
# The clock gate cell is modelled as an AND of the clock and its enables.
# The proof compares next-state and output functions under the matched
# state; it does not model the clock itself, so it holds for gated and
# free-running registers alike.

yosys -import

set rtl [lsort [glob rtl/*.sv]]
set others [lsearch -all -inline -not $rtl rtl/hrc_engine.sv]

# the frozen engine under its own module name
set frozen /tmp/hrc_engine_frozen.sv
set in  [open $::env(FROZEN)]
set out [open $frozen w]
puts -nonewline $out [regsub {module hrc_engine\M} [read $in] {module hrc_engine_frozen}]
close $in
close $out

set model /tmp/hrc_equiv_gate_model.sv
set out [open $model w]
puts $out "module sg13g2_slgcp_1 (input logic CLK, GATE, SCE, output logic GCLK);"
puts $out "  assign GCLK = CLK & (GATE | SCE);"
puts $out "endmodule"
close $out

read_slang --top hrc_engine --top hrc_engine_frozen \
    -G ROUND_UNITS=$::env(UNITS) {*}$others rtl/hrc_engine.sv $frozen $model

yosys proc
setattr -mod -unset top *
flatten
opt_clean
async2sync
equiv_make hrc_engine_frozen hrc_engine equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
