# ==============================================================================
# route_image.tcl    Picture of the routed block
# ==============================================================================

read_db $::env(IMAGE_ODB)

# The supply straps above M7 would hide the signal routing.
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$hidden $::env(IMAGE_PNG)
