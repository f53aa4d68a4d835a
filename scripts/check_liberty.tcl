# A level's timing view read back by the timer in a session of its own: one cell of the level's name,
# with a pin for each signal pin of the level's LEF abstract. The make target fails on any warning.
# Seen to fail (tests/cases/views/README.rst): a copy cut short, and a copy whose cell is renamed

set liberty $::env(LIBERTY)
set level $::env(LEVEL)
if {[catch {read_liberty $liberty} message]} {
    puts "FAIL  $liberty: $message"
    exit 1
}
set library [get_name [lindex [get_libs *] 0]]
set cells [get_lib_cells */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
    puts "FAIL  $liberty: cells [lmap cell $cells { get_name $cell }], not the one cell $level"
    exit 1
}

set pins {}
foreach pin [get_lib_pins */$level/*] {
    set name [get_name $pin]
    if {![regexp {^(.*)\[\d+\]$} $name]} {
        # a bus stands in its bits
        if {[llength [get_lib_pins -quiet */$level/$name\[*\]]]} continue
    }
    lappend pins $name
}

set handle [open $::env(LEF)]
set lef [read $handle]
close $handle
set expected {}
foreach {whole name use} [regexp -all -inline {\n  PIN (\S+)\n(?:    [^\n]*\n)*?    USE (\w+)} $lef] {
    if {$use eq "SIGNAL"} { lappend expected $name }
}
if {![llength $expected]} {
    puts "FAIL  $::env(LEF): no signal pin read"
    exit 1
}
set missing {}
foreach name $expected { if {$name ni $pins} { lappend missing $name } }
set extra {}
foreach name $pins { if {$name ni $expected} { lappend extra $name } }
if {[llength $missing] || [llength $extra]} {
    puts "FAIL  $liberty: [llength $pins] pins against [llength $expected] of the LEF; missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    exit 1
}
puts "PASS  $liberty: library $library, cell $level, [llength $pins] pins as in the LEF"
