tree-G and tree-H: the ways' drivers and the clk_ctl balance
============================================================

Two tree stages in their own folders at 8 threads, on the placement and
scan stages of ``tree-C`` (the same scripts as the release), both with the
balance of ``tree-F``. ``tree-G`` hung the ways' mouth drivers five levels
above the leaf's driver, aiming for 50 ps of lead at FF, and balanced
``clk_ctl`` at SS; ``tree-H`` hangs them two levels up with an aim of
30 ps at FF, and balances ``clk_ctl`` at FF. The tree stage::

    tree-G  cts: 20 macro clock buffers at the channel mouths, fed by 3 drivers
            cts: 627 clock pads
            cts: clk_ctl 5.4 ps early at SS after 9 buffers, 24.1 ps a buffer
            cts: before repair: FF hold worst slack -40.6 ps, total negative slack -38319.2 ps
            cts: clk     SS insertion 405.1 ps (388.4 to 419.7), skew 31.4 ps over 11724 registers
            cts: clk     TT insertion 310.7 ps (301.7 to 320.9), skew 19.1 ps over 11724 registers
            cts: clk     FF insertion 257.9 ps (248.0 to 265.4), skew 17.3 ps over 11724 registers
            cts: clk_ctl FF insertion 233.8 ps (229.1 to 235.9), skew 6.9 ps over 100 registers
            hold_buffers: flop_d 186 flop_si 21 sram_input 1966 output_port 0 other 0 mixed 6 unexpected 0 total 2179

    tree-H  cts: 20 macro clock buffers at the channel mouths, fed by 6 drivers
            cts: 606 clock pads
            cts: clk_ctl -2.7 ps early at FF after 11 buffers, 14.1 ps a buffer
            cts: before repair: FF hold worst slack -27.2 ps, total negative slack -2073.8 ps
            cts: clk     SS insertion 405.0 ps (388.4 to 421.0), skew 32.6 ps over 11724 registers
            cts: clk     TT insertion 310.7 ps (301.6 to 320.9), skew 19.3 ps over 11724 registers
            cts: clk     FF insertion 258.0 ps (248.0 to 266.0), skew 18.0 ps over 11724 registers
            cts: clk_ctl SS insertion 451.6 ps (443.2 to 454.2), skew 11.1 ps over 100 registers
            cts: clk_ctl FF insertion 262.5 ps (257.7 to 264.5), skew 6.9 ps over 100 registers
            hold_buffers: flop_d 173 flop_si 18 sram_input 0 output_port 0 other 0 mixed 3 unexpected 0 total 194

Five levels up, three drivers served all sixteen ways over long trunks,
and the ways came from 30 ps before to 17 ps after the registers' mean at
TT (281 to 328 ps against 310.7 ps), most of them after it: 1,966 hold
cells at the SRAM inputs after the tree. The global
route of ``tree-G`` stopped on one gcell of horizontal overflow at
(226.9, 85.5) um, under bank 5's mouth, among whose nets were the first
macro trunk and its leaf (``7_congestion.rpt``). Two levels up, six
drivers, every SRAM input holds after the tree without a hold cell.

Struck at SS, the ``clk_ctl`` balance left ``clk_ctl`` 24 ps early at FF,
and its crossings into ``clk`` made most of the 38,319 ps of negative hold
slack at FF before repair. Struck at FF, the negative hold slack at FF
before repair is 2,074 ps, and ``clk_ctl`` comes 46.6 ps late at SS, which
the crossings' setup at SS must carry.

Hold cells in front of flop D pins after the tree of ``tree-H``, by the
worst hold path of each endpoint (a scratch script on the database)::

    dclass: 366 D endpoints behind hold cells
    dclass: port clk->clk 225
    dclass: reg clk->clk 107
    dclass: port clk_ctl->clk_ctl 27
    dclass: reg clk_ctl->clk_ctl 2
    dclass: reg clk->clk_ctl 4

Most are paths from input ports, whose minimum input delay of 0 counts
from the register nearest the ``clk`` mean: the balance brings most
registers to the latest groups, a few ps after the mean, so a port path
into them needs more than its input buffer to hold.

The tree of ``tree-H`` is the release's.
