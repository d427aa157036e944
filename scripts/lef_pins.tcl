# Signal pins of a LEF macro against the edge that they must lie on (run by tclsh)
# usage: tclsh scripts/lef_pins.tcl FILE MACRO south|north|east|west
proc give_up {message} {
    puts "lef_pins: $message"
    puts "LEF PINS FAIL"
    exit 1
}

if {[llength $argv] != 3} {
    give_up "usage: tclsh scripts/lef_pins.tcl FILE MACRO south|north|east|west"
}
lassign $argv file macro edge
if {$edge ni {south north east west}} {
    give_up "edge must be south, north, east or west, not '$edge'"
}
if {![file readable $file]} {
    give_up "cannot read $file"
}
set stream [open $file]
set text [read $stream]
close $stream

# Statements
# A statement ends with a semicolon, except a block's opening line and its END. Inside PORT and OBS
# the END stands alone, elsewhere it names its block.
set tokens [regexp -all -inline {\S+} [string map {";" " ; "} [regsub -all -line {#.*$} $text ""]]]
set statements {}
set blocks {}
set count [llength $tokens]
for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "END"} {
        if {[lindex $blocks end] in {PORT OBS}} {
            lappend statements END
        } else {
            incr index
            lappend statements [list END [lindex $tokens $index]]
        }
        set blocks [lrange $blocks 0 end-1]
    } elseif {$token in {PORT OBS}} {
        lappend statements $token
        lappend blocks $token
    } elseif {$token in {MACRO PIN}} {
        incr index
        lappend statements [list $token [lindex $tokens $index]]
        lappend blocks $token
    } else {
        set statement {}
        while {$index < $count && [lindex $tokens $index] ne ";"} {
            lappend statement [lindex $tokens $index]
            incr index
        }
        lappend statements $statement
    }
}

# Pins of the macro: use and shapes as {layer xlo ylo xhi yhi}
set inside 0
set found 0
set pin ""
set in_port 0
set in_obs 0
set layer ""
set size {}
set origin {}
set pins [dict create]
foreach statement $statements {
    set keyword [lindex $statement 0]
    if {!$inside} {
        if {$keyword eq "MACRO" && [lindex $statement 1] eq $macro} {
            set inside 1
            set found 1
        }
        continue
    }
    if {$in_obs} {
        if {$statement eq "END"} { set in_obs 0 }
        continue
    }
    if {$pin eq ""} {
        switch -- $keyword {
            SIZE {
                if {![regexp {^SIZE (\S+) BY (\S+)$} $statement -> width height]} {
                    give_up "unparsed statement: $statement"
                }
                set size [list $width $height]
            }
            ORIGIN { set origin [lrange $statement 1 2] }
            PIN {
                set pin [lindex $statement 1]
                dict set pins $pin [dict create use SIGNAL shapes {}]
            }
            OBS { set in_obs 1 }
            END {
                if {[lindex $statement 1] eq $macro} { break }
                give_up "unparsed statement: $statement"
            }
        }
        continue
    }
    if {$in_port} {
        switch -- $keyword {
            LAYER { set layer [lindex $statement 1] }
            RECT -
            POLYGON {
                set numbers [lrange $statement [expr {[lindex $statement 1] eq "MASK" ? 3 : 1}] end]
                if {[llength $numbers] < 4 || [llength $numbers] % 2} {
                    give_up "unparsed statement in pin $pin: $statement"
                }
                set xs {}
                set ys {}
                foreach {x y} $numbers {
                    if {![string is double -strict $x] || ![string is double -strict $y]} {
                        give_up "unparsed statement in pin $pin: $statement"
                    }
                    lappend xs $x
                    lappend ys $y
                }
                dict with pins $pin {
                    lappend shapes [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                }
            }
            END { set in_port 0 }
            CLASS {}
            default { give_up "unparsed statement in pin $pin: $statement" }
        }
        continue
    }
    switch -- $keyword {
        USE { dict set pins $pin use [lindex $statement 1] }
        PORT {
            set in_port 1
            set layer ""
        }
        END {
            if {[lindex $statement 1] ne $pin} {
                give_up "pin $pin ends with: $statement"
            }
            set pin ""
        }
        DIRECTION - SHAPE - TAPERRULE - MUSTJOIN - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY {}
        default {
            if {![string match ANTENNA* $keyword]} {
                give_up "unparsed statement in pin $pin: $statement"
            }
        }
    }
}
if {!$found} {
    give_up "$file has no macro $macro"
}
if {[llength $size] != 2} {
    give_up "macro $macro has no SIZE"
}
if {$origin ne "" && ([lindex $origin 0] != 0 || [lindex $origin 1] != 0)} {
    give_up "macro $macro has its ORIGIN at $origin, not at 0 0"
}
lassign $size width height

# Edge of every signal pin
# A shape lies on the edge when it touches it; every shape of a pin must.
set tolerance 0.0005
set signals 0
set layers [dict create]
set off {}
dict for {name record} $pins {
    if {[dict get $record use] in {POWER GROUND}} continue
    incr signals
    set shapes [dict get $record shapes]
    if {![llength $shapes]} {
        lappend off "$name (no shape)"
        continue
    }
    foreach shape $shapes {
        lassign $shape layer xlo ylo xhi yhi
        set distance [dict get [dict create south $ylo north [expr {$height - $yhi}] west $xlo \
            east [expr {$width - $xhi}]] $edge]
        if {abs($distance) > $tolerance || $xlo < -$tolerance || $ylo < -$tolerance
            || $xhi > $width + $tolerance || $yhi > $height + $tolerance} {
            lappend off [format "%s (%s at %.3f %.3f %.3f %.3f)" $name $layer $xlo $ylo $xhi $yhi]
            break
        }
    }
    dict incr layers [lindex $shapes 0 0]
}
if {!$signals} {
    give_up "macro $macro has no signal pin"
}
set by_layer {}
foreach layer [lsort -dictionary [dict keys $layers]] {
    lappend by_layer "$layer [dict get $layers $layer]"
}
puts [format "lef_pins: %s: %d signal pins (%s), %d off the %s edge of %s x %s um" $macro $signals \
    [join $by_layer ", "] [llength $off] $edge $width $height]
if {[llength $off]} {
    foreach entry [lrange $off 0 9] {
        puts "lef_pins: off the $edge edge: $entry"
    }
    puts "LEF PINS FAIL"
    exit 1
}
puts "LEF PINS PASS"
