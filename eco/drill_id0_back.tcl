# Metal revision drill, second change on the first one's layout: ID[0] back to 0
set eco_moves {
  {u_regs.u_metal_revision.g_bit[0].u_high L_HI u_regs.u_metal_revision.g_bit[0].u_low L_LO}
}
