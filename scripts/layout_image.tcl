source flow/settings.tcl
read_db build/place/$design.odb

# rails and the M8/M9 mesh would cover the cells, so the picture shows
# placement density instead
save_image -width 700 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} \
    -display_option {{Heat Maps/Placement Density} true} \
    build/place/$design.png
