# ----------------------------------------------------------------------
# 4_pdn.tcl     power grid and supply taps
# ----------------------------------------------------------------------

source flow/common.tcl
read_checkpoint 3_floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# TopMetal1 straps drop via stacks to the rails. Their pitch keeps the
# stacks off at least 85% of the Metal2 to Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) -pitch $::env(GRID_TM1_PITCH) \
    -offset [expr {$::env(GRID_TM1_PITCH) / 4}]
add_pdn_stripe  -grid core -layer TopMetal2 -width $::env(GRID_TM2_WIDTH) -pitch $::env(GRID_TM2_PITCH) \
    -offset [expr {$::env(GRID_TM2_PITCH) / 4 - $::env(GRID_TM2_WIDTH) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros' supply pins run upright on Metal4, so Metal5 stripes cross
# them and carry the supply up to TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -orient {R0 MX} -halo 2 -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $::env(GRID_M5_WIDTH) -pitch $::env(GRID_M5_PITCH) \
    -offset [expr {$::env(GRID_M5_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------

# Five TopMetal2 taps a rail, on the outermost straps: three on the south
# edge and two on the north edge west of the keep-out.
set top_metal2 [$tech findLayer TopMetal2]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set ko_left    [$die xMax]
foreach obstruction [keepout_obstructions] {
    set ko_left [expr {min($ko_left, [[$obstruction getBBox] xMin])}]
}
# centres on twice the manufacturing grid, so both pin edges are on it
set grid       [expr {2 * [$tech getManufacturingGrid]}]
set south_taps [lmap share {0.17 0.50 0.83} {expr {round([$die xMax] * $share / $grid) * $grid}}]
set north_taps [lmap share {0.25 0.75} {expr {round($ko_left * $share / $grid) * $grid}}]
set tap_half   [expr {round($::env(GRID_TAP_LENGTH) * $dbu / 2)}]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_metal2 && ![$box isVia]} { lappend straps $box }
        }
    }
    set straps [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $straps]
    set south [lindex $straps 0]
    set north [lindex $straps end]

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach {strap places} [list $south $south_taps $north $north_taps] {
        foreach x $places {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $top_metal2 [expr {$x - $tap_half}] [$strap yMin] [expr {$x + $tap_half}] [$strap yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

# feed points for the sign-off configuration's power sources
set sources [open $reports/4_pdn_sources.toml w]
foreach name {VDD VSS} {
    set points {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend points [format {["TopMetal2", %.2f, %.2f]} \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $sources
puts [exec cat $reports/4_pdn_sources.toml]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Signal wires stay off the layers that the macros fill (common.tcl).
obstruct_macro_routing

write_db $flow_dir/4_pdn.odb
