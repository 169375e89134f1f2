# ----------------------------------------------------------------------
# handoff_abstract.tcl     abstract LEF and netlists of the final block
# ----------------------------------------------------------------------

source flow/common.tcl
read_checkpoint final

set handoff $flow_dir/handoff
set block   [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

write_verilog -remove_cells $::env(FILL_CELLS) $handoff/hrc_cipher.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $handoff/hrc_cipher_pg.v

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Obstructions follow the block's shapes, each bloated by ten track
# pitches and merged, so a layer stays open only where the block leaves
# wide room on it.
write_abstract_lef $handoff/hrc_cipher.lef
read_lef -library $handoff/hrc_cipher.lef
set master [[ord::get_db] findMaster hrc_cipher]
if {$master eq "NULL"} { error "handoff_abstract: no MACRO hrc_cipher in hrc_cipher.lef" }

set faults {}
proc fault {text} { lappend ::faults $text }

# outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault "SIZE [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy]"
}

# pins against the block terminals
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fault "pin $name missing"; continue }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
        fault "pin $name is [$mterm getSigType], the block's is [$bterm getSigType]"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set written {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend written [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $expected] ne [lsort $written]} { fault "pin $name shapes [lsort $written], expected [lsort $expected]" }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fault "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] block terminals"
}

# supply taps
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fault "no supply pin $name"; continue }
    set taps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr taps }
        }
    }
    if {[$mterm getSigType] ne $type || $taps != 5} {
        fault "$name is [$mterm getSigType] with $taps TopMetal2 taps, expected $type with 5"
    }
    puts "handoff_abstract: $name [$mterm getSigType], $taps TopMetal2 taps"
}

# obstruction layers
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructions $layer]} { fault "no obstruction on $layer" }
}
dict for {layer boxes} $obstructions { puts "handoff_abstract: OBS $layer [llength $boxes] rectangles" }

# Fuse-bank keep-out, the obstructions that reach the die's north-east
# corner. The writer splits each layer's merged obstruction into disjoint
# rectangles, so their areas inside the keep-out add up to its own area
# exactly when it is covered.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { lappend keepout $box }
}
if {![llength $keepout]} { fault "the block has no keep-out at the north-east corner" }
foreach box $keepout {
    set layer [[$box getTechLayer] getName]
    set covered 0.0
    foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $rect x0 y0 x1 y1
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} { set covered [expr {$covered + double($dx) * $dy}] }
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$covered != $area} { fault "keep-out on $layer covered [format %.4f [expr {$covered / $area}]]" }
    puts "handoff_abstract: keep-out on $layer covered [format %.4f [expr {$covered / $area}]]"
}

if {[llength $faults]} {
    foreach text $faults { puts "handoff_abstract: $text" }
    error "handoff_abstract: hrc_cipher.lef fails [llength $faults] checks"
}
puts "handoff_abstract: hrc_cipher.lef passes, [llength [$master getMTerms]] pins"
