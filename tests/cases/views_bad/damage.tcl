lassign $argv views bad
file mkdir $bad

# UNCHANGED VIEWS
foreach file [glob -directory $views -types f dmap*] {
    file link -symbolic $bad/[file tail $file] [file normalize $file]
}

proc rewrite {name edit} {
    global views bad
    set stream [open $views/$name]
    set text [read $stream]
    close $stream
    set damaged [apply $edit $text]
    if {$damaged eq $text} {
        error "damage: $name was not changed"
    }
    file delete $bad/$name
    set stream [open $bad/$name w]
    puts -nonewline $stream $damaged
    close $stream
}

# LEF PIN
# llr_valid moves one M4 track (48 nm) north.
rewrite dmap.lef {{text} {
    set start [string first "  PIN llr_valid\n" $text]
    set end [string first "  END llr_valid\n" $text]
    set pin [string range $text $start $end]
    regexp {RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;} $pin rect x1 y1 x2 y2
    set moved [format "RECT  %s %.3f %s %.3f ;" $x1 [expr {$y1 + 0.048}] $x2 [expr {$y2 + 0.048}]]
    set pin [string map [list $rect $moved] $pin]
    string replace $text $start $end $pin
}}

# LIBERTY ARC
# The SS setup of bin_data[5] for a rising input grows by 20 ps.
rewrite dmap_ss.lib {{text} {
    set start [string first "pin(\"bin_data\[5\]\")" $text]
    set setup [string first "timing_type : setup_rising;" $text $start]
    regexp -start $setup -indices {values\("([-0-9.]+)"\)} $text -> value
    lassign $value first last
    set raised [format %.5f [expr {[string range $text $first $last] + 20.0}]]
    string replace $text $first $last $raised
}}
puts "damage: llr_valid moved in $bad/dmap.lef, bin_data\[5\] setup raised in $bad/dmap_ss.lib"
