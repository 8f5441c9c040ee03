source flow/settings.tcl
read_db build/place/$design.odb
save_image -width 1400 build/place/$design.png
