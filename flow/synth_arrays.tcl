# Synthesis hook after the design is read (SYNTH_CANONICALIZE_TCL).
# Register arrays (delay lines, lane counters) are mapped to one register per word here.
# Left to the main script, Yosys infers them as memories and packs several words into one
# wide word, so their flops are named by the bit of the wide word, and some of those names
# are also the names of other RTL registers. Mapped here, every flop keeps its array slot's
# name, and the sign-off comparison with the RTL pairs registers by name.
yosys memory_map
yosys opt_clean
