s_axil_rdata[0]_reg
s_axil_rdata[1]_reg
s_axil_rdata[2]_reg
s_axil_rdata[3]_reg
s_axil_rdata[4]_reg
s_axil_rdata[5]_reg
s_axil_rdata[6]_reg
s_axil_rdata[7]_reg
s_axil_rdata[8]_reg
s_axil_rdata[9]_reg
s_axil_rdata[10]_reg
s_axil_rdata[11]_reg
s_axil_rdata[12]_reg
s_axil_rdata[13]_reg
s_axil_rdata[14]_reg
s_axil_rdata[15]_reg
s_axil_rresp[1]_reg
