# Synthesis names

# Map the register arrays to flops
# The design's register arrays (held lanes, staging groups, queues) reach
# Yosys as memories. Left to the coarse synthesis, memory_share widens them
# (the eight 42-bit held_line words became two words of 168 bits), and the
# flops were named after those wide words, so that the rtl check of the
# sign-off paired u_alloc.held_line[1][0] with the wrong bit. Mapping each
# memory to registers here, before any sharing, names every flop after its
# RTL element, word and bit. The arrays are all register files with no
# macro behind them, so no logic changes.
memory_collect
memory_map
opt_clean

# Keep every register's encoding
# The state machine pass took each 3-bit assembly_lane word of the store path
# for a state register and recoded it as eight one-hot flops under the same
# name, which the rtl check then paired bit by bit with the RTL's binary
# code. SYNTH_ARGS would reach only the second synthesis pass, so the wires
# are marked here.
setattr -set fsm_encoding {"none"} w:*
