# ----------------------------------------------------------------------
# 7_cts.tcl     clock trees, early macro clocks and timing repair
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl
read_checkpoint 6_dpl
read_flow_constraints
set_corner_rc
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_repair_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------
# Clock gates along the bands
# ----------------------------------------------------------------------

# A band's capture gate clocks 64 registers spread along a 784 um macro
# edge. Built from one gate, its tree ran buffers across the macros and
# gave 829 ps of clock slew at the typical corner (run r05). Each gate
# whose registers spread wider than CTS_GATE_SPAN um is cloned, one clone
# for each group of at most CTS_GATE_GROUP registers, placed among them.
# The clones share the gate's clock, enable and test-enable nets.
proc gated_sinks {gate} {
    return [sink_iterms [[$gate findITerm GCLK] getNet]]
}

proc pin_span {pins} {
    set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE)]
set boxes       [macro_boxes]
set clone_count 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set sinks [gated_sinks $gate]
    if {![llength $sinks]} continue
    set parts [split_by_macros $sinks $boxes]
    if {[llength $parts] == 1} {
        if {[llength $sinks] <= $::env(CTS_GATE_GROUP)} continue
        if {[pin_span $sinks] <= [um $::env(CTS_GATE_SPAN)]} continue
    }
    set groups {}
    foreach part $parts {
        if {[llength $part] > $::env(CTS_GATE_GROUP) && [pin_span $part] > [um $::env(CTS_GATE_SPAN)]} {
            lappend groups {*}[split_pins $part $::env(CTS_GATE_GROUP)]
        } else {
            lappend groups $part
        }
    }
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        if {$index == 0} {
            # the gate itself takes the first group
            $gate setLocation {*}$place
            foreach iterm $sinks {
                if {$iterm ni $group} { $iterm disconnect }
            }
        } else {
            set name [$gate getName]_clone_$index
            set clone [odb::dbInst_create $block $gate_master $name]
            $clone setLocation {*}$place
            $clone setPlacementStatus PLACED
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block ${name}_clk]
            $output setSigType CLOCK
            [$clone findITerm GCLK] connect $output
            foreach iterm $group { $iterm connect $output }
            incr clone_count
        }
        incr index
    }
}
puts "clock gates: $clone_count clones added"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# The macro clock pins leave the net so that the tree balances only the
# registers. They are clocked early from the built tree further down.
set macro_pins [macro_clock_iterms]
set clock_net  [[$block findBTerm clk] getNet]
foreach iterm $macro_pins {
    if {[$iterm getNet] ne $clock_net} { error "[[$iterm getInst] getName] is not clocked by clk" }
    $iterm disconnect
}

# Band roots. Every clock sink of clk inside a band of a macro column
# moves below one buffer at the band's mouth, so that no tree net has
# pins in two bands. The builder drew 24 nets of run r10c's register tree
# straight across the macros between two bands, and the router took them
# around the column, which put 0.30 ns of the 0.95 ns routed skew on the
# late end. A trial on r10c's placement with band roots routed to 0.48 ns.
proc column_bands {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set columns [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
    set bands {}
    dict for {x boxes} $columns {
        set boxes [lsort -integer -index 0 $boxes]
        for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
            lassign [lindex $boxes $i] y0 y1 x0 x1
            lassign [lindex $boxes [expr {$i + 1}]] z0 z1
            if {$z0 - $y1 < [um 20]} continue
            set west [expr {($x0 + $x1) / 2 < ([$die xMin] + [$die xMax]) / 2}]
            lappend bands [list $x0 $y1 $x1 $z0 $west]
        }
    }
    return $bands
}
set band_master [[ord::get_db] findMaster $::env(CTS_BAND_BUF)]
set band_index 0
foreach band [column_bands] {
    lassign $band x0 y0 x1 y1 west
    set group {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend group $iterm }
    }
    if {[llength $group] < 2} continue
    set name band_clock_$band_index
    set inst [odb::dbInst_create $block $band_master $name]
    set mouth_x [expr {$west ? $x1 - [um 12] : $x0 + [um 4]}]
    $inst setLocation $mouth_x [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $clock_net
    [$inst findITerm X] connect $output
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
    }
    puts "band root $name: [llength $group] sinks, band [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
    incr band_index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Gated leaves
# ----------------------------------------------------------------------

# The tree builder gave each gated net of 16 registers a root buffer and
# four leaves, two levels and five buffers where the fanout limit needs
# two (run r12c). A gate now drives leaf buffers of its own, up to
# CTS_CLUSTER_SIZE registers each and split wherever a macro separates
# them, and the builder leaves these nets alone. The gate is a single
# strength cell, so it drives one buffer beside it: its only leaf, or a
# gate buffer that drives the leaves (a gate driving two leaves 100 um
# apart took 0.7 ns at the slow corner in a trial). A gate with more
# leaves than the fanout limit keeps the builder's tree.
set leaf_master     [[ord::get_db] findMaster $::env(CTS_LEAF_BUF)]
set gated_leaves    0
set gate_buffers    0
set gated_nets      0
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    cts::set_skip_clock_nets $net
    return $net
}
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks [sink_iterms $gated]
    set registers 1
    foreach iterm $sinks {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] ne "CLK" || $master eq $::env(CLOCK_GATE)} { set registers 0 }
    }
    if {![llength $sinks] || !$registers} continue
    set groups {}
    foreach part [split_by_macros $sinks $boxes] {
        lappend groups {*}[split_pins $part $::env(CTS_CLUSTER_SIZE)]
    }
    if {[llength $groups] > $::env(CTS_CLUSTER_SIZE)} continue
    lassign [$gate getLocation] gate_x gate_y
    set beside_x [expr {$gate_x + [[$gate getMaster] getWidth]}]
    set source $gated
    if {[llength $groups] > 1} {
        set name  gate_buffer_$gate_buffers
        set inst  [odb::dbInst_create $block $leaf_master $name]
        $inst setLocation $beside_x $gate_y
        $inst setPlacementStatus PLACED
        set source [new_clock_net ${name}_net]
        [$inst findITerm A] connect $gated
        [$inst findITerm X] connect $source
        incr gate_buffers
    }
    foreach group $groups {
        set name  gated_leaf_$gated_leaves
        set inst  [odb::dbInst_create $block $leaf_master $name]
        if {[llength $groups] == 1} {
            $inst setLocation $beside_x $gate_y
        } else {
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
            }
            $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        }
        $inst setPlacementStatus PLACED
        set output [new_clock_net ${name}_net]
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        incr gated_leaves
    }
    cts::set_skip_clock_nets $gated
    incr gated_nets
}
puts "gated leaves: $gated_leaves leaves and $gate_buffers gate buffers on $gated_nets gated nets"

# A buffer for each group of the sinks of a net, placed among them, on a
# net of its own that the builder leaves alone
proc group_buffers {net groups cell prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set count  0
    foreach group $groups {
        set name  ${prefix}_$::group_count($prefix)
        set inst  [odb::dbInst_create $block $master $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        cts::set_skip_clock_nets $output
        incr ::group_count($prefix)
        incr count
    }
    return $count
}
set group_count(register_leaf) 0
set group_count(band_branch)   0

# Registers of clk with no gate above them get leaf buffers of their own
# in the same way, so that a gated register lies one gate deeper than an
# ungated one and no more.
set root_nets [list $clock_net]
foreach inst [$block getInsts] {
    if {[string match band_clock_* [$inst getName]]} { lappend root_nets [[$inst findITerm X] getNet] }
}
foreach net $root_nets {
    set registers {}
    foreach iterm [sink_iterms $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && $master ne $::env(CLOCK_GATE)} { lappend registers $iterm }
    }
    if {![llength $registers]} continue
    set groups {}
    foreach part [split_by_macros $registers $boxes] {
        lappend groups {*}[split_pins $part $::env(CTS_CLUSTER_SIZE)]
    }
    group_buffers $net $groups $::env(CTS_LEAF_BUF) register_leaf
}
puts "register leaves: $group_count(register_leaf) buffers"

# The leaves outside the bands hang below one register root at their
# centre, which the builder gives a tree of its own and which is fed from
# the clock port like the band roots (band feeds, below). Balancing them
# against the gates then takes one chain, not one for each leaf.
set leaf_pins {}
foreach iterm [sink_iterms $clock_net] {
    if {[string match register_leaf_* [[$iterm getInst] getName]]} { lappend leaf_pins $iterm }
}
if {[llength $leaf_pins]} {
    set register_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] register_root]
    set sum_x 0
    set sum_y 0
    foreach iterm $leaf_pins {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    $register_root setLocation [expr {$sum_x / [llength $leaf_pins]}] [expr {$sum_y / [llength $leaf_pins]}]
    $register_root setPlacementStatus PLACED
    set output [odb::dbNet_create $block register_root_net]
    $output setSigType CLOCK
    [$register_root findITerm A] connect $clock_net
    [$register_root findITerm X] connect $output
    foreach iterm $leaf_pins {
        $iterm disconnect
        $iterm connect $output
    }
}

# Each band's tree is built here, one level of branch buffers below the
# band root where its gates and leaves exceed the fanout limit; the
# builder's trees of run r12c ran three levels deep in the bands.
foreach net [lrange $root_nets 1 end] {
    set sinks [sink_iterms $net]
    if {[llength $sinks] > $::env(CTS_CLUSTER_SIZE)} {
        set groups {}
        foreach part [split_by_macros $sinks $boxes] {
            lappend groups {*}[split_pins $part $::env(CTS_CLUSTER_SIZE)]
        }
        group_buffers $net $groups $::env(CTS_TREE_BUF) band_branch
    }
    cts::set_skip_clock_nets $net
}
puts "band branches: $group_count(band_branch) buffers"
global_connect
detailed_placement

# The builder builds the main tree over the gates, the register root and
# the band roots, and a tree below the register root over its leaves. The
# kit's fanout limit of 8 binds clock nets too, so leaves take at most 8
# sinks. Trunk buffers stand up to CTS_BUF_DISTANCE apart. Its latency
# balancing is off (balanced below).
# The builder's obstruction handling took each macro pair and its band
# for one obstruction and moved the bands' tree buffers north of the top
# macro or east of the strip, whose wires then crossed the macros. It is
# off, and the legalizer moves any buffer that lands on a macro.
clock_tree_synthesis -no_obstruction_aware \
    -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFFERS) \
    -tree_buf $::env(CTS_TREE_BUF) -sink_clustering_buffer $::env(CTS_LEAF_BUF) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -no_insertion_delay -apply_ndr none

# The tree builder puts a gated tree's root buffer at the middle of its
# sinks, up to 500 um from the gate, and the single-strength gate then
# drives that wire. Each root buffer is moved beside its gate.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE)} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
    if {[string match gated_leaf_* [[lindex $loads 0] getName]]} continue
    lassign [$inst getLocation] x y
    [lindex $loads 0] setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
}
repair_clock_nets
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------

# Nets below a clock port, through buffers and clock gates
proc clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach port {clk reg_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [sink_iterms $net] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[$inst findITerm X] getNet]
            } elseif {$master eq $::env(CLOCK_GATE) && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Branches across macros
# ----------------------------------------------------------------------

# A tree buffer whose loads a macro separates is cloned, one clone for
# each part beyond the first, placed among that part's loads and fed from
# the buffer's own input. The builder ran such branches around the key
# macros (run r10c).
set clone_tree 0
foreach net [clock_nets] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} continue
    set loads [sink_iterms $net]
    if {[llength $loads] < 2} continue
    set parts [split_by_macros $loads $boxes]
    foreach part [lrange $parts 1 end] {
        set name  clock_clone_$clone_tree
        set inst  [odb::dbInst_create $block [$source getMaster] $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $part {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect [[$source findITerm A] getNet]
        [$inst findITerm X] connect $output
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $output
        }
        incr clone_tree
    }
}
puts "tree buffers split by macros: $clone_tree clones added"

# The tree builder hangs a register that no cluster takes straight on a
# branch net, whose wire reaches the next level's buffers. Such a register
# took 152 ps of clock slew at the typical corner in run r10c, where its
# branch ran around a key macro. Registers on a net that also drives tree
# buffers get leaf buffers of their own, split wherever a macro separates
# them.
set leaf_cell  [[ord::get_db] findMaster $::env(CTS_SPLIT_BUF)]
set leaf_count 0
foreach net [clock_nets] {
    set loads [sink_iterms $net]
    set registers {}
    set buffers 0
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master eq $::env(CLOCK_GATE)} {
            incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {!$buffers || ![llength $registers]} continue
    set groups {}
    foreach part [split_by_macros $registers $boxes] {
        lappend groups {*}[split_pins $part $::env(CTS_CLUSTER_SIZE)]
    }
    foreach group $groups {
        set name  clock_leaf_$leaf_count
        set inst  [odb::dbInst_create $block $leaf_cell $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        incr leaf_count
    }
}
puts "registers on branch nets: $leaf_count leaf buffers added"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Gated roots over the fanout limit
# ----------------------------------------------------------------------

# The tree builder leaves some gated roots with 16 or 32 loads, over the
# kit's fanout limit of 8. Each such net gets one more level of buffers.
set block       [ord::get_db_block]
set split_cell  [[ord::get_db] findMaster $::env(CTS_SPLIT_BUF)]
set split_count 0
foreach net [clock_nets] {
    set loads [sink_iterms $net]
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    foreach group [split_pins $loads $::env(CTS_CLUSTER_SIZE)] {
        set name  clock_split_$split_count
        set inst  [odb::dbInst_create $block $split_cell $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        incr split_count
    }
}
puts "clock fanout: $split_count buffers added"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Band feeds
# ----------------------------------------------------------------------

# The builder hangs each band root at a leaf of its tree, and the band's
# own tree runs three levels below it, so the registers of the bands
# arrived last (2.5 ns at the slow corner against 1.5 ns for the
# registers outside, in a trial on run r12c's placement). Each band root,
# and the register root, is fed instead from the trunk's end, through
# buffers MACRO_CLOCK_SEGMENT apart. Buffers of the old feed that are
# left without loads are removed.
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [sink_iterms $net]] && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Buffers from a net's source along a path to a point, vertical leg first,
# one a segment; the last segment is left to the load. Returns the net
# at the end.
proc buffer_path {cell prefix net from to} {
    set block [ord::get_db_block]
    lassign $from tx ty
    lassign $to gx gy
    set length [expr {abs($gy - $ty) + abs($gx - $tx)}]
    set count  [expr {max(1, int(ceil(double($length) / [um $::env(MACRO_CLOCK_SEGMENT)])))}]
    for {set step 1} {$step < $count} {incr step} {
        set along [expr {$length * $step / $count}]
        if {$along <= abs($gy - $ty)} {
            set point [list $tx [expr {$ty + ($gy > $ty ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($gy - $ty)}]
            set point [list [expr {$tx + ($gx > $tx ? $rest : -$rest)}] $gy]
        }
        set name ${prefix}_$::group_count($prefix)
        set buffer [odb::dbInst_create $block $cell $name]
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set net $output
        incr ::group_count($prefix)
    }
    return $net
}

# A trunk runs from the clock port to the core's centre, and the main
# tree and every feed start at its end, so that their paths share the
# trunk (its on-chip variation is common to launch and capture).
set feed_cell [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUF)]
set group_count(clock_trunk) 0
set group_count(band_feed)   0
set port_net [[$block findBTerm clk] getNet]
set box  [[$block findBTerm clk] getBBox]
set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set port_loads [sink_iterms $port_net]
set trunk_net [buffer_path $feed_cell clock_trunk $port_net $port $centre]
set trunk_buffer [odb::dbInst_create $block $feed_cell clock_trunk_end]
$trunk_buffer setLocation {*}$centre
$trunk_buffer setPlacementStatus PLACED
[$trunk_buffer findITerm A] connect $trunk_net
set trunk_net [odb::dbNet_create $block clock_trunk_end_net]
$trunk_net setSigType CLOCK
[$trunk_buffer findITerm X] connect $trunk_net
foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $trunk_net
}

foreach inst [$block getInsts] {
    if {![string match band_clock_* [$inst getName]] && [$inst getName] ne "register_root"} continue
    set input [$inst findITerm A]
    set old   [$input getNet]
    set net   [buffer_path $feed_cell band_feed $trunk_net $centre [$inst getLocation]]
    $input disconnect
    $input connect $net
    remove_unloaded $old
}
set feed_count [expr {$group_count(band_feed) + $group_count(clock_trunk) + 1}]
puts "trunk and band feeds: $feed_count buffers added"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Tree latency
# ----------------------------------------------------------------------

# The tree builder balances only coarsely, and the latency balancing of
# its own put twelve buf_16 delay buffers at the register tree's root
# (1.3 ns at the slow corner, run r12c). It runs without that, and the
# registers are balanced here at the points that drive them: each clock
# gate, and each buffer that drives registers with no gate above it. A
# point whose registers arrive early takes a chain of delay buffers at its
# output, up to the target: the mean that all but CTS_LATE_SHARE of the
# registers reach without a chain.
proc register_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [sink_iterms $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] ne $::env(CLOCK_GATE)} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    set step [expr {max(1, [llength $iterms] / 32)}]
    for {set index 0} {$index < [llength $iterms]} {incr index $step} {
        set iterm [lindex $iterms $index]
        set arrival [pin_arrival [iterm_pin $iterm] clk]
        if {![llength $arrival]} continue
        set total [expr {$total + [dict get $arrival slow]}]
        incr count
    }
    return [expr {$count ? $total / $count : {}}]
}

# Port above a clock net, whether a clock gate lies between, and whether
# a band root does
proc clock_source {net} {
    set gated 0
    set band  0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated $band] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match band_clock_* [$inst getName]]} { set band 1 }
        if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE)} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gated $band]
}

# Registers below a net, through buffers, or -1 if any clock pin below is
# not a register's
proc registers_below {net} {
    set name [$net getName]
    if {[info exists ::registers_below($name)]} { return $::registers_below($name) }
    set count 0
    foreach iterm [sink_iterms $net] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set next [[$inst findITerm X] getNet]
            set below [expr {$next eq "NULL" ? 0 : [registers_below $next]}]
            if {$below < 0} { set count -1; break }
            incr count $below
        } elseif {[[$iterm getMTerm] getName] ne "CLK" || $master eq $::env(CLOCK_GATE)} {
            set count -1
            break
        } else {
            incr count
        }
    }
    set ::registers_below($name) $count
    return $count
}

proc registers_only {net} {
    set count [registers_below $net]
    return [expr {$count >= 0 && $count <= $::env(CTS_POINT_REGISTERS)}]
}

# Balance points of clk, each with the net it drives, the registers below
# and the loads that a chain would take: every clock gate, and the
# topmost buffer of each subtree of ungated registers alone with at most
# CTS_POINT_REGISTERS of them. The register root's tree spread 0.2 ns at
# the slow corner as one point (trial on run r13a's placement).
proc balance_points {} {
    array unset ::registers_below
    set block  [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::env(CLOCK_GATE)} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net eq "NULL"} continue
            set source [clock_source [[$inst findITerm CLK] getNet]]
            if {[lindex $source 0] ne "clk"} continue
            set pins [register_pins $net]
            if {[llength $pins]} { lappend points [list $inst $net $pins [sink_iterms $net] [lindex $source 2]] }
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || ![registers_only $net]} continue
            set input [[$inst findITerm A] getNet]
            set parent [net_driver $input]
            if {$parent ne "NULL" && [string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]
                && [registers_only $input]} continue
            set source [clock_source $net]
            if {[lrange $source 0 1] ne {clk 0}} continue
            lappend points [list $inst $net [register_pins $net] [sink_iterms $net] [lindex $source 2]]
        }
    }
    return $points
}

proc delay_chain {cell prefix net loads location} {
    set block [ord::get_db_block]
    set input $net
    foreach name $prefix {
        set chain [odb::dbInst_create $block $cell $name]
        $chain setLocation {*}$location
        $chain setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$chain findITerm A] connect $input
        [$chain findITerm X] connect $output
        set input $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
}

# The first pass delays the whole tree but the band feeds at its root, by
# what the earliest tenth of the gates outside the bands lack; the later
# passes give each early point its own chain.
set delay_cell [[ord::get_db] findMaster $::env(CTS_DELAY_BUF)]
set root_cell  [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set delay_step [expr {$::env(CTS_DELAY_STEP) * 1e-9}]
set delay_count 0
for {set pass 0} {$pass < 4} {incr pass} {
    lassign [::clock_arrival::measure clk] name pins means
    set measured {}
    foreach point [balance_points] {
        lassign $point inst net registers loads band
        set mean [mean_arrival $registers]
        if {$mean ne {}} { lappend measured [list $mean [llength $registers] {*}$point] }
    }
    set measured [lsort -real -index 0 $measured]
    set total [tcl::mathop::+ 0 {*}[lmap entry $measured {lindex $entry 1}]]
    set reached 0
    foreach entry $measured {
        set target [lindex $entry 0]
        incr reached [lindex $entry 1]
        if {$reached >= (1.0 - $::env(CTS_LATE_SHARE)) * $total} break
    }
    puts [format "tree latency pass %d: %d points, target %.3f ns, register mean %.3f ns" $pass \
              [llength $measured] [expr {$target * 1e9}] [expr {[dict get $means slow] * 1e9}]]
    if {$pass == 0} {
        set lacks {}
        foreach entry $measured {
            lassign $entry mean count inst net registers loads band
            if {$band || [[$inst getMaster] getName] ne $::env(CLOCK_GATE)} continue
            lappend lacks [expr {$target - $mean}]
        }
        set lacks [lsort -real $lacks]
        set lack  [lindex $lacks [expr {[llength $lacks] / 10}]]
        set stages [expr {$lack eq {} ? 0 : int(floor($lack / $delay_step))}]
        set loads {}
        foreach iterm [sink_iterms $trunk_net] {
            set name [[$iterm getInst] getName]
            if {![string match band_feed_* $name] && ![string match band_clock_* $name] &&
                $name ne "register_root"} { lappend loads $iterm }
        }
        set names {}
        for {set stage 0} {$stage < $stages} {incr stage} { lappend names clock_root_delay_$stage }
        delay_chain $root_cell $names $trunk_net $loads [[[lindex $loads 0] getInst] getLocation]
        puts [format "root delay: %d stages for %.3f ns" $stages [expr {$lack * 1e9}]]
    } else {
        foreach entry $measured {
            lassign $entry mean count inst net registers loads band
            set stages [expr {round(($target - $mean) / $delay_step)}]
            if {$stages < 1} continue
            set names {}
            for {set stage 0} {$stage < $stages} {incr stage} {
                lappend names clock_delay_$delay_count
                incr delay_count
            }
            # a buffer's chain goes ahead of it, so that it still drives its loads
            if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE)} {
                delay_chain $delay_cell $names $net $loads [$inst getLocation]
            } else {
                set input [$inst findITerm A]
                delay_chain $delay_cell $names [$input getNet] [list $input] [$inst getLocation]
            }
        }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts "tree latency: $delay_count buffers added"

# ----------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------

# Buffer-only nets below the clock port, each with its depth
proc tree_nets {port} {
    set start [[[ord::get_db_block] findBTerm $port] getNet]
    set found [list $start]
    set queue [list $start]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next eq "NULL"} continue
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

proc net_source {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
    }
    return {}
}

# Pins of each macro pair, grouped by the band that the pair faces
set pairs [dict create]
foreach iterm $macro_pins {
    set pair [regsub {(u_)?(upper|lower)} [[$iterm getInst] getName] {}]
    dict lappend pairs $pair $iterm
}
set groups {}
dict for {pair pins} $pairs {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend groups [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] $pins]
}

set early_target [expr {$::env(MACRO_CLOCK_EARLY) * 1e-9}]
set segment      [um $::env(MACRO_CLOCK_SEGMENT)]
set branch_cell  [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUF)]

# Arrival of each tap net at the slow corner, at its first load
proc tap_candidates {} {
    set found {}
    foreach net [tree_nets clk] {
        if {[string match macro_clock_* [$net getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {![llength $loads] || [llength $loads] > 6} continue
        set arrival [pin_arrival [iterm_pin [lindex $loads 0]] clk]
        if {![llength $arrival]} continue
        set source [net_source $net]
        if {![llength $source]} continue
        lappend found [list $net [dict get $arrival slow] {*}$source]
    }
    return $found
}

# Buffers from the tap to the band, vertical leg first, one a segment
proc build_branch {name tap gx gy pins} {
    set block [ord::get_db_block]
    lassign $tap net arrival tx ty
    set points {}
    set length [expr {abs($gy - $ty) + abs($gx - $tx)}]
    set count  [expr {max(1, int(ceil(double($length) / $::segment)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / $count}]
        if {$along <= abs($gy - $ty)} {
            lappend points [list $tx [expr {$ty + ($gy > $ty ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($gy - $ty)}]
            lappend points [list [expr {$tx + ($gx > $tx ? $rest : -$rest)}] $gy]
        }
    }
    set input $net
    set index 0
    foreach point $points {
        set inst [odb::dbInst_create $block $::branch_cell ${name}_$index]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net_$index]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $output
        set input $output
        incr index
    }
    foreach iterm $pins { $iterm connect $input }
    return $count
}

proc remove_branch {name} {
    set block [ord::get_db_block]
    foreach iterm [lindex $::hung($name) 2] { $iterm disconnect }
    for {set index 0} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy [$block findNet ${name}_net_$index]
    }
}

proc register_mean {} {
    lassign [::clock_arrival::measure clk] name pins means
    return [dict get $means slow]
}

# First pass assumes a segment delay, the second uses the one measured.
set segment_delay [dict create]
set index 0
foreach group $groups {
    dict set segment_delay macro_clock_$index 0.14e-9
    incr index
}
for {set pass 0} {$pass < 3} {incr pass} {
    set mean       [register_mean]
    set candidates [tap_candidates]
    set index 0
    set settled 1
    foreach group $groups {
        lassign $group gx gy pins
        set name macro_clock_$index
        incr index
        if {[info exists hung($name)]} {
            lassign $hung($name) tap count
            set early [expr {$mean - [dict get [pin_arrival [iterm_pin [lindex $pins 0]] clk] slow]}]
            set delay [expr {([dict get [pin_arrival [iterm_pin [lindex $pins 0]] clk] slow] - [lindex $tap 1]) / $count}]
            dict set segment_delay $name $delay
            puts [format "%s pass %d: %.3f ns early, %.3f ns a segment" $name $pass [expr {$early * 1e9}] [expr {$delay * 1e9}]]
            if {abs($early - $early_target) < 0.1e-9} continue
            remove_branch $name
        }
        set settled 0
        set best {}
        set best_cost 1e9
        foreach tap $candidates {
            lassign $tap net arrival tx ty
            set length [expr {abs($gy - $ty) + abs($gx - $tx)}]
            set count  [expr {max(1, int(ceil(double($length) / $segment)))}]
            set early  [expr {$mean - $arrival - $count * [dict get $segment_delay $name]}]
            set cost   [expr {abs($early - $early_target) * 1e9 + $length / 1e7}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        set count [build_branch $name $best $gx $gy $pins]
        set hung($name) [list $best $count $pins]
    }
    if {$settled} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Late clocks of input-bound registers
# ----------------------------------------------------------------------

# up_ready is decided from dn0_ready and dn1_ready, whose budget (3.6 ns of
# 7.142, counted from the registers' mean clock arrival) leaves about 3 ns
# for ten levels of logic and a wire across the block. Its register sat
# 0.19 to 0.36 ns ahead of the mean at the slow corner: -0.116 ns at
# sign-off in run r11a, and the only endpoint left (-0.180 ns) in a
# trial of the global-route rounds on run r11d's tree. What the register
# drives had over 2.4 ns to spare there (the up_ready port, the input
# register's gate, the outstanding counters). Each register named in
# CTS_LATE_REGISTERS takes a chain of delay buffers at its clock pin, up to
# CTS_LATE_OFFSET after the mean; the paths that it launches lose as much.
set late_count 0
if {[info exists ::env(CTS_LATE_REGISTERS)] && [llength $::env(CTS_LATE_REGISTERS)]} {
    lassign [::clock_arrival::measure clk] name pins means
    set target [expr {[dict get $means slow] + $::env(CTS_LATE_OFFSET) * 1e-9}]
    foreach pattern $::env(CTS_LATE_REGISTERS) {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "late clock: [$inst getName] has no connected CLK pin"
            }
            set arrival [pin_arrival [iterm_pin $iterm] clk]
            if {![llength $arrival]} { error "late clock: no clk arrival at [$inst getName]/CLK" }
            set own    [dict get $arrival slow]
            set stages [expr {round(($target - $own) / ($::env(CTS_DELAY_STEP) * 1e-9))}]
            puts [format "late clock %s: %.3f ns, mean %.3f ns, %d stages" [$inst getName] \
                      [expr {$own * 1e9}] [expr {[dict get $means slow] * 1e9}] $stages]
            incr matched
            if {$stages < 1} continue
            lassign [$inst getLocation] x y
            set input [$iterm getNet]
            $iterm disconnect
            for {set stage 0} {$stage < $stages} {incr stage} {
                set name clock_late_$late_count
                set buffer [odb::dbInst_create $block $delay_cell $name]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set output [odb::dbNet_create $block ${name}_net]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $input
                [$buffer findITerm X] connect $output
                set input $output
                incr late_count
            }
            $iterm connect $input
        }
        if {!$matched} { error "late clock: no register matches $pattern" }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    # measuring brings the arrivals up to date
    lassign [::clock_arrival::measure clk] name pins means
    foreach pattern $::env(CTS_LATE_REGISTERS) {
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set arrival [pin_arrival [iterm_pin [$inst findITerm CLK]] clk]
            if {![llength $arrival]} { error "late clock: no clk arrival at [$inst getName]/CLK after the chain" }
            puts [format "late clock %s: %.3f ns after the chain, mean %.3f ns" [$inst getName] \
                      [expr {[dict get $arrival slow] * 1e9}] [expr {[dict get $means slow] * 1e9}]]
        }
    }
}
puts "late clocks: $late_count buffers added"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

read_built_constraints
estimate_parasitics -placement
stage_report 7_cts_tree
write_db $flow_dir/7_cts_tree.odb

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 10 -max_utilization 70
strip_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -max_utilization 70
global_connect
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
stage_report 7_cts

write_db $flow_dir/7_cts.odb
