# A copy of a database with a clock tree in which the leaf buffer with the most clock pins is
# swapped to the kit's weakest buffer, so that those pins go well over the clock transition limit.
#   openroad -exit tests/own_layout/weak_clock_buffer.tcl, with ODB_FILE, BAD_ODB and optionally
#   WEAK_BUFFER set
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set weak_name [expr {[info exists ::env(WEAK_BUFFER)] ? $::env(WEAK_BUFFER) : "HB1xp67_ASAP7_75t_R"}]
set weak [[ord::get_db] findMaster $weak_name]
if {$weak eq "NULL"} {
    error "no master $weak_name"
}

# a leaf buffer drives no other buffer
set chosen ""
set most 0
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        incr loads
    }
    if {$leaf && $loads > $most} {
        set most $loads
        set chosen $inst
    }
}
if {$chosen eq ""} {
    error "no clock tree buffer in $::env(ODB_FILE)"
}
set old [[$chosen getMaster] getName]
set old_name [$chosen getName]
if {![$chosen swapMaster $weak]} {
    error "$old_name could not take $weak_name"
}

# renamed so that the self-test can tell its pins from any others over the limit
$chosen rename weak_clock_buffer
puts "swapped $old_name ($old) to $weak_name as weak_clock_buffer, driving $most clock pins"
write_db $::env(BAD_ODB)
