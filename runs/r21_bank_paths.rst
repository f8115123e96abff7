Bank paths at the slow corner
=============================

Worst setup slack on each bank's paths in the functional mode at SS, timed on ``build/qrd/7_eco.def``
with parasitics extracted (build/signoff/qrd/parasitics/SS.spef). The wire share is the net delay over the whole data path delay
(clock to output included) of the worst path. The read stage runs from the bank's clock pin to its read
data register, the paths to the array start at that register, and the address, enable and write data
paths run from the crossbar's output registers to the bank's pins.

====  ==========  ========  ============  ========  ===================  ========  ==========  ========
      read stage            to the array            address and enables            write data
bank  slack (ps)  wire (%)  slack (ps)    wire (%)  slack (ps)           wire (%)  slack (ps)  wire (%)
====  ==========  ========  ============  ========  ===================  ========  ==========  ========
L0    648         0         433           4         562                  2         572         5
L1    654         0         479           4         558                  2         576         4
L2    660         0         409           5         583                  2         578         4
L3    651         0         427           5         556                  3         574         5
P0    667         0         457           5         573                  1         607         3
P1    659         0         458           4         573                  2         557         2
F0    659         1         468           6         570                  2         618         3
F1    659         1         447           3         566                  2         585         3
====  ==========  ========  ============  ========  ===================  ========  ==========  ========

The worst path of each group starts and ends at these pins.

====  ===================  ===============================================  =====================================================
bank  group                start                                            end
====  ===================  ===============================================  =====================================================
L0    read stage           ``u_bank_l0.u_macro/rd_out[22]``                 ``u_bank_l0.read_data_q[22]$_DFFE_PP_/D``
L0    to the array         ``u_bank_l0.read_data_q[3]$_DFFE_PP_/QN``        ``u_shuffle.g_return[0].return_data_q[3]$_DFF_P_/D``
L0    address and enables  ``u_shuffle.bank_l0_addr_q[5]$_DFF_P_/QN``       ``u_bank_l0.u_macro/addr_in[5]``
L0    write data           ``u_shuffle.bank_l0_wdata_q[2]$_SDFF_PP0_/QN``   ``u_bank_l0.u_macro/wd_in[2]``
L1    read stage           ``u_bank_l1.u_macro/rd_out[30]``                 ``u_bank_l1.read_data_q[30]$_DFFE_PP_/D``
L1    to the array         ``u_bank_l1.read_data_q[33]$_DFFE_PP_/QN``       ``u_shuffle.g_return[1].return_data_q[33]$_DFF_P_/D``
L1    address and enables  ``u_shuffle.bank_l1_we_q$_SDFF_PP0_/QN``         ``u_bank_l1.u_macro/ce_in``
L1    write data           ``u_shuffle.bank_l1_wdata_q[5]$_DFF_P_/QN``      ``u_bank_l1.u_macro/wd_in[5]``
L2    read stage           ``u_bank_l2.u_macro/rd_out[12]``                 ``u_bank_l2.read_data_q[12]$_DFFE_PP_/D``
L2    to the array         ``u_bank_l2.read_data_q[59]$_DFFE_PP_/QN``       ``u_shuffle.g_return[3].return_data_q[59]$_DFF_P_/D``
L2    address and enables  ``u_shuffle.bank_l2_we_q$_SDFF_PP0_/QN``         ``u_bank_l2.u_macro/ce_in``
L2    write data           ``u_shuffle.bank_l2_wdata_q[18]$_SDFF_PP0_/QN``  ``u_bank_l2.u_macro/wd_in[18]``
L3    read stage           ``u_bank_l3.u_macro/rd_out[28]``                 ``u_bank_l3.read_data_q[28]$_DFFE_PP_/D``
L3    to the array         ``u_bank_l3.read_data_q[62]$_DFFE_PP_/QN``       ``u_shuffle.g_return[3].return_data_q[62]$_DFF_P_/D``
L3    address and enables  ``u_shuffle.bank_l3_we_q$_SDFF_PP0_/QN``         ``u_bank_l3.u_macro/ce_in``
L3    write data           ``u_shuffle.bank_l3_wdata_q[7]$_DFF_P_/QN``      ``u_bank_l3.u_macro/wd_in[7]``
P0    read stage           ``u_bank_p0.u_macro/rd_out[5]``                  ``u_bank_p0.read_data_q[5]$_DFFE_PP_/D``
P0    to the array         ``u_bank_p0.read_data_q[1]$_DFFE_PP_/QN``        ``u_shuffle.g_return[4].return_data_q[1]$_DFF_P_/D``
P0    address and enables  ``u_shuffle.bank_p0_addr_q[2]$_DFF_P_/QN``       ``u_bank_p0.u_macro/addr_in[2]``
P0    write data           ``u_shuffle.bank_p0_wdata_q[31]$_SDFF_PP0_/QN``  ``u_bank_p0.u_macro/wd_in[31]``
P1    read stage           ``u_bank_p1.u_macro/rd_out[39]``                 ``u_bank_p1.read_data_q[39]$_DFFE_PP_/D``
P1    to the array         ``u_bank_p1.read_data_q[58]$_DFFE_PP_/QN``       ``u_shuffle.g_return[3].return_data_q[58]$_DFF_P_/D``
P1    address and enables  ``u_shuffle.bank_p1_addr_q[0]$_DFF_P_/QN``       ``u_bank_p1.u_macro/addr_in[0]``
P1    write data           ``u_shuffle.bank_p1_wdata_q[12]$_DFF_P_/QN``     ``u_bank_p1.u_macro/wd_in[12]``
F0    read stage           ``u_bank_f0.u_macro/rd_out[7]``                  ``u_bank_f0.read_data_q[7]$_DFFE_PP_/D``
F0    to the array         ``u_bank_f0.read_data_q[9]$_DFFE_PP_/QN``        ``u_shuffle.g_return[0].return_data_q[9]$_DFF_P_/D``
F0    address and enables  ``u_shuffle.bank_f0_we_q$_SDFF_PP0_/QN``         ``u_bank_f0.u_macro/ce_in``
F0    write data           ``u_shuffle.bank_f0_wdata_q[25]$_SDFF_PP0_/QN``  ``u_bank_f0.u_macro/wd_in[25]``
F1    read stage           ``u_bank_f1.u_macro/rd_out[5]``                  ``u_bank_f1.read_data_q[5]$_DFFE_PP_/D``
F1    to the array         ``u_bank_f1.read_data_q[24]$_DFFE_PP_/QN``       ``u_shuffle.g_return[2].return_data_q[24]$_DFF_P_/D``
F1    address and enables  ``u_shuffle.bank_f1_we_q$_SDFF_PP0_/QN``         ``u_bank_f1.u_macro/ce_in``
F1    write data           ``u_shuffle.bank_f1_wdata_q[48]$_DFF_P_/QN``     ``u_bank_f1.u_macro/wd_in[48]``
====  ===================  ===============================================  =====================================================
