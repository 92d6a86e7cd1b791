# Before synthesis

# Map the curve generator's arrays to registers now. Synthesis would otherwise widen the level arrays into 40-bit words, and their flops would no longer carry the names of the RTL elements that they hold.
yosys proc
memory_collect vpf_curve_gen*
memory_map vpf_curve_gen*
