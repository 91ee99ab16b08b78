# Static drop of one supply on a routed top with its grid rebuilt to a variant, for comparing
# grids before a run. Instance powers and layer resistances come from a sign-off run's drop
# analysis of the same layout (POWER_FILE: "instance watts" lines, OHMS_FILE: "layer ohms"
# pairs), and the bumps from flow/top_bumps.tcl.
#   env ODB_FILE POWER_FILE OHMS_FILE NET (VDD or VSS) VARIANT (base keeps the layout's grid)
#   M8_WIDTH M8_SPACING M8_PITCH M9_WIDTH M9_SPACING M9_PITCH, optional BUMP_PITCH BUMP_SIZE
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/kit.tcl
source $flow_dir/top_settings.tcl
source $flow_dir/top_bumps.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(NET)
set variant $::env(VARIANT)

if {$variant ne "base"} {
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    set_voltage_domain -power VDD -ground VSS
    define_pdn_grid -name top
    add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0
    add_pdn_stripe -grid top -layer M8 -width $::env(M8_WIDTH) -spacing $::env(M8_SPACING) -pitch $::env(M8_PITCH) -offset 2.0
    add_pdn_stripe -grid top -layer M9 -width $::env(M9_WIDTH) -spacing $::env(M9_SPACING) -pitch $::env(M9_PITCH) -offset 2.0
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M7}
    add_pdn_connect -grid top -layers {M7 M8}
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
    define_pdn_grid -name partitions -macro -cells $partition_master
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
    pdngen
}
if {[info exists ::env(BUMP_PITCH)]} {
    set bump_pitch $::env(BUMP_PITCH)
}
if {[info exists ::env(BUMP_SIZE)]} {
    set bump_size $::env(BUMP_SIZE)
}
set sources_file $variant.sources.toml
write_bump_sources $block $sources_file

# resistances, supplies and instance powers
set channel [open $::env(OHMS_FILE)]
dict for {layer ohms} [read $channel] {
    [$tech findLayer $layer] setResistance $ohms
}
close $channel
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set channel [open $::env(POWER_FILE)]
set watts {}
while {[gets $channel line] >= 0} {
    dict set watts [lindex $line 0] [lindex $line 1]
}
close $channel
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    }
}

# The net's pins become straps and the bump points become its only pin, 1.6 um squares on M9.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net probe_source]
}
set pin [odb::dbBPin_create $port]
set channel [open $sources_file]
set text [read $channel]
close $channel
regexp "sources.$net_name = \\\[(.*?)\\\]\n" $text -> points
set half [ord::microns_to_dbu 0.8]
set count 0
foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
}
if {$count == 0} {
    error "no source points for $net_name in $sources_file"
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $variant.$net_name.voltage.csv
