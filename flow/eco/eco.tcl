# ----------------------------------------------------------------------
# eco.tcl     shared procedures of the revision-1 ECO stages
# ----------------------------------------------------------------------

set ::patch_cells {}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Bus bits of the flat netlist keep their escaped brackets.
proc bit_net {bus bit} {
    set block [ord::get_db_block]
    foreach name [list "$bus\\\[$bit\\\]" "$bus\[$bit\]"] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { return $net }
    }
    error "bit_net: no net $bus\[$bit\]"
}

# the clock gate above a register clock pin, through the tree's buffers
proc clock_gate_of {clock_pin} {
    set net [$clock_pin getNet]
    for {set level 0} {$level < 12} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::env(CLOCK_GATE) $master]} { return $inst }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    error "clock_gate_of: no clock gate above [[$clock_pin getInst] getName]"
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# ----------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------

# One cell, its inputs given as pin and net pairs; returns its new
# output net. The cell is named eco_read_NAME and its output net
# eco_read_NAME_net, because a Verilog netlist cannot give a cell and a
# net one name.
proc add_gate {master_name name args} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "add_gate: no cell $master_name" }
    set inst [odb::dbInst_create $block $master eco_read_$name]
    if {$inst eq "NULL"} { error "add_gate: eco_read_$name exists" }
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "add_gate: $master_name has no pin $pin" }
        $iterm connect $net
    }
    set output [odb::dbNet_create $block eco_read_${name}_net]
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
            incr connected
        }
    }
    if {$connected != 1} { error "add_gate: $master_name has $connected outputs" }
    lappend ::patch_cells $inst
    return $output
}

# ----------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean of the centres of its nets, where a
# net's centre is the mean of its other pins. New cells start at the
# mean of their placed neighbours and move together for a fixed number
# of sweeps, so a chain of new cells spreads between its ends.
proc place_near_loads {cells} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set is_new [dict create]
    foreach inst $cells { dict set is_new [$inst getName] 1 }

    set position [dict create]
    foreach sweep {fixed 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30} {
        set moved [dict create]
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set nets 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set x 0.0
                set y 0.0
                set pins 0
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set name [$other_inst getName]
                    if {[dict exists $is_new $name]} {
                        if {$sweep eq "fixed" || ![dict exists $position $name]} continue
                        lassign [dict get $position $name] px py
                    } else {
                        lassign [inst_centre $other_inst] px py
                    }
                    set x [expr {$x + $px}]
                    set y [expr {$y + $py}]
                    incr pins
                }
                if {$pins == 0} continue
                set sum_x [expr {$sum_x + $x / $pins}]
                set sum_y [expr {$sum_y + $y / $pins}]
                incr nets
            }
            if {$nets > 0} {
                dict set moved [$inst getName] [list [expr {$sum_x / $nets}] [expr {$sum_y / $nets}]]
            }
        }
        set position [dict merge $position $moved]
    }

    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $position $name]} {
            lassign [dict get $position $name] x y
        } else {
            set x [expr {([$core xMin] + [$core xMax]) / 2}]
            set y [expr {([$core yMin] + [$core yMax]) / 2}]
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
}

# Cells that kept their place and master are locked while the detailed
# placer legalizes, so only new, resized or displaced cells move.
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict get $before $name] eq $place && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

# Nets of every new, moved or resized cell, and the given nets, which
# lost a pin.
proc touched_nets {before {extra {}}} {
    set block   [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        if {[physical_only [$inst getMaster]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net $extra {
        if {![$net isSpecial]} { dict set touched [$net getName] $net }
    }
    return $touched
}

proc write_touched {path touched} {
    set channel [open $path w]
    foreach name [lsort [dict keys $touched]] { puts $channel $name }
    close $channel
}

# ----------------------------------------------------------------------
# Changes against the start database
# ----------------------------------------------------------------------

proc save_places {path places} {
    set channel [open $path w]
    dict for {name place} $places { puts $channel [list $name {*}$place] }
    close $channel
}

proc load_places {path} {
    set places [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        dict set places [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $places
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Cells added, removed, resized and moved since the start database, with
# the resized clock cells and moved start cells by name.
proc report_changes {stage} {
    set block [ord::get_db_block]
    set start [load_places $::flow_dir/start_places.txt]
    set added 0
    set resized {}
    set moved {}
    set clock_resized {}
    foreach inst [$block getInsts] {
        if {[physical_only [$inst getMaster]]} continue
        set name [$inst getName]
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        lassign [dict get $start $name] x y master
        lassign [$inst getLocation] now_x now_y
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $name
            if {[drives_clock $inst]} { lappend clock_resized "$name $master [[$inst getMaster] getName]" }
        }
        if {$x != $now_x || $y != $now_y} { lappend moved "$name $x $y $now_x $now_y" }
    }
    set removed 0
    dict for {name place} $start {
        if {[physical_only [[ord::get_db] findMaster [lindex $place 2]]]} continue
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    set channel [open $::reports/${stage}_changes.txt w]
    puts $channel [format "%-24s %8d" "cells added" $added]
    puts $channel [format "%-24s %8d" "cells removed" $removed]
    puts $channel [format "%-24s %8d" "cells resized" [llength $resized]]
    puts $channel [format "%-24s %8d" "cells moved" [llength $moved]]
    puts $channel ""
    puts $channel "resized clock cells (name, start cell, cell)"
    foreach line $clock_resized { puts $channel "  $line" }
    puts $channel "moved start cells (name, start x y, x y in dbu)"
    foreach line $moved { puts $channel "  $line" }
    close $channel
    puts [exec head -4 $::reports/${stage}_changes.txt]
}

# Diodes are legalized with every other cell locked, so antenna repair
# moves no start cell.
proc eco_route_antennas {stage route_args} {
    for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
        check_antennas -report_file $::reports/${stage}_antennas_$round.txt
        if {![ant::antenna_violation_count]} break
        remove_fillers
        set before [cell_places]
        repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
            -ratio_margin $::env(ANTENNA_MARGIN)
        legalize_changed $before
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$route_args -output_drc $::reports/${stage}_drc_$round.rpt
    }
    check_antennas -report_file $::reports/${stage}_antennas.txt
}

# ----------------------------------------------------------------------
# Resized cells
# ----------------------------------------------------------------------

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "find_inst: no instance $name"
}

# Cells resized since 'before' whose wider cell fits at the same origin,
# clear of every other cell, macro, placement blockage and the row's end,
# are locked there and returned.
proc lock_resized_in_place {before} {
    set block [ord::get_db_block]
    set rows [dict create]
    set fixed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_ends [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set row_ends [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] x y master
        if {$master eq [[$inst getMaster] getName]} continue
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set fits [dict exists $row_ends $y0]
        if {$fits} {
            lassign [dict get $row_ends $y0] row_x0 row_x1
            set fits [expr {$x0 >= $row_x0 && $x1 <= $row_x1}]
        }
        if {$fits && [dict exists $rows $y0]} {
            foreach entry [dict get $rows $y0] {
                lassign $entry other_x0 other_x1 other
                if {$other ne $inst && $other_x0 < $x1 && $other_x1 > $x0} { set fits 0; break }
            }
        }
        if {$fits} {
            foreach box $fixed {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { set fits 0; break }
            }
        }
        if {$fits} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# ----------------------------------------------------------------------
# Fanout of tapped nets
# ----------------------------------------------------------------------

# Returns the nets of start cells whose input moved behind a buffer.
proc limit_fanout {nets limit} {
    set moved_nets {}
    set count 0
    foreach net $nets {
        set loads [sink_iterms $net]
        if {[llength $loads] <= $limit} continue
        set new {}
        set old {}
        foreach load $loads {
            if {[string match eco_read_* [[$load getInst] getName]]} { lappend new $load } else { lappend old $load }
        }
        if {![llength $new]} continue

        # old loads nearest the driver go first
        set driver [net_driver $net]
        lassign [inst_centre [$driver getInst]] dx dy
        set ranked {}
        foreach load $old {
            lassign [inst_centre [$load getInst]] x y
            lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $load]
        }
        set ranked [lsort -real -index 0 $ranked]

        set output [add_gate $::env(ECO_FANOUT_BUF) fanout_$count A $net]
        incr count
        set move $new
        set index 0
        while {[llength $old] - $index + 1 > $limit} {
            lappend move [lindex $ranked $index 1]
            incr index
        }
        foreach load $move {
            $load disconnect
            $load connect $output
        }
        if {$index > 0} { lappend moved_nets $net }
        puts "limit_fanout: [$net getName], [llength $new] new and $index old loads behind [[lindex $::patch_cells end] getName]"
    }
    return $moved_nets
}
