set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib $::env(KIT_LIB)
set_thread_count [expr {min($::env(THREADS), 8)}]

# macro views by corner, given as pairs of corner and file
set macro_libs {SS {} TT {} FF {}}
foreach {corner lib} $::env(MACRO_LIB_CORNERS) {
    dict lappend macro_libs $corner $lib
}

proc read_kit_lefs {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# one corner's Liberty for every Vt in use and for the macros
proc read_corner_libraries {corner} {
    global kit_lib macro_libs
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach vt {LVT RVT SLVT} {
        dict for {group date} $dates {
            read_liberty $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        }
    }
    foreach lib [dict get $macro_libs $corner] {
        read_liberty $lib
    }
}

# Clock wires are estimated on M5 rather than with the platform's 51 ohm/um average, which
# overstates the resistance of a tree built on the upper layers.
proc set_kit_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}
