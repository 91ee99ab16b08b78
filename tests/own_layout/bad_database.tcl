# A copy of a database that breaks two of the specification's targets: every cell with an SLVT
# twin is swapped to it, and every fourth cell is renamed as hold repair names its buffers.
#   openroad -exit tests/own_layout/bad_database.tcl, with ODB_FILE and BAD_ODB set
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set renamed 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    if {[incr index] % 4 == 0} {
        $inst rename "hold$index"
        incr renamed
    }
}
puts "swapped $swapped cells to SLVT, renamed $renamed cells as hold buffers"
write_db $::env(BAD_ODB)
