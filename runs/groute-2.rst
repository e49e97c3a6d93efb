groute-2: global route with the ways turned
===========================================

The global-route stage of ``release-1`` (f93b9ac, RTL a841575) on the tree
of ``cts-2``. Layers M2 to M7, adjustments 0.50, 0.30, 0.25 and 0.15 on M2,
M3, M4 and M5 to M7, as in groute-1.

::

    [INFO GRT-0018] Total wirelength: 956933 um
    route: global route overflow in 0 gcells
    route: global route: SS setup worst slack -63.4 ps, total negative slack -5407.6 ps
    route: global route: FF hold worst slack -2.2 ps, total negative slack -12.3 ps
    [INFO RSZ-0040] Inserted 88 buffers.
    [INFO RSZ-0051] Resized 118 instances: 40 up, 0 up match, 0 down, 78 VT
    route: repaired: SS setup worst slack -4.8 ps, total negative slack -10.4 ps
    route: repaired: SS hold worst slack 14.4 ps, total negative slack 0.0 ps
    route: repaired: FF hold worst slack -27.7 ps, total negative slack -301.6 ps
    route: global route and repair 1031 s

=====  ========  ==========
Layer  Usage     Overflow
=====  ========  ==========
M2     31.77%    0
M3     34.46%    0
M4     27.72%    0
M5     19.02%    0
M6     6.95%     0
M7     2.36%     0
=====  ========  ==========

No overflow anywhere, as in groute-1, although the request nets now leave
each pair at the mouth and the read data nets at the top of the pin edge.
The wire is 956,933 um against 883,343 um in groute-1 (+8%), the read data
running 44 to 84 um up the channel or over the pair.

Hold at FF before the stage's repair is -2.2 ps, against -36.3 ps in
groute-1, where the ways were clocked about 150 ps late. The setup repair
(40 cells up, 78 to a faster flavour) then left -27.7 ps, TNS -301.6 ps.
The worst is a shift path: ``u_table.bank_entry[23]`` QN straight into the
SI of ``delta_data[110]``, clocked 264.1 and 338.2 ps at FF, 74 ps apart;
the next forty are -2.9 to -9.5 ps at the D and SI pins of the output FIFO
and the delta register, at the far end of the ``clk`` tree (a
``report_checks -path_delay min`` of the stage's database). They are left
to the routed ECO stage.
