corr-1: the flow's timing against sign-off's on one routed database
===================================================================

groute-4's routed database (before any ECO), timed four ways:

* sign-off's ``slack`` check alone: ``signoff run signoff/dcr_engine.toml
  --only slack -D flow=FOLDER``, with the database as the folder's
  ``8_final.odb`` (one corner a session, its own extraction);
* ``scripts/hold_correlation.tcl``, which times the database as the flow
  does (SS, TT and FF in one session), on the flow's extraction
  (``flow/extract.tcl``) read for each corner or once, with the constraints
  read after the parasitics or before;
* the same on sign-off's own parasitics of each corner;
* the same with one corner alone in the session.

Sign-off's lines::

    fail setup/func/SS: -0.039369 ns (at least 0), u_table.g_bank[1].u_bank.drain_pointer[0]$_SDFFE_PN0P_/QN to u_table.g_bank[1].u_bank.u_way0.u_ram/addr_in[1]; 23 of 26226 endpoints miss, by 0.2991 ns in all
    fail hold/func/SS: -0.005358 ns (at least 0), u_table.g_bank[7].u_bank.buffer_entry[144]$_DFF_P_/QN to u_exposure.word[44]$_DFF_P_/SI; 1 of 26226 endpoints miss, by 0.005358 ns in all
    fail hold/func/TT: -0.00515 ns (at least 0), the same path; 1 of 26226 endpoints miss
    fail hold/func/FF: -0.009404 ns (at least 0), the same path; 1 of 26226 endpoints miss

The flow's (``hold_correlation:`` lines, worst slack)::

    each spef_first: SS setup -39.4, SS hold -5.4, TT hold -5.1, FF hold -9.4 ps
    each sdc_first:  SS setup -39.4, SS hold -5.4, TT hold -5.1, FF hold -9.4 ps
    once spef_first: SS setup -39.4, SS hold -5.4, TT hold -6.4, FF hold -10.0 ps
    once sdc_first:  SS setup -39.4, SS hold -5.4, TT hold -6.4, FF hold -10.0 ps
    sign-off's parasitics, each spef_first: SS setup -39.4, SS hold -5.4, TT hold -5.1, FF hold -9.4 ps
    SS alone -5.4, TT alone -5.1, FF alone -9.4 ps

Endpoint by endpoint (every endpoint within 40 ps of hold at a corner,
19,978 endpoint-corner pairs; ``scripts/hold_step`` and a count of the
differences):

=============================================  ===================================================
Comparison                                     Result
=============================================  ===================================================
own parasitics against sign-off's              equal on all 19,978 (largest difference 0.00 ps)
read once against read for each corner         TT: capture clock 5.3 ps later, data 6.3 ps later
                                               on average; FF: 10.3 and 11.5 ps; single
                                               endpoints up to 2.5 ps either way; 373 functional
                                               and 232 SRAM endpoints within 40 ps at FF read once
                                               are further away read for each corner
constraints before against after parasitics    port paths only: up to 2.3 ps at SS, 2.7 at TT,
                                               2.1 at FF (the port budgets' reference register
                                               is ``buffer_entry[280]`` before, ``[97]`` after)
three corners in a session against one         port paths only: 12, 39 and 153 at SS, TT and FF
                                               differ, by up to 0.54, 1.37 and 0.41 ps; each
                                               lone-corner session picks another reference
                                               register
=============================================  ===================================================

The ECO and final stages read the flow's extraction for each corner and
then the constraints, from commit aa39cdb on; the ECO's hold margin of
3 ps covers the last difference. The plan's section Extraction
correlation gives the reading.
