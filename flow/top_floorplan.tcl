set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $flow_dir/top_settings.tcl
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
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Partitions in one row between the south and north strips, west end after the AHB region.
# The die follows from the partition's outline.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set first_x [snap_up $west_region $partition_grid]
set step [expr {$partition_width + [snap_up $channel $partition_grid]}]
set row_end [expr {$first_x + ($partition_count - 1) * $step + $partition_width}]
set die_width [snap_up [expr {$row_end + $channel}] $partition_grid]
set die_height [snap_up [expr {$south_strip + $partition_height + $north_strip}] $row_height]
puts [format "die: %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um from x %.3f every %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height $first_x $step]
# The core ends half a channel east of the last partition. A sliver of rows beyond it lay
# between two M7 straps, and the grid could not reach it (PDN-0179).
set core_east [expr {$row_end + [snap_up $channel $partition_grid] / 2}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.54 $row_height $core_east [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

set partitions {}
for {set index 0} {$index < $partition_count} {incr index} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
        error "no instance u_part$index"
    }
    lappend partitions $inst
    place_macro -macro_name u_part$index -location [list [expr {$first_x + $index * $step}] $south_strip] -orientation R0
}

# Rows stay only in the strips and the west region, and end a row halo short of the partitions'
# edges. The channels between partitions carry routing alone.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {[snap_up $channel $partition_grid] / 2}] -halo_width_y $partition_row_halo

# The grid gives the rails on the core's edge no via stack, and the cells of the bottom row
# read 13.56% of drop on their VSS rail in run T7's sign-off. The rows along the core's south
# and north edges lose their tap cells and are blocked for placement, so that every rail that
# feeds a cell lies inside the core. Removing those rows instead made the placement check fail
# on the top row of every retiming fence (DPL-0008).
set core [$block getCoreArea]
set edge_row [ord::microns_to_dbu $row_height]
set edges [list [$core yMin] [expr {[$core yMin] + $edge_row}] [expr {[$core yMax] - $edge_row}] [$core yMax]]
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach {low high} $edges {
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
foreach {low high} $edges {
    odb::dbBlockage_create $block [$core xMin] $low [$core xMax] $high
}

# pins
proc place_pin_at {name layer x y} {
    global block
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        set offset [microns [lindex [$grid getGridX] 0]]
        set pitch [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        set size [list [microns [$tech_layer getWidth]] 0.240]
    } else {
        set offset [microns [lindex [$grid getGridY] 0]]
        set pitch [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
        set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
        set size [list 0.240 [microns [$tech_layer getWidth]]]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Each ingress, credit and serdes pin stands straight above or below its partition pin.
proc partition_pin_x {inst name} {
    set master [$inst getMaster]
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    return [expr {[microns [lindex [$inst getLocation] 0]] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}
for {set index 0} {$index < $partition_count} {incr index} {
    set inst [lindex $partitions $index]
    for {set slot 0} {$slot < 4} {incr slot} {
        set global_slot [expr {4 * $index + $slot}]
        foreach bus {ing_valid ing_port} {
            place_pin_at "$bus\[$global_slot\]" $data_pin_layer [partition_pin_x $inst "$bus\[$slot\]"] $die_height
        }
        for {set bit 0} {$bit < 66} {incr bit} {
            place_pin_at "ing_data\[[expr {66 * $global_slot + $bit}]\]" $data_pin_layer \
                [partition_pin_x $inst "ing_data\[[expr {66 * $slot + $bit}]\]"] $die_height
        }
    }
    for {set line 0} {$line < 8} {incr line} {
        place_pin_at "ing_credit\[[expr {8 * $index + $line}]\]" $data_pin_layer \
            [partition_pin_x $inst "ing_credit\[$line\]"] $die_height
    }
    for {set bit 0} {$bit < 256} {incr bit} {
        place_pin_at "ser_data\[[expr {256 * $index + $bit}]\]" $data_pin_layer \
            [partition_pin_x $inst "ser_data\[$bit\]"] 0.0
    }
}

# clocks and resets at the middle of their edge, above the data pins
set middle [expr {$die_width / 2}]
place_pin_at core_clk $clock_pin_layer [expr {$middle - 0.5}] $die_height
place_pin_at core_rst_n $clock_pin_layer [expr {$middle + 0.5}] $die_height
place_pin_at serdes_clk $clock_pin_layer [expr {$middle - 0.5}] 0.0
place_pin_at serdes_rst_n $clock_pin_layer [expr {$middle + 0.5}] 0.0

# West edge: test, then AHB-Lite. The scan ports go at the north end, next to the strip that
# carries the partitions' chains; at the south end their buffers were placed in the south strip
# and two chains crossed a partition, where only M7 is free (run T5).
set west {scan_en test_mode}
foreach pattern {scan_in* scan_out* ahb_hclk ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* \
        ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hrdata* ahb_hresp} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [lsearch -exact $west $name] < 0} {
            regexp {\[([0-9]+)\]$} $name -> bit
            lappend names [list [expr {[info exists bit] ? $bit : 0}] $name]
            unset -nocomplain bit
        }
    }
    foreach pair [lsort -integer -index 0 $names] {
        lappend west [lindex $pair 1]
    }
}
set west_step [expr {($die_height - 4.0) / ([llength $west] - 1)}]
set index 0
foreach name $west {
    place_pin_at $name $west_pin_layer 0.0 [expr {$die_height - 2.0 - $index * $west_step}]
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

write_db $result_dir/2_floorplan.odb
