# Gate-level patch of revision 1.1 on the kit-update successor
# The decode of a CTRL write that START's pulse register uses is shared, and the capture's busy,
# done and abort registers take the stop at their data pins. Names of the successor's cells and
# nets are those of its routed database. A net written INSTANCE/PIN is the net on that pin
# before the patch.

# Stop pulse: CTRL bit 2 of a write in the execute phase, decoded as bit 1 is for START. The
# OR5 of START's decode takes the inverted write data bit, then the address, write, phase and
# reset terms on B to E.
patch_cell abort_write_decode OR5x1_ASAP7_75t_L A {u_regs.wdata\[2\]_reg/QN} \
  B {_196784__kit0/B} C {_196784__kit0/C} D {_196784__kit0/D} E {_196784__kit0/E} Y abort_write_n
patch_cell abort_write_pulse INVx1_ASAP7_75t_L A abort_write_n Y abort_stop_next
patch_cell {u_capture.stop_reg} DFFHQNx1_ASAP7_75t_L CLK {u_regs.start_reg/CLK} D abort_stop_next \
  QN abort_stop_n

# Capture end by the stop, only while busy
# busy and done take (stop_n | busy_n) & next, abort takes next | (stop & busy & !rst). The
# reset term of busy and done is in their next state already; the abort's must be added, since
# a reset wins over a stop. The reset is the core reset as buffered beside the capture: the net
# of place30765, a buffer of the reset tree 0.3 um from this gate with 27 loads. The net on the B
# pin of the AOI21 that drives busy's data carries the same reset but already has 32 loads, and
# a 33rd broke the fanout limit of 32 (run abort_eco_2).
patch_cell abort_busy_keep OA21x2_ASAP7_75t_L A1 abort_stop_n A2 {capture_busy_reg/QN} \
  B {capture_busy_reg/D} Y abort_busy_next
patch_cell abort_done_keep OA21x2_ASAP7_75t_L A1 abort_stop_n A2 {capture_busy_reg/QN} \
  B {capture_done_reg/D} Y abort_done_next
patch_cell abort_stop_seen NOR3x1_ASAP7_75t_L A abort_stop_n B {capture_busy_reg/QN} C {place30765/Y} \
  Y abort_stop_busy
patch_cell abort_pulse OR2x2_ASAP7_75t_L A {capture_abort_reg/D} B abort_stop_busy Y abort_abort_next

patch_pin capture_busy_reg D abort_busy_next
patch_pin capture_done_reg D abort_done_next
patch_pin capture_abort_reg D abort_abort_next
