# ----------------------------------------------------------------------
# common.tcl     kit views and corners for every stage
# ----------------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set reports  $flow_dir/reports

proc read_kit_views {} {
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_CELL_LIB)
    read_liberty -corner fast $::env(FAST_CELL_LIB)
    foreach slow $::env(SLOW_SRAM_LIBS) fast $::env(FAST_SRAM_LIBS) {
        read_liberty -corner slow $slow
        read_liberty -corner fast $fast
    }
}

proc read_checkpoint {name} {
    read_kit_views
    read_db $::flow_dir/$name.odb
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The flow times the functional constraints with the test controls left
# free, so their nets get buffered and shift paths get repaired too.
# bist_en is left free as well, so that its port gets a buffer (the port
# buffering skips inputs under case analysis); it enters a synchronizer.
proc read_flow_constraints {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    set_max_delay 7.142 -ignore_clock_latency -from [get_ports {test_mode scan_en bist_en}]
    set_false_path -hold -from [get_ports {test_mode scan_en bist_en}]
}

# ----------------------------------------------------------------------
# Keep-out and macro routing obstructions
# ----------------------------------------------------------------------

# The fuse-bank keep-out is the obstruction set that reaches the die's
# north-east corner; the macros' own obstructions lie inside the core.
proc keepout_obstructions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { lappend found $obstruction }
    }
    return $found
}

# Each SRAM fills Metal1 and Metal3 with obstructions, and Metal2 and
# Metal4 with obstructions and supply pins that leave no legal track. The
# global router counts only the obstructions, so it saw free Metal4 over
# the macros and sent signal wires across the supply pins (run r05).
# Signal routing is therefore obstructed on Metal1 to Metal4 over every
# macro. The signal pins are Metal2 shapes on one edge; a strip of
# MACRO_PIN_STRIP um along that edge stays open on Metal2, so the pins
# are reached from outside the macro.
proc obstruct_macro_routing {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set strip [um $::env(MACRO_PIN_STRIP)]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set pin [[$inst findITerm A_CLK] getBBox]
        set pins_low [expr {abs([$pin yMin] - $y0) < abs([$pin yMax] - $y1)}]
        foreach layer {Metal1 Metal3 Metal4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
            incr count
        }
        if {$pins_low} {
            odb::dbObstruction_create $block [$tech findLayer Metal2] $x0 [expr {$y0 + $strip}] $x1 $y1
        } else {
            odb::dbObstruction_create $block [$tech findLayer Metal2] $x0 $y0 $x1 [expr {$y1 - $strip}]
        }
        incr count
    }
    puts "macro routing obstructions: $count"
}
