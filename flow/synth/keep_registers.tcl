# Registers as the RTL has them

# Every register is marked fsm_encoding none, so the fsm passes leave each state register coded as in
# the RTL.
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} w:* %i

# Elaboration turns a case table into a ROM. Left as a ROM, memory_dff moves the register on its
# address behind it, and the netlist has a register that the RTL lacks (u_reciprocal's seed), so the
# ROMs are mapped to logic here.
memory_map {m:$auto$proc_rom*}

# Register arrays become flops here too. Left as memories, memory_share merged pairs of words into
# one wide word (the front end's 17-word window became 16 words of 64 bits), and the flops took the
# names of the merged words, which the proof against the RTL pairs with the wrong elements.
memory_collect
memory_map
