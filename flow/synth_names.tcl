# ==============================================================================
# synth_names.tcl    Register arrays to flip-flops before synthesis
# ==============================================================================

# The front end reads every unpacked array as a memory. Synthesis would widen
# such a memory (queue[1][21] became queue[0][170]) and move the register that
# selects a word into the read port, where it loses its name. Mapping the
# arrays here keeps their registers as the RTL has them, so that the rtl check
# pairs them by name.
#
# Lookups in a constant vector are made into tables and mapped as well, for
# the same reason.
memory_bmux2rom
memory_collect
memory_map
