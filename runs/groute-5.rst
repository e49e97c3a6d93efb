groute-5: a larger hold margin for the SRAM inputs alone
========================================================

The global-route stage of groute-4 on the same tree database, with 15 ps
more at the SRAM inputs and nothing more on the port paths (a trial in its
own folder, 8 threads, beside groute-4's detailed route)::

    route: hold repair margin 15.0 ps more at 24 clock pins of class sram
    route: 1387 hold cells added at global route
    route: repaired: SS setup worst slack -49.3 ps, total negative slack -68.5 ps
    route: repaired: SS hold worst slack 11.9 ps, total negative slack 0.0 ps
    route: repaired: TT hold worst slack 13.3 ps, total negative slack 0.0 ps
    route: repaired: FF hold worst slack 8.0 ps, total negative slack 0.0 ps
    route: global route and repair 2616 s
    hold_buffers: total 3310 scan_link 194 functional_d 7 sram_input 3 chained 9 other 3097 delay_cells 3306

The worst setup at SS is the same -49.3 ps as with the port margin, so it
comes from the SRAM inputs' margin (the address paths); the port margin
adds -37 ps of total negative slack. It was not routed: groute-4's routed
database was at hand, with every port path at least 5.4 ps above hold on
extraction (run ``corr-1``) and its setup mended by the ECO's flavour swaps
(run ``eco-1``), and the closing run takes groute-4's stage.
