# Change eco1 on spare cells: STATUS[6] LBT_LAST, and metal revision 1 in ID

# Registers whose next state the change gives, by their names in the
# resynthesized netlist
set eco_registers {u_regs.lbt_last u_regs.rdata[0] u_regs.rdata[6]}

# Signals of the base layout: a register or cell, its pin, and the polarity
# wanted. A signal may be taken from any copy of the pin's net behind buffers
# and inverters, the copy nearest the group that reads it. An input pin names
# the net on it before the change.
set eco_signals {
  lbt_busy       {u_sched.lbt_busy Q positive}
  lbt_clear      {u_sched.lbt_clear Q positive}
  srst           {u_dsp_reset.u_bypass X inverted}
  reg_read       {u_regs.reg_read Q positive}
  state0         {u_regs.access_state[0] Q positive}
  state1         {u_regs.access_state[1] Q positive}
  state2         {u_regs.access_state[2] Q positive}
  addr2          {u_regs.request_addr[2] Q positive}
  addr3          {u_regs.request_addr[3] Q positive}
  addr4          {u_regs.request_addr[4] Q positive}
  addr5          {u_regs.request_addr[5] Q positive}
  addr6          {u_regs.request_addr[6] Q positive}
  addr7          {u_regs.request_addr[7] Q positive}
  addr8          {u_regs.request_addr[8] Q positive}
  addr9          {u_regs.request_addr[9] Q positive}
  addr10         {u_regs.request_addr[10] Q positive}
  addr11         {u_regs.request_addr[11] Q positive}
  addr12         {u_regs.request_addr[12] Q positive}
  addr13         {u_regs.request_addr[13] Q positive}
  rdata0_before  {u_regs.rdata[0] D input}
  rdata6_before  {u_regs.rdata[6] D input}
}

# Spare cells: result, group, cell and the signal on each input. 0 and 1 are
# the group's tie cells. A flop's result is its Q, which stays in its chain.
#
# LBT_LAST clears through D on the synchronous reset, as the RTL writes it:
# D = ~srst & (lbt_busy | (lbt_last & ~lbt_clear)). Its group clocks from the
# scheduler's pulse gate, whose enable holds srst, lbt_busy and lbt_clear.
#
# The read terms carry the qualification of the RTL's read data, so that the
# changed registers equal the RTL's in every state, reachable or not: PERFORM
# and reg_read, the word offset, and no FIR_COEF or HOP_LIST hit, which is
# request_addr[8:7] == 0 or request_addr[13:9] != 0. Behind reg_read the
# second case never occurs, so a term is the full offset of ID or STATUS and
# a table word never aliases onto them:
# ID bit 0 gains perform & reg_read & no_table & (request_addr[6:2] == 0),
# STATUS bit 6 gains perform & reg_read & no_table & (request_addr[6:2] == 2) & lbt_last.
set eco_cells {
  lbt_clear_n    spare_g23 inv_2    {A lbt_clear}
  lbt_hold_n     spare_g23 a21oi_1  {A1 lbt_last A2 lbt_clear_n B1 lbt_busy}
  lbt_next       spare_g23 o21ai_1  {A1 lbt_hold_n A2 srst B1 1}
  lbt_last       spare_g23 flop     {D lbt_next}

  ready_n        spare_g17 nand2_1  {A state1 B state0}
  perform        spare_g17 nor2_1   {A ready_n B state2}
  read_now       spare_g17 mux2_1   {A0 reg_read A1 perform S reg_read}
  high_clear     spare_g17 nor2_1   {A addr7 B addr8}
  upper_clear_a  spare_g17 o21ai_1  {A1 addr9 A2 addr10 B1 1}
  upper_clear_b  spare_g17 o21ai_1  {A1 addr11 A2 addr12 B1 1}
  upper_set_n    spare_g17 nand2_1  {A upper_clear_a B upper_clear_b}
  upper_clear    spare_g17 inv_2    {A upper_set_n}
  table_word_n   spare_g17 a21oi_1  {A1 high_clear A2 1 B1 addr13}
  no_table       spare_g17 nand2_1  {A table_word_n B upper_clear}
  read_low       spare_g17 mux2_1   {A0 no_table A1 read_now S no_table}

  middle_clear   spare_g16 nor2_1   {A addr4 B addr5}
  read_middle_n  spare_g16 nand2_1  {A middle_clear B read_low}
  read_base      spare_g16 nor2_1   {A read_middle_n B addr6}
  word_clear     spare_g16 o21ai_1  {A1 addr2 A2 addr3 B1 1}
  read_id        spare_g16 mux2_1   {A0 word_clear A1 read_base S word_clear}
  rdata0_next    spare_g16 mux2_1   {A0 rdata0_before A1 read_id S read_id}
  last_high_n    spare_g16 nand2_1  {A addr3 B lbt_last}
  read_last      spare_g16 o21ai_1  {A1 addr2 A2 last_high_n B1 1}
  read_status_n  spare_g16 nand2_1  {A read_last B read_base}
  rdata6_low     spare_g16 inv_2    {A rdata6_before}
  rdata6_next    spare_g16 a21oi_1  {A1 rdata6_low A2 read_status_n B1 0}
}

# Base pins that the change drives, and the spare clock gates that it opens:
# the gate of spare_g23 passes every edge of its source from power-up.
set eco_drives {
  {u_regs.rdata[0] D} rdata0_next
  {u_regs.rdata[6] D} rdata6_next
}
set eco_gate_enables {
  spare_g23 1
}
