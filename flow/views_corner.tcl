source flow/session.tcl
set corner $::env(CORNER)
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_DATABASE)

# this corner alone
# With several corners loaded, write_timing_model can give one corner's model
# the clock-to-output delays of another.
define_corners $corner
foreach file [concat [cell_libs $corner_lib($corner) $vts] $macro_libs] {
    read_liberty -corner $corner $file
}
read_spef -corner $corner $out/${design}_$corner.spef
