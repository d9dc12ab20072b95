Clock tree and the SRAM clock pins
==================================

The clock tree was built on the first placed database with the 22 SRAM clock
pins (12 ``clk``, 5 ``rclk``, 5 ``wclk``) taken off ``core_clk`` before the
tree builder ran and put back afterwards, so that the macros are not given a
tree of their own. Three ways of putting them back were tried.

In the first, each pin joined the nearest net below the root that drove more
than one pin. That was often a net high in the tree, and the bitmap macros
were clocked 540 ps ahead of the summary flops::

   150.49         network latency g_bitmap[1].u_bitmap_bank.u_sram.u_macro/rclk
          690.49 network latency u_summary_sel.summary[220]$_SDFF_PN0_/CLK
          540.00 skew

In the second, each pin joined the nearest leaf net that clocks scan flops.
The 25 fF clock pin and its wire then slowed that leaf, and a link macro came
out 530 ps after the earliest register. In the third, now in the flow, each
pin has a BUFx4 of its own, fed from the nearest leaf and placed 3 um from
the pin in the channel. The latest macro then sits at 601 ps::

   203.69         network latency u_summary_sel.forward_bit[3]$_DFF_P_/CLK
          601.45 network latency g_link[3].u_link_bank.u_sram.u_macro/clk
          397.76 skew

The spread is still wide, because the gated branches (the summary words and
the held words of each bank) sit behind ICGx1 cells and reach 600 to 690 ps,
while ungated flops near the root see about 200 ps. Hold at the macro inputs
then fails by up to 143 ps on 4,978 endpoints::

   [INFO RSZ-0046] Found 4978 endpoints with hold violations.
   0 | ... | -142.537 | -180743.875 | g_bank[7].u_cal_bank.g_macro[0].u_sram.u_macro/wd_in[186]

Full repair passes did not converge in the time available. Setup repair over
7,487 failing endpoints made 50 iterations in 4 minutes and took WNS from
-546 to -428 ps. Hold repair over 4,978 endpoints had printed no progress
after 4 minutes. Both passes are now held to 50 iterations, so that the flow
reaches a routed database, and the clock structure is the open item.

.. list-table::
   :header-rows: 1

   * - Way the macro clocks were put back
     - Macro latency in the skew report (ps)
     - Skew over core_clk (ps)
   * - nearest net with fanout
     - 150
     - 540
   * - nearest leaf, direct
     - 736
     - 532
   * - nearest leaf, own BUFx4
     - 601
     - 398

The next step is to balance the gated branches: a clock gate with a larger
drive (ICGx2 or more), or the gates cloned per leaf group, so that the gated
and free branches reach the same depth before the macros are hung on them.
