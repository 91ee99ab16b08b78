set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/partition_settings.tcl
set result_dir $::env(RESULT_DIR)

read_kit_lefs
read_corner_libraries SS
read_verilog $result_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# cell area once every flop has its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([LR])$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The outline is fixed by the settings. The utilization that it gives after placement and
# at the end of the flow is estimated here, to be compared with the target.
set die_width $outline_width
set core_area [expr {($outline_width - 2 * $core_margin) * ($outline_height - 2 * $core_margin)}]
set placed_utilization [expr {($cell_area * $growth_in_placement + $macro_area) / $core_area}]
set final_utilization [expr {($cell_area * $growth_after_placement + $macro_area) / $core_area}]
puts [format "outline: %.3f x %.3f um, core %.0f um2, cells %.0f um2, macros %.0f um2" \
    $outline_width $outline_height $core_area $cell_area $macro_area]
puts [format "outline: about %.1f%% used after placement and %.1f%% at the end, target %.0f%%" \
    [expr {100 * $placed_utilization}] [expr {100 * $final_utilization}] [expr {100 * $target_utilization}]]
if {$final_utilization > $target_utilization} {
    puts "outline: the cells have outgrown the outline"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $outline_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$outline_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# residue macros
# Each slice is a column with its two banks stacked at mid height. The macros of slices 0 and 1
# (and of 2 and 3) stand back to back at the border of the pair, pins facing their own slice,
# so the odd slice is mirrored. The lower-left corner of each is on a row and an M4 track.
set core_box [$block getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_y0 [microns [$core_box yMin]]
set slice_width [expr {$die_width / $slice_count}]
set macro_centre_y [expr {$outline_height / 2.0}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
if {[llength $macros] != 2 * $slice_count} {
    error "found [llength $macros] instances of $macro_master, expected [expr {2 * $slice_count}]"
}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp $macro_slice_pattern $name -> slice] || ![regexp $macro_bank_pattern $name -> bank]} {
        error "no slice and bank in the macro name $name"
    }
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]

    set pair_border [expr {($slice / 2 * 2 + 1) * $slice_width}]
    if {$slice % 2 == 0} {
        set orientation R0
        set x [expr {$pair_border - $macro_gap / 2 - $width}]
        set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054) * 0.054}]
    } else {
        set orientation MY
        set x [expr {$pair_border + $macro_gap / 2}]
        set x [expr {$core_x0 + ceil(($x - $core_x0) / 0.054) * 0.054}]
    }
    set row [expr {int(floor(($macro_centre_y - $macro_gap / 2 - $height - $core_y0) / 0.27))}]
    while {[dbu [expr {$core_y0 + $row * 0.27}]] % 48 != 0} {
        incr row -1
    }
    if {$bank == 0} {
        set bank1_top [expr {$core_y0 + $row * 0.27 + $height}]
        set row [expr {int(ceil(($bank1_top + $macro_gap - $core_y0) / 0.27))}]
        while {[dbu [expr {$core_y0 + $row * 0.27}]] % 48 != 0} {
            incr row
        }
    }
    set y [expr {$core_y0 + $row * 0.27}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "macro %s slice %d bank %d at %.3f %.3f %s" $name $slice $bank $x $y $orientation]
}

# Keep-outs: 3 um on the pin edge and 1 um on the others. Rows are cut with the pin-edge halo
# on both sides, since the other side of each macro faces its back-to-back partner.
foreach inst $macros {
    set box [$inst getBBox]
    set left $macro_halo
    set right $macro_halo
    if {[$inst getOrient] eq "R0"} {
        set left $macro_pin_edge_halo
    } else {
        set right $macro_pin_edge_halo
    }
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $left]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
        [expr {[$box xMax] + [dbu $right]}] [expr {[$box yMax] + [dbu $macro_halo]}]
}
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_pin_edge_halo -halo_width_y $macro_halo

# pins
# Pins go on the tracks of their layer, spread evenly between two x positions along an edge.
proc place_pin_row {names layer edge x_low x_high} {
    global block outline_height
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set offset [microns [lindex [$grid getGridX] 0]]
    set pitch [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    set width [microns [$tech_layer getWidth]]
    set y [expr {$edge eq "north" ? $outline_height - 0.120 : 0.120}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($x_high - $x_low) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set x [expr {$x_low + $index * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $width 0.240] -force_to_die_boundary
        incr index
    }
}

proc bus_bits {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc bus_names {bus} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
            lappend names [list $bit $name]
        } elseif {$name eq $bus} {
            lappend names [list 0 $name]
        }
    }
    return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}

# north edge: each slot above its slice, control at the middle
set middle [expr {$die_width / 2.0}]
for {set slice 0} {$slice < $slice_count} {incr slice} {
    set names [list "ing_valid\[$slice\]" "ing_port\[$slice\]"]
    lappend names {*}[bus_bits ing_credit [expr {2 * $slice}] [expr {2 * $slice + 1}]]
    lappend names {*}[bus_bits ing_data [expr {66 * $slice}] [expr {66 * $slice + 65}]]
    set x_low [expr {$slice * $slice_width + 1.0}]
    set x_high [expr {($slice + 1) * $slice_width - 1.0}]
    place_pin_row $names $data_pin_layer north $x_low $x_high
}
place_pin_row {core_clk core_rst_n} $data_pin_layer north [expr {$middle - 0.5}] [expr {$middle + 0.5}]

set control {scan_en test_mode}
lappend control {*}[bus_names scan_in]
foreach bus {cfg_mode cfg_enable cfg_marker_period cfg_lane_map cfg_clear_discard cfg_clear_underflow \
        sts_discard sts_underflow sts_active scan_out} {
    lappend control {*}[bus_names $bus]
}
set control_span [expr {[llength $control] * 0.144}]
place_pin_row $control $middle_pin_layer north \
    [expr {$middle - $control_span / 2}] [expr {$middle + $control_span / 2}]

# south edge: each lane below its slice, serdes clock and reset at the middle
for {set lane 0} {$lane < 2 * $slice_count} {incr lane} {
    set names [bus_bits ser_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    set x_low [expr {$lane * $slice_width / 2 + 1.0}]
    set x_high [expr {($lane + 1) * $slice_width / 2 - 1.0}]
    place_pin_row $names $data_pin_layer south $x_low $x_high
}
place_pin_row {serdes_clk serdes_rst_n} $data_pin_layer south [expr {$middle - 0.5}] [expr {$middle + 0.5}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

write_db $result_dir/2_floorplan.odb
