# Reader of the detailed router's violation report (flow/drc_mend.tcl): a report in the router's
# format is read in full, and a report that it can't read stops the reader. Run by tclsh.
source [file join [file dirname [info script]] ../../flow/drc_mend.tcl]

set dir [file join $::env(UNIT_BUILD) drc_report]
file mkdir $dir
set failures 0
proc expect {name condition} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $name"
    } else {
        puts "FAIL: $name"
        incr ::failures
    }
}
proc write_report {path text} {
    set fh [open $path w]
    puts -nonewline $fh $text
    close $fh
}

write_report $dir/good.rpt "violation type: Metal Spacing
\tsrcs: net:VDD net:net24968 
\tbbox = (89.1930, 174.4030) - (89.2080, 174.4370) on Layer M3
violation type: Short
\tsrcs: net:a\\\[2\\\] inst:u1 
\tbbox = (1.6870, 1.4940) - (1.8230, 1.5120) on Layer M2
"
set violations [read_drc_report $dir/good.rpt]
expect "two violations read" {[llength $violations] == 2}
expect "nets of the first" {[dict get [lindex $violations 0] nets] eq {VDD net24968}}
expect "box of the first" {[dict get [lindex $violations 0] box] eq {89.1930 174.4030 89.2080 174.4370}}
expect "layer of the second" {[dict get [lindex $violations 1] layer] eq "M2"}
expect "escaped name kept as written" {[lindex [dict get [lindex $violations 1] nets] 0] eq {a\[2\]}}

write_report $dir/empty.rpt ""
expect "an empty report is clean" {[llength [read_drc_report $dir/empty.rpt]] == 0}

foreach {name text} {
    "bbox in another form" "violation type: Short\n\tsrcs: net:a\n\tbox (1, 2) on M2\n"
    "violation without a bbox" "violation type: Short\n\tsrcs: net:a\nviolation type: Short\n"
    "report ends inside a violation" "violation type: Short\n\tsrcs: net:a\n"
    "bbox outside a violation" "\tbbox = (1, 2) - (3, 4) on Layer M2\n"
} {
    write_report $dir/bad.rpt $text
    expect "refused: $name" {[catch {read_drc_report $dir/bad.rpt}]}
}
expect "refused: no report" {[catch {read_drc_report $dir/none.rpt}]}

puts "drc report reader: $failures failed"
exit [expr {$failures > 0}]
