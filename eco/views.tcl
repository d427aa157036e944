# Hand-off views of the ECO'd top at one corner: the top's own view script, run on the ECO's build folder
set stream [open flow/l3_quadrant/views.tcl]
set text [read $stream]
close $stream
set header "source flow/l3_quadrant/common.tcl\n"
if {[string first $header $text] < 0} {
    error "flow/l3_quadrant/views.tcl no longer begins by sourcing common.tcl"
}
eval [string map [list $header "${header}set build $::env(ECO_BUILD)\n"] $text]
