source flow/session.tcl
set ::clock_tree_built 1
open_stage route
set out build/final
file mkdir $out

# every free site filled, so that the wells and rails run unbroken
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies -grid

save_stage final
write_def $out/$design.def
write_verilog $out/$design.v
write_sdc $out/$design.func.sdc
