# ============================================================================
# synth_canonicalize.tcl : lane partition, register names for the RTL check
# ============================================================================

# Register arrays
# Each element of an unpacked register array becomes its own register here.
# Left to synthesis, the memory passes widen a delay line into one word and
# name all its bits after element 0.
memory_collect
memory_map

# Flop folding
# Enables, synchronous resets and constants are folded in now, because a
# kept flop is left as it is by the later optimization.
opt_expr
opt_clean
opt_dff
opt_clean

# Kept flops
# Every flop is kept, so that synthesis merges no two registers that agree
# only once a reset or clear has acted (the Gray and binary top bits of the
# FIFO pointers, for one). The RTL check finds no partner for a register
# merged away. This costs the lane 28 flops.
setattr -set keep 1 {t:$*dff*}
