# Feed points at both ends of each met5 strap, as sign-off's [power] sources lines

source [file join [file dirname [info script]] .. flow load.tcl]

load_stage $::env(STAGE)

# Only the straps that cross the whole die are the chip's; a point sits 2 um in from each of their ends.
set inset 2.0
set die [[block] getDieArea]
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set points {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            if {[$shape xMin] > [$die xMin] || [$shape xMax] < [$die xMax]} continue
            set y [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2.0}]
            set west [expr {[microns [$shape xMin]] + $inset}]
            set east [expr {[microns [$shape xMax]] - $inset}]
            lappend points [format {["met5", %.2f, %.2f]} $west $y] [format {["met5", %.2f, %.2f]} $east $y]
        }
    }
    if {[llength $points]} {
        puts "sources.[$net getName] = \[[join $points {, }]\]"
    }
}
