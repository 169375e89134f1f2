# ----------------------------------------------------------------------
# 2_scan.tcl     scan flop swap ahead of the grid
# ----------------------------------------------------------------------

source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_kit_views
read_verilog $flow_dir/1_synth.v
link_design $::env(TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Swap every flop for its scan twin
# ----------------------------------------------------------------------

# scan_replace crashes on this kit once the grid exists, so the flops are
# rebuilt here by odb under their own names. Each scan input loops back to
# its own output until the chains are stitched after placement.
set scan_masters {}
foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    dict set scan_masters $plain [$db findMaster $scan]
}
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain_flops }
}
puts "scan: $swapped flops swapped, $plain_flops without scan"
if {$plain_flops} { error "scan: flops without a scan twin remain" }

write_db $flow_dir/2_scan.odb
write_verilog $flow_dir/2_scan.v
