yosys -import

set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set kit_lib $::env(KIT_LIB)
file mkdir $result_dir

# slow corner libraries, LVT first so that flops and ties come from it
set vts {LVT RVT}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
    lappend vts SLVT
}
set liberty_files {}
foreach vt $vts {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend liberty_files {*}[glob $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
}
foreach lib $liberty_files {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib -overwrite $lib
}

# DFFHQx4 has no scan twin, and the clock gates come only from the RTL
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty_files {
    lappend liberty_args -liberty $lib
}

# elaboration
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
foreach parameter $::env(PARAMETERS) {
    lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A hardened block is instantiated by name alone, since the netlist readers take no parameters
foreach module $::env(BLACKBOXES) {
    set text [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# The coarse and fine passes of synth, without the stock adder map and ABC. Equal registers
# stay apart (opt -keepdc, no width reduction of registers), since the RTL duplicates some on
# purpose to split their fanout: the reset tree and the merge counts.
yosys proc
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce {t:$*dff*} %n
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
opt -purge -keepdc

# Flat mapping lets ABC absorb the inverters after QN flops at module borders. A run that
# keeps the hierarchy gives the cell count of each module.
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
if {!$keep_hierarchy} {
    flatten
    opt -purge -keepdc
}

# registers keep their RTL names
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

dfflibmap {*}$liberty_args {*}$dont_use_args
opt -purge -keepdc
setundef -zero

# ABC with its sizing script, which maps for delay
set constraints $result_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.0"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -constr $constraints \
    {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports, per module where the hierarchy is kept
tee -o $result_dir/synth_stat.txt stat -top $design {*}$liberty_args
tee -o $result_dir/synth_stat.json stat -json -top $design {*}$liberty_args
tee -o $result_dir/synth_check.txt check -mapped
if {$keep_hierarchy} {
    exit
}

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $result_dir/synth.v
