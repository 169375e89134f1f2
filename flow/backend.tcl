# ----------------------------------------------------------------------
# backend.tcl     corner parasitics and reports after placement
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------

# Resistance per micron is that of the kit's extraction rules at minimum
# width. Capacitance per micron is a least-squares fit of each routed
# signal net's extracted capacitance (the kit's rules, nominal) to its
# routed length on each layer: 45,797 nets of run r07's final database,
# with 24%, 40%, 10% and 26% of their length on Metal2 to Metal5
# (scripts/rc_fit.py). The platform's Metal5 figure (0.857e-4 pF/um,
# under half the extracted 1.99e-4) had the placement and global-route
# estimates short by 35 to 45% on nets over 500 um, which run mostly on
# Metal5, so setup fell 1.7 ns from global to detailed route (run
# record r10, section 1). Vias take
# the technology LEF's 20 ohm a cut, which the same fit gives. Each
# corner takes the sign-off spread of +12% at slow and -12% at fast.
proc set_corner_rc {} {
    set layers {
        Metal1 6.875e-04 1.0e-10
        Metal2 4.4e-04   1.6253e-04
        Metal3 4.4e-04   1.7969e-04
        Metal4 4.4e-04   1.7032e-04
        Metal5 4.4e-04   1.9859e-04
    }
    set vias {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $vias {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        # placement estimates: the same fit over all layers at once
        set_wire_rc -corner $corner -signal -resistance 4.4e-04 -capacitance [expr {1.8216e-04 * $scale}]
        set_wire_rc -corner $corner -clock  -resistance 4.4e-04 -capacitance [expr {1.7846e-04 * $scale}]
    }
}

# Resizer cells: no plain latch, tristate or clock-gate twin, and no
# physical-only cell.
proc set_repair_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
                  sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
}

# repair_timing can string long runs of single-load buffers on a path
# and then fail on it. Runs of three or more are removed and the path is
# sized again without buffering.
proc strip_buffer_chains {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads [sink_iterms [[$inst findITerm X] getNet]]
        if {[llength $loads] != 1} continue
        set next [[lindex $loads 0] getInst]
        if {![string match rebuffer* [$next getName]]} continue
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} continue
        set run [list $inst]
        while {[string match rebuffer* [$next getName]]} {
            lappend run $next
            set loads [sink_iterms [[$next findITerm X] getNet]]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
        }
        if {[llength $run] >= 3} {
            foreach member $run { lappend names [$member getName] }
        }
    }
    puts "buffer chains: [llength $names] buffers removed"
    if {![llength $names]} return
    remove_buffers {*}$names
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -max_utilization 70
}

# Halves a set of pins at the median of its wider extent until each part
# is within the limit.
proc split_pins {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
    }} $index] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 $half-1] $limit] [split_pins [lrange $sorted $half end] $limit]]
}

# Halves a set of pins at the median of its wider extent until each part
# is within the count and the span, um.
proc split_pins_within {pins limit span} {
    set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $limit && max($span_x, $span_y) <= [um $span]} { return [list $pins] }
    if {[llength $pins] == 1} { return [list $pins] }
    set index  [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
    }} $index] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins_within [lrange $sorted 0 $half-1] $limit $span] \
                   [split_pins_within [lrange $sorted $half end] $limit $span]]
}

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# Synthesis gives every constant pin a tie cell of its own (1,678 tiehi
# cells, one per flop without a reset, in run r12c). Once the loads are
# placed, the loads of each tie type are grouped by place, up to the
# kit's fanout limit and within a span, and each group shares one tie
# cell at its centre. Ties on a port net keep their net.
proc share_tie_cells {cells limit span} {
    set block [ord::get_db_block]
    set boxes [macro_boxes]
    foreach cell $cells {
        set master [[ord::get_db] findMaster $cell]
        set ties  {}
        set loads {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            lappend ties $inst
            lappend loads {*}[sink_iterms $net]
        }
        set before [llength $ties]
        if {!$before} continue
        set groups {}
        foreach part [split_by_macros $loads $boxes] {
            lappend groups {*}[split_pins_within $part $limit $span]
        }
        set kept {}
        foreach group $groups {
            set tie [lindex $ties [llength $kept]]
            set output "NULL"
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
                if {[$iterm getNet] ne $output} {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            lappend kept $tie
        }
        foreach tie [lrange $ties [llength $kept] end] {
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    if {[llength [$net getITerms]] == 1} { odb::dbNet_destroy $net }
                }
            }
            odb::dbInst_destroy $tie
        }
        puts "tie cells $cell: $before to [llength $kept], [llength $loads] loads"
    }
}

# ----------------------------------------------------------------------
# Macros between pins
# ----------------------------------------------------------------------

# Outlines of the macros
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Parts of a set of pins that no macro separates. A macro separates the
# pins where some lie below it and some above it (or left and right)
# within its extent; the set is cut at the macro's middle and each part
# is searched again. A clone of run r07 served registers in the FIFO 1
# and FIFO 2 bands, and its leaf net, run around the macro between them,
# gave 231 ps of clock slew at the typical corner.
proc split_by_macros {pins boxes} {
    set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $y0 <= $by0 && $y1 >= $by1} {
            set cut [expr {($by0 + $by1) / 2}]
            set index 2
        } elseif {$by0 < $y1 && $by1 > $y0 && $x0 <= $bx0 && $x1 >= $bx1} {
            set cut [expr {($bx0 + $bx1) / 2}]
            set index 1
        } else {
            continue
        }
        set low  {}
        set high {}
        foreach iterm $pins {
            if {[lindex [$iterm getAvgXY] $index] < $cut} { lappend low $iterm } else { lappend high $iterm }
        }
        if {![llength $low] || ![llength $high]} continue
        return [concat [split_by_macros $low $boxes] [split_by_macros $high $boxes]]
    }
    return [list $pins]
}

# A signal net whose loads a macro separates gets one buffer for each part
# of its loads, placed among them, except the part nearest its driver. The
# Steiner estimate of such a net crosses the macro, where no buffer can
# stand: in run r10c a key-write bit for the lower key macros of both banks
# got a repeater legalized west of the column, and its routed wire ran
# 3.5 mm around it (1.66 ns of slew at the macro pin after repair).
# Before the tree is built the clock nets still read as signal nets. They
# are left to the tree builder.
proc clock_pin_net {loads} {
    foreach iterm $loads {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK A_CLK A_BIST_CLK}} { return 1 }
    }
    return 0
}

proc split_nets_by_macros {cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set boxes  [macro_boxes]
    set count  0
    set nets   0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set loads [sink_iterms $net]
        if {[llength $loads] < 2} continue
        if {[clock_pin_net $loads]} continue
        set parts [split_by_macros $loads $boxes]
        if {[llength $parts] < 2} continue
        lassign [$driver getAvgXY] ok dx dy
        set centres {}
        set nearest 0
        set best -1
        set index 0
        foreach part $parts {
            set sum_x 0
            set sum_y 0
            foreach iterm $part {
                lassign [$iterm getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
            }
            set cx [expr {$sum_x / [llength $part]}]
            set cy [expr {$sum_y / [llength $part]}]
            lappend centres [list $cx $cy]
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        set index 0
        foreach part $parts centre $centres {
            if {$index != $nearest} {
                set name  split_buffer_$count
                set inst  [odb::dbInst_create $block $master $name]
                $inst setLocation {*}$centre
                $inst setPlacementStatus PLACED
                set output [odb::dbNet_create $block ${name}_net]
                [$inst findITerm A] connect $net
                [$inst findITerm X] connect $output
                foreach iterm $part {
                    $iterm disconnect
                    $iterm connect $output
                }
                incr count
            }
            incr index
        }
        incr nets
    }
    puts "nets across macros: $nets nets, $count buffers added"
}

proc sink_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# Each round moves diodes and reroutes only the nets that changed.
proc route_antennas {stage route_args} {
    for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
        check_antennas -report_file $::reports/${stage}_antennas_$round.txt
        if {![ant::antenna_violation_count]} break
        remove_fillers
        repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
            -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_placement
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$route_args -output_drc $::reports/${stage}_drc_$round.rpt
    }
    check_antennas -report_file $::reports/${stage}_antennas.txt
}

# ----------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------

# The router keeps the pointer to its report's file name, not a copy, and
# the string behind it belongs to the argument of the global_route call
# that gave it. Any later route that met congestion wrote its report to
# whatever that memory held by then (a file named by the byte 0x05 in the
# working folder, run r10c). Each name is kept here in a variable of its
# own for the whole session and handed to the router before its route.
proc congestion_report {name} {
    set ::congestion_reports($name) $::reports/$name.rpt
    grt::set_congestion_report_file $::congestion_reports($name)
}

# The kit's rules are nominal. Each corner takes their capacitance spread
# as sign-off does: 1.12 at slow, 0.88 at fast.
proc extract_corners {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.spef
    set channel [open $prefix.spef]
    set spef [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        close $channel
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# The stage's constraints with the tree counted as built
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

proc macro_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK A_BIST_CLK} {
            lappend found [$inst findITerm $name]
        }
    }
    return $found
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# {corner seconds} of the mean of early and late rising arrival
proc pin_arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} { return {} }
    return [dict get $found $clock]
}

# ----------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------

proc ns {seconds} { return [format %.3f [expr {$seconds * 1e9}]] }

proc physical_only {master} {
    return [string match {sg13g2_fill_*} [$master getName]]
}

proc stage_report {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out   [open $::reports/${stage}_summary.txt w]

    # slack by corner
    puts $out [format "%-28s %10s %10s" "" slow fast]
    foreach {label side kind} {
        "setup wns ns" max worst "setup tns ns" max total
        "hold wns ns"  min worst "hold tns ns"  min total
    } {
        set values {}
        foreach corner {slow fast} {
            set scene [sta::find_scene $corner]
            if {$kind eq "worst"} {
                lappend values [ns [sta::worst_slack_scene $scene $side]]
            } else {
                lappend values [ns [sta::total_negative_slack_scene_cmd $scene $side]]
            }
        }
        puts $out [format "%-28s %10s %10s" $label {*}$values]
    }

    # register clock arrival by clock
    set macro_names [::clock_arrival::macros]
    set latencies [::clock_arrival::latencies $macro_names]
    set register_mean {}
    puts $out ""
    puts $out [format "%-28s %8s %8s %8s %8s %8s %8s" "clock arrival ns" sinks min mean max skew corner]
    dict for {clock pins} $latencies {
        set times {}
        dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend times $corner $time } }
        dict for {corner values} $times {
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set register_mean $clock $corner $mean
            puts $out [format "%-28s %8d %8s %8s %8s %8s %8s" $clock [llength $values] \
                [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]] $corner]
        }
    }

    # macro clock pins against the registers
    puts $out ""
    puts $out [format "%-56s %8s %8s %8s %8s" "macro clock pin, ns early" slow fast "at slow" "at fast"]
    foreach iterm [macro_clock_iterms] {
        set pin [iterm_pin $iterm]
        set arrival [pin_arrival $pin clk]
        set row [list [get_full_name $pin]]
        if {![llength $arrival]} {
            puts $out [format "%-56s %8s" [lindex $row 0] "unclocked"]
            continue
        }
        foreach corner {slow fast} {
            lappend row [ns [expr {[dict get $register_mean clk $corner] - [dict get $arrival $corner]}]]
        }
        foreach corner {slow fast} { lappend row [ns [dict get $arrival $corner]] }
        puts $out [format "%-56s %8s %8s %8s %8s" {*}$row]
    }

    # cells and area
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[physical_only $master]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set name [$inst getName]
        foreach {kind pattern} {tree clkbuf* tree clkload* hold hold* repair rebuffer* repair split* repair place*} {
            if {[string match $pattern $name]} { dict incr kinds $kind; break }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set boxes [dict create]
    foreach obstruction [keepout_obstructions] {
        set box [$obstruction getBBox]
        dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    set keepout [tcl::mathop::+ 0.0 {*}[dict values $boxes]]
    puts $out ""
    puts $out [format "%-28s %12d" "cells" $cells]
    dict for {kind count} $kinds { puts $out [format "%-28s %12d" "  $kind cells" $count] }
    puts $out [format "%-28s %12.0f" "cell area um2" $cell_area]
    puts $out [format "%-28s %12.0f" "macro area um2" $macro_area]
    puts $out [format "%-28s %12.3f" "utilization" [expr {($cell_area + $macro_area) / ($core_area - $keepout)}]]
    close $out

    report_clock_skew -setup > $::reports/${stage}_clock_skew.txt
    report_clock_latency > $::reports/${stage}_clock_latency.txt
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 > $::reports/${stage}_setup_path.txt
    report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $::reports/${stage}_hold_path.txt
    report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $::reports/${stage}_setup_endpoints.txt
    report_checks -path_delay min -group_path_count 30 -format end > $::reports/${stage}_hold_endpoints.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.txt
    puts [exec cat $::reports/${stage}_summary.txt]
}
