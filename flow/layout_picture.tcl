# ============================================================================
# layout_picture.tcl : placed-layout picture without the power grid
# ============================================================================
# Usage: openroad -no_splash -exit flow/layout_picture.tcl
#   UHURU_ODB: database to draw; UHURU_PNG: picture to write
#   UHURU_HIDE: layers to hide (default M2 to M9, every via and Pad)
#   UHURU_RESOLUTION: um a pixel (default 0.25)
#   UHURU_AREA: "x0 y0 x1 y1" in um, a part of the die (default the whole die)
#   UHURU_HIGHLIGHT: instance name pattern to highlight (default none)

read_db $::env(UHURU_ODB)

# Cells and macros only: the grid on M5 to M9 covers everything else
set hidden {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
if {[info exists ::env(UHURU_HIDE)]} {
    set hidden $::env(UHURU_HIDE)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Misc/Scale bar" true]

set resolution 0.25
if {[info exists ::env(UHURU_RESOLUTION)]} {
    set resolution $::env(UHURU_RESOLUTION)
}
if {[info exists ::env(UHURU_AREA)]} {
    lappend options -area $::env(UHURU_AREA)
}
if {[info exists ::env(UHURU_HIGHLIGHT)]} {
    set found [select -type Inst -name $::env(UHURU_HIGHLIGHT) -highlight 0]
    puts "layout_picture: $found instances highlighted"
}
save_image {*}$options -resolution $resolution $::env(UHURU_PNG)
