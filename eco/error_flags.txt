
# STATUS WORD AND ITS READ
# _10472_ is low for word addresses 0 to 3 and _10439_ high where araddr[3:2]
# is 01, both from the base's read multiplexer.
gate status_low_n      inv_1      A=_10439_ Y=eco_status_low_n
gate status_word       nor2_1     A=_10472_ B=eco_status_low_n Y=eco_status_word
gate status_read_n     nand2_1    A=u_regs.ar_take B=eco_status_word Y=eco_status_read_n

# WRITE_ERROR
# _08606_ is the inverse of write_now and _08609_ is write_accepted, so the
# O21AI sets the flag where a write completes refused.
gate write_hold_n      nand2_1    A=u_regs.write_error B=eco_status_read_n Y=eco_write_hold_n
gate write_next        o21ai_1    A1=_08606_ A2=_08609_ B1=eco_write_hold_n Y=eco_write_error_next
flop write_error       sdfrbpq_1  D=eco_write_error_next Q=u_regs.write_error

# READ_ERROR
# _00064_ is the D input of s_axil_rresp[1], high for an unmapped read.
gate read_set          and2_1     A=u_regs.ar_take B=_00064_ X=eco_read_set
gate read_next_n       a21oi_1    A1=u_regs.read_error A2=eco_status_read_n B1=eco_read_set Y=eco_read_error_next_n
gate read_next         inv_1      A=eco_read_error_next_n Y=eco_read_error_next
flop read_error        sdfrbpq_1  D=eco_read_error_next Q=u_regs.read_error
# The flags' cluster hangs on the tree above the padded handshake clusters,
# so the next flop of chain 7 takes its SCD through a delay cell.
chain_delay read_error dlygate4sd3_1

# READ DATA
# Bits 2:1 of the old read value are 0 for STATUS, so the flags are ORed in
# on the STATUS word.
gate read_flag_1_n     nand2_1    A=eco_status_word B=u_regs.write_error Y=eco_read_flag_1_n
gate read_value_1_n    inv_1      A=u_regs.read_value\[1\] Y=eco_read_value_1_n
gate read_data_1       nand2_1    A=eco_read_flag_1_n B=eco_read_value_1_n Y=eco_read_data_1
gate read_data_2       mux2_1     A0=u_regs.read_value\[2\] A1=u_regs.read_error S=eco_status_word X=eco_read_data_2
move s_axil_rdata\[1\]_reg/D eco_read_data_1
move s_axil_rdata\[2\]_reg/D eco_read_data_2
