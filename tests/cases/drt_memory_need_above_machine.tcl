# Router need above the memory and swap of the machine, which the guard must refuse
# Expect: drt memory
set drt(memory_gib) 128
