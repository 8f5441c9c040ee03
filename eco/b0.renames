# Flip-flops that ECO 1 renames, read by the ECO stage: the name in the
# patched RTL, then the name in the start database (bases without the bit
# and the _reg suffix).
# The start and end mark registers of the decode port become
# u_output.out_start and u_output.out_end, since the port now masks them for
# the two sends of a window at a page end. Their logic is that of the A0
# registers, which keep their cells, places and clock leaves.
u_output.out_start dc_start
u_output.out_end dc_end
