groute-4: larger hold margins for SRAM inputs and port paths at global route
============================================================================

A build of e553668's stages through the tree (``make route`` in the main
checkout; the stages before global route are release-2's, unchanged by
content), with the global-route stage of bb970a3: the constraints read
after the first global route's parasitics, and hold repaired with 8 ps of
margin, 15 ps more at the SRAM inputs and 10 ps more on the paths from
ports, set as a larger hold uncertainty on the capture clock pins of each
class for the repair alone. The stage's own lines::

    route: global route overflow in 0 gcells
    route: port budgets of clk_ctl count from u_control.high_copy[1]$_SDFF_PN0_/CLK
    route: port budgets of clk count from u_exposure.word[54]$_DFF_P_/CLK
    route: global route: SS setup worst slack -51.2 ps, total negative slack -4025.9 ps
    route: global route: FF hold worst slack -20.7 ps, total negative slack -648.4 ps
    route: setup repaired: SS setup worst slack -4.9 ps, total negative slack -18.3 ps
    route: setup repaired: SS hold worst slack -9.2 ps, total negative slack -25.8 ps
    route: setup repaired: TT hold worst slack -7.2 ps, total negative slack -25.9 ps
    route: setup repaired: FF hold worst slack -12.6 ps, total negative slack -507.0 ps
    route: hold repair margin 10.0 ps more at 399 clock pins of class port
    route: hold repair margin 15.0 ps more at 24 clock pins of class sram
    route: 1419 hold cells added at global route
    route: repaired: SS setup worst slack -49.3 ps, total negative slack -105.5 ps
    route: repaired: SS hold worst slack 11.9 ps, total negative slack 0.0 ps
    route: repaired: TT hold worst slack 13.3 ps, total negative slack 0.0 ps
    route: repaired: FF hold worst slack 8.0 ps, total negative slack 0.0 ps
    route: global route and repair 1800 s
    hold_buffers: total 3342 scan_link 196 functional_d 10 sram_input 3 chained 10 other 3123 delay_cells 3338
    route: 0 DRC violations after detailed route
    route: detailed route 2395 s

The hold repair cost setup at SS (-4.9 to -49.3 ps). A placement-estimate
reading of the database (``report_checks`` at SS) put an HB4 delay cell
(126 ps) between ``report_data[13]`` and its input buffer, on the way to
``report_head_slot[2]``, whose register is clocked 57 ps before the mean
arrival that the port budget counts from. On extraction (run ``corr-1``)
the worst setup path is ``u_table`` bank 1 ``drain_pointer[0]`` to way 0
``addr_in[1]``, -39.4 ps, with two HB4 cells on it, the last driving the
long wire to the address pin in 209 ps.

Global route to extraction (``scripts/hold_step`` on the stage's endpoint
dump and the routed database's in ``corr-1``), hold step in ps, negative
where hold was lost::

    corner class endpoints  mean_step  worst_step  p10_step
    SS     d            40       -0.8        -6.8      -4.7
    SS     port          1      -16.5       -16.5     -16.5
    SS     scan         67       -1.9       -33.6      -5.1
    TT     d           223       -0.3        -7.5      -4.3
    TT     port         30       -7.2       -22.7     -14.5
    TT     scan       1999       -1.0       -25.6      -2.1
    FF     d          2791        0.1       -10.2      -2.8
    FF     port        128       -3.4       -18.4      -8.1
    FF     scan      10754       -0.8       -20.6      -1.8
    FF     sram       1046       -7.9       -20.2     -11.4
    largest losses at SS:
      -33.6 scan  u_exposure.word[44]$_DFF_P_/SI 28.2 -> -5.4
      -16.5 port  u_table.g_bank[3].u_bank.buffer_entry[266]$_DFF_P_/SI 38.5 -> 22.0
    largest losses at FF:
      -20.6 scan  u_exposure.word[44]$_DFF_P_/SI 11.2 -> -9.4
      -20.2 sram  u_table.g_bank[0].u_bank.u_way1.u_ram/addr_in[5] 30.5 -> 10.3

The capture clock delay of ``u_exposure.word[44]`` fell from 527.8 to
477.2 ps at SS and from 316.9 to 285.2 ps at FF; the capture clock delays
of every endpoint fell by 30 to 50 ps from the estimate to extraction.
(The dump's last column is the clock's source latency, zero here, so the
tool's split into clock and data parts is not used.) The routed
database is the starting point of runs ``corr-1`` and ``eco-1``; a clean
build of bb970a3 repeats it (run ``release-5``).
