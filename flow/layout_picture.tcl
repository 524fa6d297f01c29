# ============================================================================
# layout_picture.tcl : placed-layout picture without the power grid
# ============================================================================
# Usage: openroad -no_splash -exit flow/layout_picture.tcl
#   UHURU_ODB: database to draw; UHURU_PNG: picture to write
#   UHURU_HIDE: layers to hide (default M2 to M9, every via and Pad)
#   UHURU_RESOLUTION: um a pixel (default 0.25)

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
save_image {*}$options -resolution $resolution $::env(UHURU_PNG)
