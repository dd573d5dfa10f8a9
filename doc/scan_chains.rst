.. figures of r37 from its own checks (runs/r37_eco_r33_scope.rst), which make chain-table replaces with the chain check's trace of the final database

Each of the eight chains holds 3,296 or 3,297 registers. Every chain has one
lockup latch, and the chain through the ``clk_apb`` registers has a second,
nine in all.

A pattern is shifted in for 3,297 cycles, the length of the longest
chain, and out while the next one goes in.
