Placement of the three-channel netlist
======================================

The three-channel netlist (82,417 cells) was placed on an outline of
155.7 x 249.2 um (1.601) with three bands of 71.55 um, channel 0 at the north,
and a 19.4 um group for channel 3's pins between band 2 and the south strip.

The first placement gave a worst setup slack of -71.5 ps at SS. The worst path
ran from ``g_slice[1].u_slice.u_regs.req_addr[8]`` to ``rsp_rdata_south[0]``
through RVT cells with slews up to 172 ps. No cell was RVT after the
floorplan, but the placer's timing-driven sizing had moved 71,172 cells to RVT
on slack estimated before the scan chains were stitched. RVT was then barred
through placement and left for a swap by slack after routing.

=======================  ==================  ==================
Check                    RVT allowed         RVT barred
=======================  ==================  ==================
func setup at SS         -71.5 ps            +9.8 ps, TNS 0
func hold at FF          +0.1 ps             -10.3 ps, TNS -503.7 ps
shift setup at SS        not recorded        +624.9 ps
Utilization              not recorded        57.1%
=======================  ==================  ==================

The placed report (``build/flow/placed/summary_func.txt``) gives:

.. code-block:: text

   func slow setup: worst slack 9.8 ps, total negative slack 0.0 ps
     g_slice[0].u_slice.u_regs.req_addr[5]$_DFF_P_/QN             g_slice[0].u_slice.u_regs.rsp_rdata_south[6]$_SDFF_PP0_/D         9.8
     g_slice[1].u_slice.u_regs.g_counter[5].u_counter.low[2]$_SDFFE_PP0P_/QN g_slice[1].u_slice.u_regs.g_counter[5].u_counter.carry$_SDFF_PP0_/D     13.5
     g_slice[1].u_slice.u_regs.g_counter[4].u_counter.low[0]$_SDFFE_PP0P_/QN g_slice[1].u_slice.u_regs.g_counter[4].u_counter.carry$_SDFF_PP0_/D     20.0
     g_slice[2].u_slice.u_regs.g_counter[2].u_counter.low[0]$_SDFFE_PP0P_/QN g_slice[2].u_slice.u_regs.g_counter[2].u_counter.carry$_SDFF_PP0_/D     24.9
     g_slice[0].u_slice.u_regs.g_counter[4].u_counter.low[0]$_SDFFE_PP0P_/QN g_slice[0].u_slice.u_regs.g_counter[4].u_counter.carry$_SDFF_PP0_/D     25.3
   func fast hold: worst slack -10.3 ps, total negative slack -503.7 ps
     g_slice[0].u_slice.u_demapper.wr_data[113]$_DFF_P_/QN        g_slice[0].u_slice.u_store.g_bank[0].g_macro[1].u_ram.u_macro/wdata_in[49]    -10.3
     g_slice[1].u_slice.u_demapper.wr_data[99]$_DFF_P_/QN         g_slice[1].u_slice.u_store.g_bank[0].g_macro[1].u_ram.u_macro/wdata_in[35]     -7.9
     g_slice[0].u_slice.u_demapper.wr_data[1]$_DFF_P_/QN          g_slice[0].u_slice.u_store.g_bank[0].g_macro[0].u_ram.u_macro/wdata_in[1]     -7.5

The worst setup paths now end in the slice registers' read-data mux and the
carry register of the 48-bit counters, 9.8 to 25.3 ps of slack. Every hold miss
runs from the demapper's write-data registers into the macros' ``wdata_in``
pins, with ideal clocks; the RVT cells had only hidden it. It is left to the
hold repair after the clock tree.

The placed netlist was proved equal to the RTL (15 s), and the early sign-off
of the placed DEF passed its lock, placement, exceptions, constrained and sdc
checks. Global-route overflow was not measured on this placement.
