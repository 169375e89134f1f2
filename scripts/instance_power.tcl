# ----------------------------------------------------------------------
# instance_power.tcl     typical-corner power of every instance
# ----------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

set block [ord::get_db_block]
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { set placed 0; break }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} elseif {$placed} {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock  -layer Metal4
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Instance groups
# ----------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
    lappend registers $cell
}

# Cells that drive register clock pins, other than the registers
# themselves, are the clock tree and its gates.
set clock_cells {}
foreach cell [get_fanin -to [all_registers -clock_pins] -flat -only_cells] {
    set name [get_full_name $cell]
    if {![info exists register($name)]} {
        set clock_cell($name) 1
        lappend clock_cells $cell
    }
}

proc register_cone {pattern} {
    set sources {}
    foreach cell [get_cells -quiet $pattern] {
        if {[info exists ::register([get_full_name $cell])]} { lappend sources $cell }
    }
    if {$sources eq {}} { return {} }
    set cone $sources
    foreach cell [get_fanout -from [get_pins -of_objects $sources -filter "direction == output"] \
                      -flat -only_cells] {
        if {![info exists ::register([get_full_name $cell])]} { lappend cone $cell }
    }
    return $cone
}

set engine_cone [register_cone $::env(POWER_ENGINE_CELLS)]
set bist_cone   [concat [register_cone $::env(POWER_BIST_CELLS)] \
                        [get_fanout -from [get_pins -of_objects [get_cells -quiet $::env(POWER_MACRO_CELLS)] \
                                               -filter "direction == output"] -flat -only_cells]]
puts "power: [llength $registers] registers, [llength $clock_cells] clock cells,\
      [llength $engine_cone] engine cells, [llength $bist_cone] BIST cells"

# ----------------------------------------------------------------------
# Activity and power by scenario
# ----------------------------------------------------------------------

# Every data output is annotated, so OpenSTA propagates nothing. Its
# transition-density propagation through the deep XOR network of the
# engine otherwise gives several toggles a cycle on every node.
proc annotate {default overrides} {
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[info exists ::clock_cell($name)]} continue
        set activity($name) $default
        set object($name) $cell
    }
    foreach {cone level} $overrides {
        foreach cell $cone {
            set name [get_full_name $cell]
            if {[info exists activity($name)]} { set activity($name) $level }
        }
    }
    foreach {name level} [array get activity] {
        lappend group($level) $object($name)
    }
    foreach {level cells} [array get group] {
        set pins [get_pins -quiet -of_objects $cells -filter "direction == output"]
        if {$pins ne {}} { set_power_activity -pins $pins -activity $level }
    }
    set_power_activity -input -activity $default
}

proc write_instances {file_name} {
    set scene  [sta::cmd_scene]
    set stream [open $file_name w]
    puts $stream "instance\tmaster\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach cell [get_cells *] {
        set name   [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[info exists ::clock_cell($name)]} {
            set kind clock
        } elseif {[lsearch -exact $::env(SRAM_MACROS) $master] >= 0} {
            set kind macro
        } elseif {[info exists ::register($name)]} {
            set kind register
        } else {
            set kind logic
        }
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        set name [[sta::sta_to_db_inst $cell] getName]
        puts $stream "$name\t$master\t$kind\t$internal\t$switching\t$leakage\t$total"
    }
    close $stream
}

set activity_other  $::env(POWER_ACTIVITY_OTHER)
set activity_engine $::env(POWER_ACTIVITY_ENGINE)
set activity_bist   $::env(POWER_ACTIVITY_BIST)

# A workload run's activity replaces the estimate where it exists.
set activity_file $::env(POWER_ACTIVITY_FILE)
if {$activity_file eq ""} {
    annotate $activity_other [list $engine_cone $activity_engine]
} elseif {[string match *.saif $activity_file]} {
    read_saif -scope $::env(POWER_SCOPE) $activity_file
} else {
    read_vcd -scope $::env(POWER_SCOPE) $activity_file
}
write_instances $::env(POWER_OUT_DIR)/workload_instances.tsv

# The engine stops for a BIST run, while its registers stay clocked.
annotate $activity_other [list $engine_cone 0.0 $bist_cone $activity_bist]
write_instances $::env(POWER_OUT_DIR)/bist_instances.tsv
