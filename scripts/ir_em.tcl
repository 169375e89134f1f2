# ----------------------------------------------------------------------
# ir_em.tcl     static IR drop and segment currents at peak load
# ----------------------------------------------------------------------

read_db $::env(IR_DB)

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set out     $::env(IR_OUT)
set supply  $::env(IR_SUPPLY_V)
set top     [$tech findLayer TopMetal2]
set die     [$block getDieArea]
file mkdir $out

proc um {value} {
    return [format %.4f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------

# The keep-out's west edge bounds the north taps.
set keepout_west [$die xMax]
set die_box [$block getDieArea]
foreach obstruction [$block getObstructions] {
    # the keep-out reaches the die's north-east corner; macro obstructions do not
    set box [$obstruction getBBox]
    if {[$box xMax] != [$die_box xMax] || [$box yMax] != [$die_box yMax]} continue
    set keepout_west [expr {min($keepout_west, [[$obstruction getBBox] xMin])}]
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend nets $net
}
if {[llength $nets] == 0} {
    utl::error PSM 900 "no supply nets in $::env(IR_DB)"
}

set summary [open $out/taps.tsv w]
puts $summary "net\tx_um\ty_um\twidth_um\theight_um\tedge"
foreach net $nets {
    set name  [$net getName]
    set taps  {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $top} { lappend taps $box }
            }
        }
    }
    set south 0
    set north 0
    set vsrc [open $out/$name.vsrc w]
    set voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
    foreach box $taps {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set size [expr {min([$box getDX], [$box getDY])}]
        if {$y < $die_middle} {
            set edge south
            incr south
        } else {
            set edge north
            if {[$box xMax] > $keepout_west} { set edge north-in-keepout }
            incr north
        }
        puts $vsrc "[um $x],[um $y],[um $size],$voltage"
        puts $summary "$name\t[um $x]\t[um $y]\t[um [$box getDX]]\t[um [$box getDY]]\t$edge"
    }
    close $vsrc
    puts "ir_em: $name taps: $south south, $north north"
    if {$south != 3 || $north != 2} {
        utl::error PSM 901 "$name has $south south and $north north TopMetal2 taps, 3 and 2 expected"
    }
    set_pdnsim_net_voltage -net $name -voltage $voltage
}
close $summary

# ----------------------------------------------------------------------
# Unconnected supply pins
# ----------------------------------------------------------------------

# Cells added by repair after the grid was built can lack supply nets.
# They are joined here, in this session only, so that their current is
# counted, and the count goes into the report.
foreach net $nets { set supply_net([$net getSigType]) $net }
set joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
        if {![info exists supply_net($type)]} {
            utl::error PSM 904 "no $type net for [$inst getName]"
        }
        $iterm connect $supply_net($type)
        incr joined
    }
}
set stream [open $out/unconnected.txt w]
puts $stream $joined
close $stream
puts "ir_em: $joined supply pins had no net and were joined for the analysis"

# ----------------------------------------------------------------------
# Instance power at peak load
# ----------------------------------------------------------------------

# No Liberty is read, so the solver takes only these powers and adds none
# of its own.
set stream [open $::env(IR_POWER)]
set count 0
set total 0.0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name power
    if {[$block findInst $name] eq "NULL"} {
        utl::error PSM 902 "$name of $::env(IR_POWER) is not in the database"
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
    incr count
}
close $stream
set instances [llength [$block getInsts]]
puts "ir_em: [format %.2f [expr {$total * 1e3}]] mW on $count of $instances instances"
if {$count == 0} {
    utl::error PSM 903 "no instance power in $::env(IR_POWER)"
}

# ----------------------------------------------------------------------
# Grid shapes
# ----------------------------------------------------------------------

# Wires and via arrays of each supply net, for the current density check
foreach net $nets {
    set name   [$net getName]
    set stream [open $out/$name.shapes.tsv w]
    puts $stream "kind\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\tcuts\tcut_area_um2\tbottom\ttop"
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $stream "wire\t[[$box getTechLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t0\t0\t\t"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            set cuts 0
            set cut_layer ""
            set cut_area 0.0
            set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] ne "CUT"} continue
                incr cuts
                set cut_layer [$layer getName]
                set cut_area [expr {[$shape getDX] * [$shape getDY] / double($dbu * $dbu)}]
                set x0 [expr {min($x0, $x + [$shape xMin])}]
                set y0 [expr {min($y0, $y + [$shape yMin])}]
                set x1 [expr {max($x1, $x + [$shape xMax])}]
                set y1 [expr {max($y1, $y + [$shape yMax])}]
            }
            puts $stream "via\t$cut_layer\t[um $x0]\t[um $y0]\t[um $x1]\t[um $y1]\t$cuts\t$cut_area\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]"
            puts $stream "pad\t[[$via getBottomLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t0\t0\t\t"
            puts $stream "pad\t[[$via getTopLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t0\t0\t\t"
        }
    }
    close $stream
}

# Engine registers outline the region whose tracks the grid must leave free.
set stream [open $out/engine.tsv w]
foreach inst [$block getInsts] {
    if {![string match $::env(IR_ENGINE_CELLS) [$inst getName]]} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    puts $stream "[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}
close $stream

set stream [open $out/block.tsv w]
puts $stream "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
puts $stream "keepout_west\t[um $keepout_west]"
foreach layer {Metal2 Metal3 Metal4} {
    foreach grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getName] ne $layer} continue
        puts $stream "tracks\t$layer\tx\t[join [lmap v [$grid getGridX] {um $v}] ,]"
        puts $stream "tracks\t$layer\ty\t[join [lmap v [$grid getGridY] {um $v}] ,]"
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $stream "macro\t[$inst getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}
close $stream

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

foreach net $nets {
    set name [$net getName]
    analyze_power_grid -net $name -vsrc $out/$name.vsrc \
        -voltage_file $out/$name.voltage.csv \
        -enable_em -em_outfile $out/$name.current.csv
}
