source flow/settings.tcl
set stage final
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}
read_db build/$stage/$design.odb

# The rails on M1 and M2 and the M8 and M9 mesh would cover everything, so
# the picture shows the cells, the SRAMs and the signal routing on M3 to M7.
save_image -width 900 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} \
    -display_option {Layers/V7 false} \
    build/$stage/$design.png
