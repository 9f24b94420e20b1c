Clock tree with the tree builder's own macro tree
==================================================

The trial on the earlier placement (see the run record "Clock tree and routing
trial on an earlier placement") took the macros' clock pins off ``clk`` before
the tree and hung them on register leaves afterwards. Near the north band the
nearest free-running leaf was up to 130 um away, so the macros were clocked 83
to 168 ps after the registers and hold at the accumulator banks stayed 96 ps
short at FF.

On the placement of run place_head (the HEAD RTL, one accumulator lane) we
first ran the tree alone with the macro pins left on ``clk`` (run cts_probe,
three minutes on eight threads). The tree builder made a separate tree for the
23 macro clock pins and delayed it with a chain of BUFx16f cells to the
registers' insertion:

::

  [INFO CTS-0011]  Clock net "clk" for macros has 23 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 93.6 um.
  macro path u_coef_store.u_coef_bank0.u_ram/clk: clknet_leaf_4_clk ... delaynet_1_clk<-delaybuf_1_clk(BUFx16f_ASAP7_75t_L) ...

The script that moved the macro pins was dropped, and ``make cts`` then ran the
stock macro tree with setup and hold repair (run cts_head, ten minutes on four
threads). Figures from the stage log, estimated with the clock wires on M5 and
the macros' typical views under the 10% derate:

=====================================  =================  =================
Figure                                 trial (old RTL)    cts_head
=====================================  =================  =================
clk insertion mean SS / FF (ps)        427.7 / 251.4      465.9 / 280.9
clk register skew SS / FF (ps)         90.3 / 69.7        79.9 / 56.0
hclk register skew SS / FF (ps)        1.9 / 1.9          10.0 / 8.9
clk port registers from mean SS (ps)   -1.1 to +62.7      +3.4 to +20.2
port registers outside 30 ps           65                 0
macros from register mean SS (ps)      +4.5 to +163       -27.9 to +2.5
macros from register mean FF (ps)      +13 to +152        -8.6 to +14.0
hold buffers                           4,418              2,300
setup WNS / TNS at SS after repair     -674.0 / -1.16e6   -2.7 / -16.8
hold WNS at FF after repair (ps)       -95.6              0.0
=====================================  =================  =================

Before repair, setup at SS read -87.9 ps (TNS -2,803 ps), against -11.8 ps
after placement, because the register skew of 80 ps now enters every path.
Repair resized 570 cells (468 of them to SLVT) and left three endpoints short
by up to 2.7 ps, all from ``u_acc_bank_p1_s0_b`` into the solver's word
register. SLVT is 2.2% of the cells. The stage ends with 104,725 standard cells
and 46% utilisation.

What is not checked here: these figures rest on placement estimates and on the
macros' typical views. The tree was not built with any set_clock_latency or
useful skew, and the 80 ps register skew is the tree builder's.
