# ----------------------------------------------------------------------
# 11_antenna.tcl     last repairs and antenna round, routed block
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 10_eco
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

# ----------------------------------------------------------------------
# Late clocks after routing
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# The chain that the tree stage puts ahead of each late register's clock
# pin (CTS_LATE_REGISTERS) is sized against the arrivals before routing.
# In run r16a it stood 0.35 ns after the registers' mean after the tree
# and 0.116 ns after it once routed, and the sizing rounds of the routed
# repair left up_ready's input path at +0.035 ns, -0.023 ns at sign-off,
# whose mean arrival came 0.058 ns later. A late register under
# ECO_LATE_SETUP at D takes more stages of CTS_DELAY_BUF at its clock
# pin, each counted as CTS_DELAY_STEP, as long as the paths that it
# launches keep ECO_SETUP_MARGIN.
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/10_eco_$corner.spef
}
set delay_cell [[ord::get_db] findMaster $::env(CTS_DELAY_BUF)]
if {$delay_cell eq "NULL"} { error "11_antenna: no cell $::env(CTS_DELAY_BUF)" }
set step [expr {$::env(CTS_DELAY_STEP)}]

# A buffer of CTS_DELAY_BUF between a pin and its net, beside the cell
proc buffer_pin {iterm name kind} {
    set block [ord::get_db_block]
    set inst  [$iterm getInst]
    set net   [$iterm getNet]
    set buffer [odb::dbInst_create $block $::delay_cell $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType $kind
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    return [list $buffer $net]
}

# worst hold slack over the data, scan and reset pins
proc hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        set slack [get_property [iterm_pin $iterm] slack_min]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

set plans {}
set late  {}
foreach pattern $::env(CTS_LATE_REGISTERS) {
    set matched 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        incr matched
        lappend late $inst
        set name   [$inst getName]
        set setup  [get_property [get_pins $name/D] slack_max]
        set launch [get_property [get_pins $name/Q] slack_max]
        set wanted [expr {$setup < $::env(ECO_LATE_SETUP) ? int(ceil(($::env(ECO_LATE_SETUP) - $setup) / $step)) : 0}]
        set room   [expr {int(floor(($launch - $::env(ECO_SETUP_MARGIN)) / $step))}]
        set stages [expr {max(0, min($wanted, $room))}]
        puts [format "late clock %s after routing: setup %.3f ns at D, launch %.3f ns, hold %.3f ns, %d stages wanted, %d added" \
                  $name $setup $launch [hold_slack $inst] $wanted $stages]
        if {$stages < $wanted} { puts "late clock $name: launch slack allows only $stages stages" }
        if {$stages > 0} { lappend plans [list $inst $stages] }
    }
    if {!$matched} { error "11_antenna: no register matches $pattern" }
}

# The incremental global route starts before the netlist changes, so
# that it routes every net that they make or touch.
set added   {}
set touched {}
if {[llength $plans]} {
    remove_fillers
    global_route -start_incremental
}
foreach plan $plans {
    lassign $plan inst stages
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [buffer_pin [$inst findITerm CLK] clock_late_routed_[llength $added] CLOCK] buffer net
        lappend added $buffer
        lappend touched $net
    }
}

# The later clock costs hold at the register's own inputs: in a trial on
# run r16a's routed database, two stages left the scan input of up_ready,
# fed from the next flop of its chain, at +0.001 ns at the fast corner.
# Each input under HOLD_MARGIN takes buffers, timed one at a time with
# the new nets still unrouted, until it meets the margin.
foreach plan $plans {
    set inst [lindex $plan 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        set pin [iterm_pin $iterm]
        set count 0
        while {[get_property $pin slack_min] < $::env(HOLD_MARGIN)} {
            if {$count == 4} { error "11_antenna: [get_full_name $pin] still under the hold margin after 4 buffers" }
            lassign [buffer_pin $iterm hold_late_[llength $added] SIGNAL] buffer net
            lappend added $buffer
            lappend touched $net
            incr count
        }
        if {$count} {
            puts [format "late clock %s: %d hold buffers, hold %.3f ns, setup %.3f ns" [get_full_name $pin] $count \
                      [get_property $pin slack_min] [get_property $pin slack_max]]
            if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
                error "11_antenna: hold buffers leave [get_full_name $pin] under the setup margin"
            }
        }
    }
    set name [$inst getName]
    puts [format "late clock %s before routing: setup %.3f ns at D, launch %.3f ns, hold %.3f ns" $name \
              [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/Q] slack_max] [hold_slack $inst]]
}

if {[llength $plans]} {
    # only the new buffers move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    congestion_report 11_antenna_congestion_late
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -droute_end_iter $::env(DRT_END_ITER) -verbose 1 -output_drc $reports/11_antenna_drc_late.rpt

    # In a first version the buffers were added before the incremental
    # route started, and the net from the last clock stage to up_ready
    # was left without a wire, which only sign-off found (an open).
    foreach buffer $added {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] eq "NULL"} { error "11_antenna: [$net getName] of [$buffer getName] has no wire" }
        }
    }
}
puts "late clocks after routing: [llength $late] registers, [llength $added] buffers added"

# ----------------------------------------------------------------------
# Engine cells at the band mouths
# ----------------------------------------------------------------------

# The clearance blockage of each column starts a halo away from its inner
# edge, and between two macros nothing else covers that halo, so a cell
# of a band can stand in it. In run r15a the tree builder's clone
# u_engine.loop_gate.u_cell_clone_17 reached 3.3 um past the west
# column's edge at the mouth of a band. Such an engine cell moves back
# against the column edge inside its band, is legalized with every other
# cell locked, and its nets are routed again.
set clear [um $::env(ENGINE_CLEARANCE)]
set core  [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set zones {}
foreach side {west east} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set west [expr {[$box xMax] < $middle}]
        if {($side eq "west") == $west} { lappend boxes $box }
    }
    if {![llength $boxes]} { error "11_antenna: no $side column" }
    set low  [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
    set high [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
    if {$side eq "west"} {
        set inner [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
        lappend zones [list $side $inner $low [expr {$inner + $clear}] $high]
    } else {
        set inner [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
        lappend zones [list $side [expr {$inner - $clear}] $low $inner $high]
    }
}

# The nearest free sites beside the column edge, on the cell's own row or
# the rows next to it, searched away from the column up to 60 um
proc free_site {inst edge direction} {
    set block  [ord::get_db_block]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set reach [um 60]
    set near {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMax] < $edge - $reach - $width || [$box xMin] > $edge + $reach + $width} continue
        if {[$box yMax] < $y - 4 * $height || [$box yMin] > $y + 5 * $height} continue
        lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) > 3 * $height} continue
        lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            if {$direction < 0} {
                set cand [expr {$edge - $width - $step * $site}]
            } else {
                set cand [expr {$edge + $step * $site}]
            }
            set cand [expr {[$box xMin] + (($cand - [$box xMin]) / $site) * $site}]
            if {$cand < [$box xMin] || $cand + $width > [$box xMax]} continue
            if {$direction < 0 && $cand + $width > $edge} continue
            if {$direction > 0 && $cand < $edge} continue
            set clash 0
            foreach other $near {
                lassign $other ox0 oy0 ox1 oy1
                if {$cand < $ox1 && $cand + $width > $ox0 && $row_y < $oy1 && $row_y + $height > $oy0} { set clash 1; break }
            }
            if {$clash} continue
            $inst setLocation $cand $row_y
            $inst setOrient [$row getOrient]
            return
        }
    }
    error "free_site: no free site for [$inst getName] within 60 um of the column"
}

set strays {}
foreach inst [$block getInsts] {
    if {![string match $::env(ENGINE_FLOPS) [$inst getName]]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone side x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend strays [list $inst $side $x0 $x1]
        }
    }
}
puts "engine cells in a column's clearance: [llength $strays]"

if {[llength $strays]} {
    remove_fillers
    global_route -start_incremental
    set touched [dict create]
    foreach stray $strays {
        lassign $stray inst side x0 x1
        free_site $inst [expr {$side eq "west" ? $x0 : $x1}] [expr {$side eq "west" ? -1 : 1}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
        lassign [$inst getLocation] x y
        puts [format "engine cell %s moved into the %s band, at %.2f %.2f um" [$inst getName] $side \
                  [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    }

    set locked {}
    set moving [lmap stray $strays {lindex $stray 0}]
    foreach inst [$block getInsts] {
        if {$inst in $moving || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    foreach stray $strays {
        lassign $stray inst side x0 x1
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1} { error "11_antenna: [$inst getName] still in the $side clearance" }
    }

    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    congestion_report 11_antenna_congestion_bands
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -droute_end_iter $::env(DRT_END_ITER) -verbose 1 -output_drc $reports/11_antenna_drc_bands.rpt
}

# ----------------------------------------------------------------------
# Diode rounds
# ----------------------------------------------------------------------

# The routed repair reroutes long nets, which can break the antenna
# rule again after its own rounds (2 nets in run r07). Each round here
# places diodes and routes only what changed.
set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
route_antennas 11_antenna $route_args
check_placement

# ----------------------------------------------------------------------
# Buffers at gates the diodes leave over the rule
# ----------------------------------------------------------------------

# A diode protects a gate only if the router joins it below the layer
# that breaks the rule. In run r15a the net _05077_ ran 515 um on Metal2
# to _72287_/A2 and stayed at a ratio of 375.7 against 200 after six
# diodes, each joined above Metal2. Such a gate gets a buffer beside it,
# so that the long wire ends at the buffer's larger gate instead.
proc antenna_gates {report} {
    set gates {}
    set pin ""
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line match name]} {
            set pin $name
        } elseif {[regexp {^\s*Net:} $line]} {
            set pin ""
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} { error "antenna_gates: a violation without its pin in $report" }
            if {$pin ni $gates} { lappend gates $pin }
        }
    }
    close $channel
    return $gates
}

proc buffer_gate {name index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
    if {$master eq "NULL"} { error "buffer_gate: no cell $::env(ANTENNA_BUFFER)" }
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "buffer_gate: no instance $inst_name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "buffer_gate: no connected pin $name" }
    set net [$iterm getNet]

    set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block antenna_buffer_${index}_net]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts "buffer_gate: $name of [$net getName] moved to antenna_buffer_$index"
    return [list $net $output]
}

set gates [antenna_gates $reports/11_antenna_antennas.txt]
if {[llength $gates]} {
    remove_fillers
    global_route -start_incremental
    set touched {}
    set index 0
    foreach gate $gates {
        lappend touched {*}[buffer_gate $gate $index]
        incr index
    }

    # only the buffers move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match antenna_buffer_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    congestion_report 11_antenna_congestion
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args -output_drc $reports/11_antenna_drc_buffers.rpt
    check_antennas -report_file $reports/11_antenna_antennas_buffers.txt
    puts "antenna buffers: [llength $gates] gates, [ant::antenna_violation_count] nets over the rule after routing"
    check_placement
}

write_db  $flow_dir/11_antenna.odb
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/final.v

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

extract_corners $flow_dir/final
stage_report 11_antenna
foreach inst $late {
    set name [$inst getName]
    puts [format "late clock %s at the end: setup %.3f ns at D, launch %.3f ns, hold %.3f ns" $name \
              [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/Q] slack_max] [hold_slack $inst]]
}
