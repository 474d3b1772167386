# WITHDRAWN flag on spare cells of release 1.3
# Release 1.3 nets that the flag reads, in the final netlist:
#   u_regs.pending   the pending mark
#   _41839_          low while a COMMIT write lands (CTRL decode, wdata[1], wstrb[0] and the edge)
#   _41836_          low while a shadow write lands or a frame starts
#   net14587         frame_start, buffered for the pending mark
#   net14198         core step reset, active high (a buffer of its tree with six loads)
#   net11179         low while a CLEAR write lands (feeds the sticky flags)
#   net11910         high while ar_addr selects STATUS (a buffer with two loads)
#   u_regs.read_value[7]  read data bit 7 ahead of its buffer to s_axil_rdata[7]
# spare_12 lies 130 um from the pending mark and holds the event and the flag; spare_13 lies
# 65 um from the read data buffer and holds the gate enable and the read path; spare_8 holds
# the delay ahead of the flag's flop.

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

# next flag: the event, 0 under the step reset
eco_connect spare_12_and_or_invert A1 eco_withdraw_event_n
eco_connect spare_12_and_or_invert A2 eco_withdraw_event_n
eco_connect spare_12_and_or_invert B1 net14198
eco_connect spare_12_and_or_invert Y eco_withdrawn_next

# delay ahead of the flag's flop
# The spare subtree clocks the flop 2.5 ns after the register unit's flops at the slow corner,
# so the event alone missed hold by 1.22 ns (slow) and 0.49 ns (fast). The exclusive-ors keep
# their other input on the low tie and the multiplexer its select; four inversions keep the sense.
# The last exclusive-or, in spare_13, drives the wire back to the flop. The flag takes the
# cluster's second flop: a clock wire held on Metal2 covers the first flop's Q.
eco_connect spare_12_xor A eco_withdrawn_next
eco_connect spare_12_xor X eco_withdrawn_delay_0
eco_connect spare_12_buffer A eco_withdrawn_delay_0
eco_connect spare_12_buffer X eco_withdrawn_delay_1
eco_connect spare_8_xor A eco_withdrawn_delay_1
eco_connect spare_8_xor X eco_withdrawn_delay_2
eco_connect spare_8_mux A0 eco_withdrawn_delay_2
eco_connect spare_8_mux X eco_withdrawn_delay_3
eco_connect spare_8_buffer A eco_withdrawn_delay_3
eco_connect spare_8_buffer X eco_withdrawn_delay_4
eco_connect spare_8_nor A eco_withdrawn_delay_4
eco_connect spare_8_nor B eco_withdrawn_delay_4
eco_connect spare_8_nor Y eco_withdrawn_delay_5
eco_connect spare_8_nand A eco_withdrawn_delay_5
eco_connect spare_8_nand B eco_withdrawn_delay_5
eco_connect spare_8_nand Y eco_withdrawn_delay_6
eco_connect spare_8_inverter A eco_withdrawn_delay_6
eco_connect spare_8_inverter Y eco_withdrawn_delay_7
eco_connect spare_8_strong_inverter A eco_withdrawn_delay_7
eco_connect spare_8_strong_inverter Y eco_withdrawn_delay_8
eco_connect spare_13_xor A eco_withdrawn_delay_8
eco_connect spare_13_xor X eco_withdrawn_d
eco_connect spare_12_flop_1 D eco_withdrawn_d
eco_connect spare_12_flop_1 Q eco_withdrawn

# gate enable: event, CLEAR or step reset
# The multiplexer passes the event on its own select, so it needs no tie.
eco_connect spare_12_strong_inverter A net14198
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
eco_connect spare_clock_gate GATE eco_withdrawn_gate

# read data bit 7 gains the flag under the STATUS decode
eco_connect spare_13_and_or_invert A1 net11910
eco_connect spare_13_and_or_invert A2 eco_withdrawn
eco_connect spare_13_and_or_invert B1 {u_regs.read_value\[7\]}
eco_connect spare_13_and_or_invert Y eco_read_value_7_n
eco_connect spare_13_strong_inverter A eco_read_value_7_n
eco_connect spare_13_strong_inverter Y eco_read_value_7
eco_connect place11178 A eco_read_value_7
