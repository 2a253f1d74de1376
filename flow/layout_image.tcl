# ==============================================================================
# layout_image.tcl    Picture of a placed or routed database
# ==============================================================================

read_db $::env(IMAGE_ODB)

# The supply rails and straps would hide the cells.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
# Cells narrower than a pixel are not drawn, so the picture is made large and
# reduced afterwards.
save_image -width 2400 {*}$hidden $::env(IMAGE_PNG)
