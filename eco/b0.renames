# Flip-flops that ECO 1 renames, read by the ECO stage: the name in the
# patched RTL, then the name in the start database (bases without the bit
# and the _reg suffix).
# The end mark register of the decode port becomes u_output.out_end, since
# the port now masks it during the second send of a page crossing. Its logic
# is that of the A0 register, which keeps its cell, place and clock leaf.
u_output.out_end dc_end
