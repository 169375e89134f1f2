# ----------------------------------------------------------------------
# 1_synth.tcl     flat synthesis to the slow corner
# ----------------------------------------------------------------------

yosys -import

set out     $::env(FLOW_DIR)
set reports $out/reports

# ----------------------------------------------------------------------
# Kit cells and macros
# ----------------------------------------------------------------------

read_liberty -lib $::env(SLOW_CELL_LIB)
foreach lib $::env(SLOW_SRAM_LIBS) {
    read_liberty -lib $lib
}

# ----------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------

read_slang --top $::env(TOP) -G ROUND_UNITS=$::env(ROUND_UNITS) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# clock gates come from the RTL and are never swept
setattr -set keep 1 t:$::env(CLOCK_GATE)

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

# The S-box tables become ROMs, and a register ahead of one would be
# moved behind it, which puts two S-boxes into one loop stage.
# The BIST port registers of the ten macro wrappers have the same inputs,
# and synthesis merged each set into one flop (run r11a), which put the
# controller's long lines back on the compare paths and left the rtl
# check without partners for them. opt_merge merges only cell types that
# it knows, so these flops take a type of their own through synthesis.
yosys proc
opt_dff -nodffe -nosdff
select -set unmerged w:$::env(UNMERGED_REGISTERS) %ci1:+\$adff\[Q\] t:\$adff %i
chtype -set \$__unmerged_adff @unmerged
synth -flatten -top $::env(TOP) -noabc -nordff
chtype -set \$adff t:\$__unmerged_adff
techmap t:\$adff
opt_clean -purge

# Flops are named after the register they hold before mapping, so the
# netlist can be matched register by register.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SLOW_CELL_LIB) {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 10.0"
close $file
# The script maps for delay and then sizes and buffers, which met the
# core period where ABC's default script did not.
abc -liberty $::env(SLOW_CELL_LIB) {*}$dont_use -constr $constraints -D $::env(SYNTH_DELAY_PS) -script $::env(ABC_SCRIPT)

setundef -zero
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

set area_libs {}
foreach lib [concat $::env(SLOW_CELL_LIB) $::env(SLOW_SRAM_LIBS)] {
    lappend area_libs -liberty $lib
}
tee -q -o $reports/1_synth_cells.txt stat {*}$area_libs
tee -q -o $reports/1_synth_cells.json stat -json {*}$area_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
