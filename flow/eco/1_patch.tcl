# ----------------------------------------------------------------------
# 1_patch.tcl     revision-1 read path added to the routed block
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
source flow/eco/eco.tcl
read_kit_views
read_db $::env(ECO_START)
read_built_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_SIGNAL_LAYER)

set block [ord::get_db_block]
set start_places [cell_places]
save_places $flow_dir/start_places.txt $start_places

# The incremental router takes its snapshot before any edit.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Objects of the patch
# ----------------------------------------------------------------------

# read-data register and the next state of each bit
set read_flops {}
set read_value {}
for {set bit 0} {$bit < 32} {incr bit} {
    set driver [net_driver [bit_net u_reg_port.xfer_rdata $bit]]
    set flop [$driver getInst]
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
        error "read-data bit $bit is driven by [$flop getName], not a flip-flop"
    }
    lappend read_flops $flop
    lappend read_value [[$flop findITerm D] getNet]
}

# The register loads only on a read: every bit hangs on a clone of the
# clock gate whose enable is the read strobe, so the address alone
# selects the data.
set strobes {}
foreach flop $read_flops {
    set gate [clock_gate_of [$flop findITerm CLK]]
    lappend strobes [[$gate findITerm GATE] getNet]
}
set strobes [lsort -unique $strobes]
if {[llength $strobes] != 1} { error "read-data register spans [llength $strobes] clock enables" }
set read_strobe [lindex $strobes 0]
puts "read-data register: 32 flip-flops, read strobe [$read_strobe getName]"

set address {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend address [bit_net u_regfile.command_addr $bit]
}

set next_frame [dict create]
set frame_nets {}
for {set stream 0} {$stream < 3} {incr stream} {
    for {set bit 0} {$bit < 39} {incr bit} {
        set net [bit_net "g_stream\\\[$stream\\\].u_stream_ctr.next_frame" $bit]
        dict set next_frame $stream $bit $net
        lappend frame_nets $net
    }
}

# ----------------------------------------------------------------------
# Address decode
# ----------------------------------------------------------------------

proc a {bit} { return [lindex $::address $bit] }

# upper bits and byte lanes zero
set upper_zero  [add_gate sg13g2_nor4_1 decode_upper  A [a 15] B [a 14] C [a 13] D [a 12]]
set middle_zero [add_gate sg13g2_nor3_1 decode_middle A [a 11] B [a 10] C [a 9]]
set lane_zero   [add_gate sg13g2_nor2_1 decode_lane   A [a 1] B [a 0]]
set aligned     [add_gate sg13g2_and3_1 decode_aligned A $upper_zero B $middle_zero C $lane_zero]

# REVISION, global word 5 (0x0014)
set word_zero   [add_gate sg13g2_nor4_1 decode_word_zero A [a 8] B [a 7] C [a 6] D [a 5]]
set word_ones   [add_gate sg13g2_and3_1 decode_word_ones A [a 4] B [a 2] C $word_zero]
set word_five   [add_gate sg13g2_nor2b_1 decode_word_five A [a 3] B_N $word_ones]
set revision    [add_gate sg13g2_and2_1 decode_revision A $aligned B $word_five]

# stream page, offsets 0x2C (11) and 0x30 (12)
set page        [add_gate sg13g2_and2_1 decode_page A $aligned B [a 8]]
set low_ones    [add_gate sg13g2_and3_1 decode_low_ones A [a 5] B [a 3] C [a 2]]
set offset_low  [add_gate sg13g2_nor2b_1 decode_offset_low A [a 4] B_N $low_ones]
set high_zero   [add_gate sg13g2_nor2_1 decode_high_zero A [a 3] B [a 2]]
set offset_high [add_gate sg13g2_and3_1 decode_offset_high A [a 5] B [a 4] C $high_zero]

set stream_hit [list \
    [add_gate sg13g2_nor2_1  decode_stream_0 A [a 7] B [a 6]] \
    [add_gate sg13g2_nor2b_1 decode_stream_1 A [a 7] B_N [a 6]] \
    [add_gate sg13g2_nor2b_1 decode_stream_2 A [a 6] B_N [a 7]]]

# A low select reaches 32 terms, so it fans out through four buffers of
# eight terms each; a high select reaches 7.
set select_low  {}
set select_high {}
for {set stream 0} {$stream < 3} {incr stream} {
    set hit [lindex $stream_hit $stream]
    set low [add_gate $::env(ECO_SELECT_CELL) select_low_$stream A $page B $offset_low C $hit]
    set groups {}
    for {set group 0} {$group < 4} {incr group} {
        lappend groups [add_gate $::env(ECO_FANOUT_BUF) select_low_${stream}_$group A $low]
    }
    lappend select_low $groups
    lappend select_high [add_gate $::env(ECO_SELECT_CELL) select_high_$stream A $page B $offset_high C $hit]
}

# ----------------------------------------------------------------------
# Next-frame bits into the read-data register
# ----------------------------------------------------------------------

# Each stream's term is inverted beside its counter, the three terms meet
# in a NAND, and an OR adds them to the old next state, which is 0 at
# every address the base maps to nothing.
for {set bit 0} {$bit < 32} {incr bit} {
    set terms {}
    for {set stream 0} {$stream < 3} {incr stream} {
        set low [dict get $next_frame $stream $bit]
        if {$bit < 7} {
            set high [dict get $next_frame $stream [expr {$bit + 32}]]
            lappend terms [add_gate sg13g2_a22oi_1 term_${stream}_$bit \
                A1 [lindex $select_low $stream [expr {$bit / 8}]] A2 $low B1 [lindex $select_high $stream] B2 $high]
        } else {
            lappend terms [add_gate sg13g2_nand2_1 term_${stream}_$bit A [lindex $select_low $stream [expr {$bit / 8}]] B $low]
        }
    }
    set frame_bit [add_gate sg13g2_nand3_1 frame_$bit A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2]]

    set old [lindex $read_value $bit]
    if {$bit == 0} {
        set next [add_gate sg13g2_or3_1 data_$bit A $old B $frame_bit C $revision]
    } else {
        set next [add_gate sg13g2_or2_1 data_$bit A $old B $frame_bit]
    }
    set d_pin [[lindex $read_flops $bit] findITerm D]
    $d_pin disconnect
    $d_pin connect $next
}
# The address and next-frame nets keep the fanout limit: where the new
# loads push a net over it, they move behind a buffer, and on a net that
# was already at the limit the load nearest its driver moves with them.
set moved_loads [limit_fanout [concat $address $frame_nets] $::env(ECO_MAX_FANOUT)]
puts "patch: [llength $::patch_cells] cells added"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

place_near_loads $::patch_cells
legalize_changed $start_places
check_placement

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

set touched [touched_nets $start_places [concat $read_value $moved_loads]]
puts "patch: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
congestion_report eco_1_patch_congestion
global_route -end_incremental -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route {*}$route_args -output_drc $reports/1_patch_drc.rpt
check_placement

report_changes 1_patch
write_db $flow_dir/1_patch.odb
write_touched $flow_dir/1_patch_nets.txt $touched
extract_corners $flow_dir/1_patch
stage_report 1_patch
