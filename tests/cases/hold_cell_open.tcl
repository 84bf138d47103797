# the first delay cell loses its output net, so it reaches no sink
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        [$inst findITerm X] disconnect
        break
    }
}
