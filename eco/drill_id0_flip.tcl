# Metal revision drill, first change: ID[0] from 0 to 1. The bit's load moves
# from its tie-low cell to the tie-high cell beside it; no spare cell is used.
set eco_moves {
  {u_regs.u_metal_revision.g_bit[0].u_low L_LO u_regs.u_metal_revision.g_bit[0].u_high L_HI}
}
