# WITHDRAWN flag on spare cells of release 1.3
# The release 1.3 nets that the flag reads, in the final netlist:
#   u_regs.pending   the pending mark
#   _41839_          low while a COMMIT write lands (NAND of the CTRL decode, wdata[1], wstrb[0] and the edge)
#   _41836_          low while a shadow write lands or a frame starts
#   net14587         frame_start, buffered for the pending mark
#   net14197         core step reset, active high (a leaf of its buffer tree)
#   net11179         low while a CLEAR write lands (feeds the sticky flags)
#   net11912         high while ar_addr selects STATUS
#   u_regs.read_value[7]  read data bit 7 ahead of its buffer to s_axil_rdata[7]
# spare_12 lies 130 um from the pending mark and holds the event and the flag; spare_13 lies
# 65 um from the read data buffer and holds the gate enable and the read path.

# withdraw event: pending & ~commit & shadow write & ~frame_start
eco_connect spare_12_nor A _41836_
eco_connect spare_12_nor B net14587
eco_connect spare_12_nor Y eco_withdraw_quiet
eco_connect spare_12_nand A u_regs.pending
eco_connect spare_12_nand B _41839_
eco_connect spare_12_nand Y eco_withdraw_kept_n
eco_connect spare_12_mux S eco_withdraw_kept_n
eco_connect spare_12_mux A0 eco_withdraw_quiet
eco_connect spare_12_mux X eco_withdraw_event
eco_connect spare_12_inverter A eco_withdraw_event
eco_connect spare_12_inverter Y eco_withdraw_event_n

# flag flop takes the event, cleared by the step reset
eco_connect spare_12_and_or_invert A1 eco_withdraw_event_n
eco_connect spare_12_and_or_invert A2 eco_withdraw_event_n
eco_connect spare_12_and_or_invert B1 net14197
eco_connect spare_12_and_or_invert Y eco_withdrawn_next
eco_connect spare_12_flop_0 D eco_withdrawn_next
eco_connect spare_12_flop_0 Q eco_withdrawn

# gate enable: event, CLEAR or step reset
# The mux passes the event on its own select, so it needs no tie.
eco_connect spare_12_strong_inverter A net14197
eco_connect spare_12_strong_inverter Y eco_withdrawn_step_n
eco_connect spare_13_nand A net11179
eco_connect spare_13_nand B eco_withdrawn_step_n
eco_connect spare_13_nand Y eco_withdrawn_clear
eco_connect spare_13_mux S eco_withdraw_event
eco_connect spare_13_mux A0 eco_withdrawn_clear
eco_connect spare_13_mux A1 eco_withdraw_event
eco_connect spare_13_mux X eco_withdrawn_load
eco_connect spare_13_buffer A eco_withdrawn_load
eco_connect spare_13_buffer X eco_withdrawn_gate
eco_disconnect spare_clock_gate GATE
eco_connect spare_clock_gate GATE eco_withdrawn_gate

# read data bit 7 gains the flag under the STATUS decode
eco_connect spare_13_and_or_invert A1 net11912
eco_connect spare_13_and_or_invert A2 eco_withdrawn
eco_connect spare_13_and_or_invert B1 {u_regs.read_value\[7\]}
eco_connect spare_13_and_or_invert Y eco_read_value_7_n
eco_connect spare_13_strong_inverter A eco_read_value_7_n
eco_connect spare_13_strong_inverter Y eco_read_value_7
eco_connect place11178 A eco_read_value_7
