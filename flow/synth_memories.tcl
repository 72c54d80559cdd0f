# every unpacked array of registers is read as a memory. it is mapped to one register per word here,
# ahead of the memory passes that widen and merge it, so each register keeps the name of its array
# element (staged_ahead[1][5] rather than staged_ahead[0][0]) and can be paired with the RTL.
memory_collect
memory_map
