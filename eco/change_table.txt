# Written by flow/eco_flags.py from the gate list and the base's final database.
element          function     spare or cell                farthest pin um  nets joined
status_low_n     inv_1        spare_regs_inv_1_1                      59.5  A=_10439_ Y=eco_status_low_n
status_word      nor2_1       spare_regs_nor2_1_0                     51.1  A=_10472_ B=eco_status_low_n Y=eco_status_word
status_read_n    nand2_1      spare_grid11_nand2_1_0                 127.4  A=u_regs.ar_take B=eco_status_word Y=eco_status_read_n
write_hold_n     nand2_1      spare_grid11_nand2_1_1                  15.2  A=u_regs.write_error B=eco_status_read_n Y=eco_write_hold_n
write_next       o21ai_1      spare_grid11_o21ai_1_0                 102.1  A1=_08606_ A2=_08609_ B1=eco_write_hold_n Y=eco_write_error_next
flag_clock       buf_4        spare_grid11_buf_4_0                    97.2  A=net12172 X=eco_spare_grid11_sdfrbpq_1_1_clock
write_error      sdfrbpq_1    spare_grid11_sdfrbpq_1_1                13.4  D=eco_write_error_next Q=u_regs.write_error CLK=eco_spare_grid11_sdfrbpq_1_1_clock RESET_B=reset_buffer_113_net SCE=net11389 SCD=net9677
read_set         and2_1       spare_grid11_and2_1_0                   56.8  A=u_regs.ar_take B=_00064_ X=eco_read_set
read_next_n      a21oi_1      spare_grid11_a21oi_1_0                   5.0  A1=u_regs.read_error A2=eco_status_read_n B1=eco_read_set Y=eco_read_error_next_n
read_next        inv_1        spare_grid11_inv_1_0                     4.3  A=eco_read_error_next_n Y=eco_read_error_next
read_error_scan  dlygate4sd3_1 spare_grid11_dlygate4sd3_1_1            13.8  A=u_regs.read_error X=eco_spare_grid11_sdfrbpq_1_0_scan
read_error       sdfrbpq_1    spare_grid11_sdfrbpq_1_0                18.7  D=eco_read_error_next Q=u_regs.read_error CLK=eco_spare_grid11_sdfrbpq_1_1_clock RESET_B=reset_buffer_111_net SCE=net11389 SCD=u_regs.write_error
read_flag_1_n    nand2_1      spare_regs_nand2_1_0                   128.2  A=eco_status_word B=u_regs.write_error Y=eco_read_flag_1_n
read_value_1_n   inv_1        spare_regs_inv_1_0                     125.4  A=u_regs.read_value\[1\] Y=eco_read_value_1_n
read_data_1      nand2_1      spare_regs_nand2_1_1                    37.6  A=eco_read_flag_1_n B=eco_read_value_1_n Y=eco_read_data_1
read_data_2      mux2_1       spare_grid11_mux2_1_0                  176.7  A0=u_regs.read_value\[2\] A1=u_regs.read_error S=eco_status_word X=eco_read_data_2
s_axil_rdata\[1\]_reg/D moved_pin    s_axil_rdata\[1\]_reg                    0.0  u_regs.read_value\[1\] -> eco_read_data_1
s_axil_rdata\[2\]_reg/D moved_pin    s_axil_rdata\[2\]_reg                    0.0  u_regs.read_value\[2\] -> eco_read_data_2
