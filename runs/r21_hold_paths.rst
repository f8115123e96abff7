Hold paths at the fast corner
=============================

Hold in the functional mode (``constraints/func.sdc``) and in the scan shift mode (``constraints/shift.sdc``) at
FF with propagated clocks, timed on ``build/qrd/7_eco.def`` with parasitics extracted (build/signoff/qrd/parasitics/FF.spef). Each mode
runs in a session of its own, which loads the FF libraries with the bank's typical view, then the
parasitics and then the constraints. The port delays therefore count from the register nearest the
mean clock arrival at FF, and every figure below is at FF.

The constraints chose these registers:

==========  ========  ======================================================
mode        clock     reference pin
==========  ========  ======================================================
functional  clk       ``u_link_rx.g_buffer[1].entry_word_q[36]$_DFF_P_/CLK``
functional  ring_clk  ``u_ring_hop.ring_out_data[3]$_SDFF_PP0_/CLK``
scan shift  clk       ``u_solve.g_vector[15].data_q[40]$_DFF_P_/CLK``
==========  ========  ======================================================

The clock gates (ICG) are timed with copies of the kit's libraries in which the CLK to GCLK fall arc
has lost its condition ``(ENA) + (!ENA * SE)``. With scan_en at 1 that condition holds, and the timer then
drops the unconditional rise arc beside it, so the stock view passes no rising edge through a clock
gate and leaves every gated flop untimed in the shift mode. Sign-off times with the same change.

Every end is classed by the first rule that fits.

====================  ==========================================================================================
class                 end
====================  ==========================================================================================
bank input            an input pin of a fakeram_256x64 bank
synchronizer          a pin of a reset synchronizer (reset_sync) or of a crossing's synchronizer (_sync.sync_q)
chain                 SI of a scan flop (SDFH), D of a lockup latch (scan_lockup), or a path from a scan_in port
port                  a path from an input port or to an output port
register to register  every other pin
====================  ==========================================================================================

Worst endpoints
---------------

The 20 worst hold ends of each mode, one path each, with the slack in ps. The worst end of
both modes is 5.4 ps, in the functional mode.

Functional mode
~~~~~~~~~~~~~~~

=====  =====  =====================================================================  =====================================================================
slack  class  start                                                                  end
=====  =====  =====================================================================  =====================================================================
5.4    chain  ``u_array.g_job[1].column_q[2]$_DFFE_PP_/QN``                          ``u_array.g_job[0].column_q[1]$_DFFE_PP_/SI``
6.6    chain  ``u_solve.g_vector[21].data_q[30]$_DFF_P_/QN``                         ``u_solve.g_vector[28].data_q[62]$_DFF_P_/SI``
6.7    chain  ``u_gen.mantissa_q8[8]$_DFF_P_/QN``                                    ``u_gen.u_interpolation_dot.sum[4]$_DFF_P_/SI``
7.3    chain  ``u_solve.u_backsub.scale_shift_q[0]$_DFFE_PP_/QN``                    ``u_solve.u_backsub.scale_shift_q[1]$_DFFE_PP_/SI``
7.3    chain  ``u_solve.u_backsub.solution_q[17]$_DFF_P_/QN``                        ``u_solve.u_backsub.solution_q[5]$_DFF_P_/SI``
7.3    chain  ``u_gen.u_s_imag_dot.low_product[1][16]$_SDFF_PP0_/QN``                ``u_gen.u_s_imag_dot.high_product[0][5]$_SDFF_PP0_/SI``
7.4    chain  ``u_array.g_cell[0].u_cell.s_q[1]$_DFF_P_/QN``                         ``u_array.g_cell[0].u_cell.s_q[3]$_DFF_P_/SI``
7.4    chain  ``u_sweep.g_store[0].phase_q[22]$_DFF_P_/QN``                          ``u_sweep.g_store[8].phase_q[22]$_DFF_P_/SI``
7.4    chain  ``u_seq.store_sequence_q[10]$_SDFFE_PP0P_/QN``                         ``u_shuffle.g_return[2].return_data_q[34]$_DFF_P_/SI``
7.5    chain  ``u_gen.active_magnitude[1]$_SDFFE_PP0P_/QN``                          ``u_gen.shadow_magnitude[1]$_SDFFE_PP0P_/SI``
7.6    chain  ``u_array.u_phase_mul.data_q[16]$_DFF_P_/QN``                          ``u_array.u_phase_mul.data_q[48]$_DFF_P_/SI``
7.8    chain  ``u_gen.u_interpolation_dot.sum[9]$_DFF_P_/QN``                        ``u_gen.base_q6[13]$_DFF_P_/SI``
7.8    chain  ``u_array.u_phase_mul.phase_one_q$_DFF_P_/QN``                         ``u_array.u_phase_mul.phase_q[3]$_DFF_P_/SI``
7.9    chain  ``u_bank_p0.read_data_q[34]$_DFFE_PP_/QN``                             ``u_bank_p0.read_data_q[5]$_DFFE_PP_/SI``
8.0    chain  ``u_solve.u_backsub.solution_q[19]$_DFF_P_/QN``                        ``u_solve.u_backsub.solution_q[21]$_DFF_P_/SI``
8.0    chain  ``u_sweep.g_queue_bank[1].g_entry[3].half_q[3]$_DFF_P_/QN``            ``u_sweep.g_queue_bank[1].g_entry[0].half_q[3]$_DFF_P_/SI``
8.4    chain  ``u_gen.mantissa_q8[2]$_DFF_P_/QN``                                    ``u_gen.mantissa_q8[6]$_DFF_P_/SI``
8.4    chain  ``u_solve.u_backsub.solution_q[3]$_DFF_P_/QN``                         ``u_solve.u_backsub.coefficient_q[2]$_DFF_P_/SI``
8.8    chain  ``u_array.u_phase_mul.phase_q[23]$_DFF_P_/QN``                         ``u_array.phase_factor_q[19]$_DFFE_PP_/SI``
8.9    chain  ``u_array.g_cell[0].u_cell.u_real_dot.high_product[1][4]$_DFF_P_/QN``  ``u_array.g_cell[0].u_cell.u_real_dot.low_product[1][21]$_DFF_P_/SI``
=====  =====  =====================================================================  =====================================================================

Scan shift mode
~~~~~~~~~~~~~~~

=====  =====  =====================================================================  =====================================================================
slack  class  start                                                                  end
=====  =====  =====================================================================  =====================================================================
5.4    chain  ``u_array.g_job[1].column_q[2]$_DFFE_PP_/QN``                          ``u_array.g_job[0].column_q[1]$_DFFE_PP_/SI``
6.6    chain  ``u_solve.g_vector[21].data_q[30]$_DFF_P_/QN``                         ``u_solve.g_vector[28].data_q[62]$_DFF_P_/SI``
6.7    chain  ``u_gen.mantissa_q8[8]$_DFF_P_/QN``                                    ``u_gen.u_interpolation_dot.sum[4]$_DFF_P_/SI``
7.3    chain  ``u_solve.u_backsub.scale_shift_q[0]$_DFFE_PP_/QN``                    ``u_solve.u_backsub.scale_shift_q[1]$_DFFE_PP_/SI``
7.3    chain  ``u_solve.u_backsub.solution_q[17]$_DFF_P_/QN``                        ``u_solve.u_backsub.solution_q[5]$_DFF_P_/SI``
7.3    chain  ``u_gen.u_s_imag_dot.low_product[1][16]$_SDFF_PP0_/QN``                ``u_gen.u_s_imag_dot.high_product[0][5]$_SDFF_PP0_/SI``
7.4    chain  ``u_array.g_cell[0].u_cell.s_q[1]$_DFF_P_/QN``                         ``u_array.g_cell[0].u_cell.s_q[3]$_DFF_P_/SI``
7.4    chain  ``u_sweep.g_store[0].phase_q[22]$_DFF_P_/QN``                          ``u_sweep.g_store[8].phase_q[22]$_DFF_P_/SI``
7.4    chain  ``u_seq.store_sequence_q[10]$_SDFFE_PP0P_/QN``                         ``u_shuffle.g_return[2].return_data_q[34]$_DFF_P_/SI``
7.5    chain  ``u_gen.active_magnitude[1]$_SDFFE_PP0P_/QN``                          ``u_gen.shadow_magnitude[1]$_SDFFE_PP0P_/SI``
7.6    chain  ``u_array.u_phase_mul.data_q[16]$_DFF_P_/QN``                          ``u_array.u_phase_mul.data_q[48]$_DFF_P_/SI``
7.8    chain  ``u_gen.u_interpolation_dot.sum[9]$_DFF_P_/QN``                        ``u_gen.base_q6[13]$_DFF_P_/SI``
7.8    chain  ``u_array.u_phase_mul.phase_one_q$_DFF_P_/QN``                         ``u_array.u_phase_mul.phase_q[3]$_DFF_P_/SI``
7.9    chain  ``u_bank_p0.read_data_q[34]$_DFFE_PP_/QN``                             ``u_bank_p0.read_data_q[5]$_DFFE_PP_/SI``
8.0    chain  ``u_solve.u_backsub.solution_q[19]$_DFF_P_/QN``                        ``u_solve.u_backsub.solution_q[21]$_DFF_P_/SI``
8.0    chain  ``u_sweep.g_queue_bank[1].g_entry[3].half_q[3]$_DFF_P_/QN``            ``u_sweep.g_queue_bank[1].g_entry[0].half_q[3]$_DFF_P_/SI``
8.4    chain  ``u_gen.mantissa_q8[2]$_DFF_P_/QN``                                    ``u_gen.mantissa_q8[6]$_DFF_P_/SI``
8.4    chain  ``u_solve.u_backsub.solution_q[3]$_DFF_P_/QN``                         ``u_solve.u_backsub.coefficient_q[2]$_DFF_P_/SI``
8.8    chain  ``u_array.u_phase_mul.phase_q[23]$_DFF_P_/QN``                         ``u_array.phase_factor_q[19]$_DFFE_PP_/SI``
8.9    chain  ``u_array.g_cell[0].u_cell.u_real_dot.high_product[1][4]$_DFF_P_/QN``  ``u_array.g_cell[0].u_cell.u_real_dot.low_product[1][21]$_DFF_P_/SI``
=====  =====  =====================================================================  =====================================================================

Delay cells
-----------

The ECO's delay cells (named eco_hold) and the other HB delay cells, which the flow's own hold
repair placed, counted by the class of the pins that they pad. A cell in front of another delay
cell counts with the pins at the end of that chain, and a cell that pads pins of more than one
class counts as several.

====================  ===  ===========
class                 ECO  flow repair
====================  ===  ===========
bank input            0    68
synchronizer          0    3
chain                 3    28
register to register  7    322
all                   10   421
====================  ===  ===========

Chain hops by clock relation
----------------------------

A hop is the SI pin of a scan flop (SDFH) fed by the QN of another scan flop, directly or through
delay cells, buffers and inverters. Both clocks are traced up from the CLK pins through buffers,
inverters and clock gates (ICG) to the port or the first other cell. A hop is in the same leaf when
both CLK pins are on one net, under the same gate when the first ICG above each flop is one
instance, ungated when neither flop has one, and under other gates otherwise. Hops fed by a lockup
latch (scan_lockup) or a scan_in port are counted apart. A hop between leaves sees their skew, which
its delay cells must cover. A padded hop has at least one delay cell in front of its SI pin, and
each cell counts once. The slack is the hold slack at the SI pin in ps, in the functional mode. The
lockup latches sit where the chains pass between ring_clk and clk, and the functional constraints
cut hold between those clocks, so the lockup latch hops have no slack.

=====================  =====  ===========  ===========  ============  ===========
class                  hops   padded hops  delay cells  median slack  worst slack
=====================  =====  ===========  ===========  ============  ===========
same leaf              16814  0            0            24.7          7.3
same gate, other leaf  2254   8            8            22.7          6.7
ungated, other leaf    127    0            0            22.0          7.3
other gates            286    19           19           19.3          5.4
lockup latch           2      0            0            -             -
scan_in port           16     3            4            27.9          11.2
all                    19499  30           31           24.5          5.4
=====================  =====  ===========  ===========  ============  ===========

Bank inputs
-----------

For the worst hold path into each bank in the functional mode, the data path from
the launching register's clock pin to the bank pin is split into wire (net delay) and cell delay, each
also given as a share of the bank's hold time from its Liberty view. The data path must cover that hold
time and the capture clock's lateness against the launch clock, uncertainty included, and what is left
is the slack. The bank's view is typical-only, so its hold time is an estimate.

L0, from ``u_shuffle.bank_l0_addr_q[7]$_DFF_P_/QN`` to ``u_bank_l0.u_macro/addr_in[7]``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        4.7   9%
cells                       77.3  155%
data path                   82.0  164%
bank hold                   50.0  100%
clock skew and uncertainty  8.7
slack                       23.2
==========================  ====  =============

L1, from ``u_shuffle.bank_l1_addr_q[6]$_DFF_P_/QN`` to ``u_bank_l1.u_macro/addr_in[6]``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        5.7   11%
cells                       85.5  171%
data path                   91.2  182%
bank hold                   50.0  100%
clock skew and uncertainty  0.7
slack                       40.5
==========================  ====  =============

L2, from ``u_shuffle.bank_l2_addr_q[3]$_DFF_P_/QN`` to ``u_bank_l2.u_macro/addr_in[3]``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        7.3   15%
cells                       73.0  146%
data path                   80.3  161%
bank hold                   50.0  100%
clock skew and uncertainty  3.7
slack                       26.6
==========================  ====  =============

L3, from ``u_shuffle.bank_l3_addr_q[5]$_DFF_P_/QN`` to ``u_bank_l3.u_macro/addr_in[5]``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        6.3   13%
cells                       78.6  157%
data path                   84.9  170%
bank hold                   50.0  100%
clock skew and uncertainty  -1.6
slack                       36.5
==========================  ====  =============

P0, from ``u_shuffle.bank_p0_wdata_q[57]$_SDFF_PP0_/QN`` to ``u_bank_p0.u_macro/wd_in[57]``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        4.2   8%
cells                       75.8  152%
data path                   80.0  160%
bank hold                   50.0  100%
clock skew and uncertainty  6.8
slack                       23.1
==========================  ====  =============

P1, from ``u_shuffle.bank_p1_wdata_q[43]$_DFF_P_/QN`` to ``u_bank_p1.u_macro/wd_in[43]``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        5.8   12%
cells                       84.9  170%
data path                   90.7  181%
bank hold                   50.0  100%
clock skew and uncertainty  15.7
slack                       25.0
==========================  ====  =============

F0, from ``u_shuffle.bank_f0_addr_q[7]$_DFF_P_/QN`` to ``u_bank_f0.u_macro/addr_in[7]``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        6.3   13%
cells                       65.5  131%
data path                   71.8  144%
bank hold                   50.0  100%
clock skew and uncertainty  -4.7
slack                       26.5
==========================  ====  =============

F1, from ``u_shuffle.bank_f1_we_q$_SDFF_PP0_/QN`` to ``u_bank_f1.u_macro/we_in``.

==========================  ====  =============
part                        ps    share of hold
==========================  ====  =============
wire                        5.6   11%
cells                       92.9  186%
data path                   98.5  197%
bank hold                   50.0  100%
clock skew and uncertainty  9.3
slack                       39.2
==========================  ====  =============
