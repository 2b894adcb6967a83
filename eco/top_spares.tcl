# Release 1.6 on release 1.5's routed top: STATUS.STALLED and the metal revision in ID, on spare cells only.
# Each entry names a cell of the base layout and the nets that its pins move to; a net that the base lacks is made.
# Pins not named keep their nets, so the spare gates' unused inputs stay on their groups' tie cells.

# request_clear_stalled in the axi_clk domain, group 2, beside the STATUS write decode. It mirrors
# request_clear_error: at a write transfer it takes the STATUS word, byte 0 strobe and data bit 3, at the write's
# act edge or in the AXI reset it clears, and otherwise it holds. _00998_ is the transfer, net7977 the word's upper
# bits with the strobe, _30834_ its lower bits outside act and reset, _03442_ low only where it holds.
# The flop's reset pin goes to a tie-high cell, as on the other request flops, whose reset is synchronous.
set eco_edits {
  spare_2_sdfrbp_1_0 {CLK clknet_leaf_5_axi_clk RESET_B net12576 D u_regs.request_clear_stalled_next
                      Q_N u_regs.request_clear_stalled_n}
  spare_2_nor2_2_0   {A u_regs.request_clear_stalled_n B _03442_ Y eco_clear_stalled_hold}
  spare_2_and2_2_0   {A net7977 B _30834_ X eco_status_write}
  spare_2_nand2_2_0  {A eco_status_write B net8685 Y eco_clear_stalled_set_n}
  spare_2_inv_2_0    {A eco_clear_stalled_set_n Y eco_clear_stalled_set}
  spare_2_mux2_2_0   {A0 eco_clear_stalled_hold A1 eco_clear_stalled_set S _00998_ X u_regs.request_clear_stalled_next}
}

# stalled in the clk domain, group 34, beside tile_done and on its clock leaf. net1163 is the axi_edge inverse,
# so the flop keeps its value unless the clear request meets an axi_clk edge, and an event sets it over a clear.
# The event, bundle_valid and not bundle_ready, is taken in group 0 at the south edge, where both nets pass:
# net8576 is bundle_valid after its input delay cell, net14065 the skid's ready on its way to the output port.
lappend eco_edits {*}{
  spare_34_sdfrbp_1_0 {CLK clknet_leaf_63_clk RESET_B net14004 D u_regs.stalled_next Q u_regs.stalled}
  spare_34_or2_2_0    {A net1163 B u_regs.request_clear_stalled_n X eco_stalled_keep}
  spare_34_and2_2_0   {A u_regs.stalled B eco_stalled_keep X eco_stalled_held}
  spare_0_mux2_2_0    {A0 net8576 S net14065 X eco_stall_event}
  spare_34_nor2_2_0   {A eco_stalled_held B eco_stall_event Y eco_stalled_next_n}
  spare_34_inv_2_0    {A eco_stalled_next_n Y u_regs.stalled_next}
}

# read data. STATUS bit 3 and ID bit 8 read 0 in every word that the new terms select, so an exclusive or adds each
# term to its bit, ahead of the bit's hold delay cell. net5169 and net5170 are the read word decodes of STATUS and ID.
lappend eco_edits {*}{
  spare_34_mux2_2_0 {A1 u_regs.stalled S net5169 X eco_status_stalled}
  spare_34_xor2_1_0 {A _02327_ B eco_status_stalled X eco_read_status_3}
  rebuffer8318      {A eco_read_status_3}
  spare_2_xor2_1_0  {A _02387_ B net5170 X eco_read_id_8}
  hold18197         {A eco_read_id_8}
}
