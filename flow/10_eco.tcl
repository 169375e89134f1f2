# ----------------------------------------------------------------------
# 10_eco.tcl     timing and electrical repair on the routed block
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 9_drt
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_repair_dont_use

set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/9_drt_$corner.spef
}

# Margins of the routed repair beyond the Liberty limits: SRAM data,
# address and control inputs stay under ECO_MACRO_SLEW, and register
# clock pins under ECO_CLOCK_PIN_SLEW, at the slow corner; a pin over its
# margin counts as a miss and its driver is sized up. Run r13b reached
# 0.5673 ns on a FIFO input against its limit of 0.5952, and 143.6 ps at
# the typical corner on a key-band clock pin.
set margin_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {$pin ni {A_CLK A_BIST_CLK}} { lappend margin_pins [list $iterm $::env(ECO_MACRO_SLEW)] }
        } elseif {$pin eq "CLK" && [string match sg13g2_sdf* [$master getName]]} {
            lappend margin_pins [list $iterm $::env(ECO_CLOCK_PIN_SLEW)]
        }
    }
}

proc margin_misses {} {
    set found {}
    foreach entry $::margin_pins {
        lassign $entry iterm bound
        set slew [get_property [iterm_pin $iterm] slew_max]
        if {$slew > $bound} { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return $found
}

stage_report 10_eco_initial

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# Setup was closed at global route with a margin, so a round only sizes
# cells, up to ECO_SETUP_MARGIN, and repairs hold. Buffers on long nets
# are left to global route: here the repair could estimate the nets it
# adds only as wire-load nets (EST-0027), which cost 0.6 ns of setup and
# left the slew misses of run r10c. Cells are recorded by location and
# master, so that only the nets of new, moved or resized cells lose their
# wires.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

proc electrical_count {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A macro output cannot be sized. Its loads move to a buffer placed
# beside the pin, in the band that the pin faces. In run r12b the key
# macro output u_key_store.g_bank[0].upper.u_macro/A_DOUT[58] drove the
# D pin of bank_key[122], 217 um east of it, and reached 67.97 fF against
# the macro's limit of 64 at the slow corner; global route had estimated
# it inside the 20% margin.
proc buffer_macro_output {iterm} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(MACRO_OUTPUT_BUF)]
    if {$master eq "NULL"} { error "buffer_macro_output: no cell $::env(MACRO_OUTPUT_BUF)" }
    set net  [$iterm getNet]
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set box  [$inst getBBox]
    lassign [$iterm getAvgXY] ok x y
    set offset [um 6]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $offset - [$master getHeight]}]
    } else {
        set y [expr {[$box yMax] + $offset}]
    }
    set name   macro_output_$::macro_output_count
    incr ::macro_output_count
    set loads {}
    foreach load [$net getITerms] {
        if {[$load getInst] eq $inst && [[$load getMTerm] getName] eq $pin} continue
        if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength [$net getBTerms]]} { error "buffer_macro_output: [$net getName] reaches a port" }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts "buffer_macro_output: [$inst getName]/$pin, [llength $loads] loads moved to $name"
}
set ::macro_output_count 0

# The driver of each net that misses a slew or capacitance limit takes the
# next stronger cell of its family (sg13g2_buf_1 to _2, and so on); a
# macro output takes a buffer (buffer_macro_output).
proc size_drivers {{extra {}}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set names $extra
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+.*VIOLATED} $line match name]} { lappend names $name }
    }
    set sized 0
    set done {}
    foreach name $names {
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} { error "size_drivers: no instance $inst_name" }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { error "size_drivers: no pin $name" }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {"[$inst getName]/[[$driver getMTerm] getName]" in $done} continue
        lappend done "[$inst getName]/[[$driver getMTerm] getName]"
        if {[[$inst getMaster] isBlock]} {
            buffer_macro_output $driver
            incr sized
            continue
        }
        if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] match family drive]} continue
        foreach stronger {2 4 8 16} {
            if {$stronger <= $drive} continue
            set master [$db findMaster ${family}_$stronger]
            if {$master eq "NULL"} continue
            replace_cell [$inst getName] ${family}_$stronger
            incr sized
            break
        }
    }
    puts "size_drivers: $sized drivers sized up or buffered"
}

set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set margins [margin_misses]
    set misses [expr {[electrical_count] + [llength $margins]}]
    set setup  [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold   [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                          [sta::worst_slack_scene [sta::find_scene fast] min])}]
    puts [format "eco round %d: %d slew, capacitance and margin misses, setup %.3f ns, hold %.3f ns" \
              $round $misses [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    if {$misses == 0 && $setup >= $::env(ECO_SETUP_MARGIN) * 1e-9 && $hold >= 0} break

    remove_fillers
    set before [cell_places]
    global_route -start_incremental

    if {$misses > 0} { size_drivers $margins }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -max_utilization 75
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -max_utilization 75

    # Only new and resized cells move in legalization.
    set changed [cell_places]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $changed $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    set after [cell_places]
    set touched [dict create]
    dict for {name place} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }

    # Nets that the router left with markers are routed again as well.
    if {$round == 0} {
        set markers [lindex [lsort [glob $reports/9_drt_drc*.rpt]] end]
    } else {
        set markers $reports/10_eco_drc_[expr {$round - 1}].rpt
    }
    set channel [open $markers]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
    close $channel

    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco round $round: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

    # Congestion is accepted here and reported, and the router's passes
    # then clear it. The detailed router refuses guides that still
    # overflow (DRT-0352), which stops the stage.
    congestion_report 10_eco_congestion_$round
    global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args -output_drc $reports/10_eco_drc_$round.rpt

    # the next round and the report read the new extraction
    extract_corners $flow_dir/10_eco_$round
}

# ----------------------------------------------------------------------
# Antennas and results
# ----------------------------------------------------------------------

# The extraction of each round drops the router's patches from every
# wire, and on run r11a no antenna round routed after it, so its final
# database had no patch and sign-off counted 9,741 minimum-area markers.
# A last pass of the router then puts the patches back.
check_antennas -report_file $reports/10_eco_antennas_before.txt
set antenna_routes [ant::antenna_violation_count]
route_antennas 10_eco $route_args
if {$round > 0 && !$antenna_routes} {
    detailed_route {*}$route_args -output_drc $reports/10_eco_drc_patches.rpt
}
check_placement

write_db  $flow_dir/10_eco.odb
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/final.v

# The last stage times its late clocks on this extraction. An extraction
# of its own there rewrites the wires, and the detailed router then stops
# on them (DRT-1010, non-orthogonal wires at off-grid macro pins).
extract_corners $flow_dir/10_eco
stage_report 10_eco
