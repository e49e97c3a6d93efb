ir-1, ir-2: the grid redrawn from the macros' currents
=====================================================

Sign-off's ``ir`` check on release-1 found 23.1% on VDD and 22.7% on VSS,
161 mV at the register files' supply nodes. Its script loads each register
file with 6.8 mW and each way with 5.6 mW, and feeds each rail at its M7
pin shapes. Over a register file the old grid had three M5-M6 vias and no
M7 strap: the M7 straps at 21.6 um that would have crossed it were cut at
the channel between the facing register files, since the channels were kept
clear on M5 to M7.

The new grid (plan, Power grid) gives each SRAM its own M5 straps at 2.7 um
and M6 straps at 5.4 um, sets the core's M6 and M7 to 10.8 um and keeps
only M5 out of the channels. Both trials drew the grid with ``flow/pdn.tcl``
(``PDN_RIPUP=1``) over the routed database of release-1 and ran sign-off's
check alone on it::

    signoff run signoff/dcr_engine.toml --only ir --out OUT -D flow=TRIAL

The grid then overlaps signal wires, which the IR analysis does not see,
so the figures judge the grid only. The full build with the grid is the
closing run.

ir-1, macro halo 1.0 um::

    fail drop/VSS: 3.0984 % (at most 3), 21.7 mV at _107757_ (119.583, 93.42)
    VDD: Worstcase IR drop: 1.53e-02 V, Percentage drop : 2.19 %

The VSS worst lay along the last rail under the macro row. The core's M5
straps stopped at y = 92.903 um, one rail short, because reaching the rail
at 93.42 um needed 3 nm of the macro grid's 1 um halo, so that rail was fed
sideways from the row ends. The register files had dropped to 9.7 mV.

ir-2, macro halo 0.5 um::

    VDD: Worstcase IR drop: 1.54e-02 V, Percentage drop : 2.20 %
    VSS: Worstcase IR drop: 1.46e-02 V, Percentage drop : 2.09 %

=====================  ==========  ==========  ==========
Figure (VDD / VSS)     release-1   ir-1        ir-2
=====================  ==========  ==========  ==========
check                  23.1/22.7%  2.19/3.10%  2.20/2.09%
register files         161/159 mV  9.7/8.0 mV  9.7/8.0 mV
ways, worst            28 mV       1.6/1.7 mV  1.5/1.5 mV
cells, median          5.9 mV      1.5/1.5 mV  1.5/1.5 mV
cells, 99th pct        39.1 mV     4.5/4.8 mV  4.5/4.6 mV
cells, worst           58.4 mV     15.3/21.7   15.4/14.6
=====================  ==========  ==========  ==========

The worst cells in ir-2 are clock buffers at x = 251 um, at the row ends
west of ``u_reserved_sell``. Cell figures are from the check's voltage
files, with the macros' nodes taken apart. Not checked here: DRC of the new
grid and its effect on routing, which the closing run measures.
