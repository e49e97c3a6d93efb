Runs
====

Every run of the flow that decided something, newest last. Timing is the
slow corner (SS, 0.63 V, 100 C) in ``func`` with 5% OCV, 10% on the SRAMs'
typical views and 33 ps of setup uncertainty, with ideal clocks and
estimated wires, as the placement stage reports it. Hold, overflow and DRC
are not measured before the clock tree and routing. Area is the standard
cell area without taps.

================  =======  =====  ========  ========  =====  ========  ======  ======  =====
Run               RTL      Stage  WNS (ps)  TNS (ps)  Hold   Overflow  DRC     Cells   Area
================  =======  =====  ========  ========  =====  ========  ======  ======  =====
place-1           d3a857d  place  -139.8    -5,885.5  n/m    n/m       n/m     60,095  9,489
place-2           54cb96a  place  -63.7     -100.6    n/m    n/m       n/m     64,216  9,605
floorplan-narrow  20eeec4  floor  n/a       n/a       n/a    n/a       n/a     21      0
place-3           a841575  place  +1.6      0.0       n/m    n/m       n/m     64,983  9,672
cts-1             a841575  cts    +1.6      0.0       +2.2   n/m       n/m     81,006  n/m
groute-1          a841575  grt    -62.9     -8,009.8  -36.3  0         n/m     81,006  n/m
route-1           a841575  grt    -1.3      -1.6      -33.2  0         20,186  n/m     n/m
place-4           a841575  place  +0.1      0.0       n/m    n/m       n/m     64,423  9,550
cts-2             a841575  cts    -0.4      -0.4      +5.8   n/m       n/m     77,639  n/m
groute-2          a841575  grt    -4.8      -10.4     -27.7  0         n/m     n/m     n/m
route-2           a841575  route  -22.7     -132.2    -25.9  0         0       n/m     n/m
release-1         a841575  final  +6.8      0.0       -26.6  0         0       77,738  10,867
rtl-1             a841575  synth  n/m       n/m       n/m    n/m       n/m     61,650  8,359
ir-1              a841575  final  n/a       n/a       n/a    n/a       n/a     n/a     n/a
ir-2              a841575  final  n/a       n/a       n/a    n/a       n/a     n/a     n/a
cts-3             a841575  cts    -1.3      -5.9      -2.2   n/m       n/m     n/m     n/m
groute-3          a841575  grt    -1.2      -2.2      +4.0   0         n/m     n/m     n/m
release-2         a841575  final  +2.7      0.0       -16.0  0         0       69,439  n/m
release-3         a841575  eco    n/m       n/m       n/m    n/m       n/m     n/m     n/m
release-4         a841575  final  +2.7      0.0       -1.2   0         0       69,561  n/m
groute-4          a841575  grt    -49.3     -105.5    +8.0   0         n/m     n/m     n/m
groute-5          a841575  grt    -49.3     -68.5     +8.0   0         n/m     n/m     n/m
corr-1            a841575  route  -39.4     -298.6    -9.4   0         0       n/m     n/m
eco-1             a841575  eco    +7.6      0.0       +4.0   0         0       n/m     n/m
release-5         a841575  final  +2.7      0.0       +3.3   0         0       70,192  n/m
tree-A            a841575  cts    n/m       n/m       n/m    n/m       n/m     n/m     n/m
tree-C            a841575  cts    +0.5      0.0       +0.1   n/m       n/m     n/m     n/m
tree-C (groute)   a841575  grt    -3.3      -3.3      +8.0   0         n/m     n/m     n/m
tree-F            a841575  cts    n/m       n/m       n/m    n/m       n/m     n/m     n/m
tree-G            a841575  cts    +1.1      0.0       +0.0   n/m       n/m     n/m     n/m
tree-G (groute)   a841575  grt    -67.9     -3,162.3  -7.3   1         n/m     n/m     n/m
tree-H            a841575  cts    +1.1      0.0       +0.2   n/m       n/m     n/m     n/m
tree-H (groute)   a841575  grt    -46.6     -2,241.9  -8.8   0         n/m     n/m     n/m
release-6         a841575  eco    +5.7      0.0       -15.8  0         0       n/m     n/m
eco-2             a841575  eco    n/m       n/m       n/m    n/m       n/m     n/m     n/m
release-7         a841575  final  +12.7     0.0       +5.8   0         1       n/m     n/m
gr-7              a841575  final  +12.7     0.0       +5.8   0         n/m     n/m     n/m
release-8         a841575  final  +9.1      0.0       +4.5   0         0       68,805  n/m
gr-8              a841575  final  +9.1      0.0       +5.8   0         n/m     n/m     n/m
tree-I            a841575  cts    +1.8      0.0       +0.0   n/m       n/m     n/m     n/m
tree-I (groute)   a841575  grt    -56.9     -2,768.2  -13.8  2         n/m     n/m     n/m
tree-J            a841575  cts    +1.4      0.0       +0.1   n/m       n/m     n/m     n/m
tree-J (groute)   a841575  grt    -54.2     -2,636.3  -8.4   2         n/m     n/m     n/m
rebuild-1.1       a841575  final  +2.7      0.0       +3.3   0         n/m     n/m     n/m
clock-eco-1       a841575  route  -6.4      -6.4      -10.5  n/m       n/m     n/m     n/m
clock-eco-2       a841575  final  +9.1      0.0       +5.8   0         n/m     n/m     n/m
clock-eco-3       a841575  route  +1.9      0.0       -13.0  n/m       1,384   n/m     n/m
release-9         5eaaf3c  final  +7.8      0.0       +3.3   0         0       68,992  n/m
ir-3              5eaaf3c  final  n/a       n/a       n/a    n/a       n/a     n/a     n/a
release-10        5eaaf3c  final  +18.6     0.0       +3.2   0         0       69,096  n/m
release-11        5a953ca  final  +9.8      0.0       +5.1   0         0       70,523  n/m
================  =======  =====  ========  ========  =====  ========  ======  ======  =====

n/m: not measured at this stage. floorplan-narrow is the sizing check on a
macro-only netlist, which stopped as it must (core 304.07 um against a
339.80 um row). Cell counts include the 3,402 taps
(3,502 in place-1). Hold is the fast corner's worst slack; from cts-1 on
timing has propagated clocks, and groute-1 has global-route parasitics before
its repair. Records: ``place-1.rst``, ``place-2.rst``,
``floorplan-narrow.rst``, ``place-3.rst``, ``cts-1.rst``, ``groute-1.rst``,
``route-1.rst`` (global route and setup repair; detailed routing stopped
after its first pass, whose 20,186 markers are the DRC column).

From place-4 on, the rows are stages of the release run ``release-1``: a
clean clone of f93b9ac with ``make signoff``, the order-table ways turned
upside down (``cts-2.rst``, ``groute-2.rst``, ``release-1.rst``). Its
groute-2 row is after the stage's repair; route-2 is the routed database
on extracted parasitics before the ECO, and the release-1 row is
sign-off's own figures on the final database (hold at FF).

rtl-1 is synthesis alone, with the register arrays mapped to flops before
the memory passes (``rtl-1.rst``). Its cells and area are the standard
cells of the synthesised netlist, against 62,137 cells and 8,418 um2 from
the earlier script. Sign-off's ``rtl`` check, on that netlist linked into
an unplaced database, matches every register and ``ce_in`` pin.

ir-1 and ir-2 are sign-off's ``ir`` check alone on release-1's routed
database with the new grid drawn over it (``ir-1.rst``): 2.19% and 3.10%
with a macro halo of 1 um, 2.20% and 2.09% (VDD and VSS) with 0.5 um.

cts-3 is trial b of ``cts-3.rst`` (chains ordered by the tree, mouth
buffers on their own drivers), and groute-3 the global route of trial a
with hold repaired on its parasitics (``groute-3.rst``), both on
release-1's placement. Hold is at FF after each stage's repair.

release-2 is one ``make signoff`` from a clean clone of 437647f
(``release-2.rst``), with sign-off's own figures: hold is the worst of SS,
TT and FF (-16.0 ps at SS on a port path, -7.9 ps at FF).

release-3 is the routed ECO with delay cells on release-2's routed
database (``release-3.rst``); its router stopped at DRT-1231 and nothing
after the ECO ran.

release-4 is the routed ECO with delay cells where hold misses, on
release-2's routed database (``release-4.rst``); its figures are sign-off's
``slack`` check alone on the final database.

groute-4 and groute-5 are the global-route stage with larger hold margins
for SRAM inputs and port paths, and for SRAM inputs alone (``groute-4.rst``,
``groute-5.rst``); hold is the worst of SS, TT and FF after the repair.
corr-1 is groute-4's routed database timed by the flow and by sign-off's
``slack`` check (``corr-1.rst``), with sign-off's figures; eco-1 the routed
ECO on it (``eco-1.rst``), with the flow's figures (sign-off's ``slack``:
setup +10.3 ps, hold +4.0 ps).

release-5 is one ``make signoff`` from a clean clone of bb970a3
(``release-5.rst``), with sign-off's own figures: SIGNOFF PASS, hold the
worst of SS, TT and FF (+3.3 ps at FF); it is release 1.1.

The tree rows are the trials of release 1.2's clock tree on release 1.1's
placement (``tree-A.rst``, ``tree-C.rst``, ``tree-F.rst``,
``tree-G.rst``). tree-A and tree-F are the tree builder's flavours and
the balance alone on a saved tree database, measured by
``scripts/clock_groups.tcl``; the others are the tree stage after its
repair (hold at FF) and global route before its repair (tree-G stopped
there on one gcell of overflow, tree-H was stopped by hand once it had
routed without overflow), except tree-C's global-route row, which is after
the repair.

release-6 is the closing ``make signoff`` of release 1.2 from a clean clone
of 464275d (``release-6.rst``), whose row gives the routed database on
extraction before the ECO (hold at FF); it stopped in the ECO. eco-2 is
the changed ECO on a copy of its routed database, stopped by hand while
routing its second attempt (same record).
release-7 is the closing ``make signoff`` of 23b42c1 (``release-7.rst``):
SIGNOFF FAIL on one M5 spacing marker left by the routed ECO; its DRC
column is sign-off's ``routing`` count. gr-7 is the second build of the
same commit, whose stage lines and stage databases repeat release-7's.
release-8 is the closing ``make signoff`` of release 1.2 (``release-8.rst``,
``release-1.2.rst``): built to detailed route at 3ce7f80 and from the
routed ECO on at e5299b4, SIGNOFF PASS with 27 checks and 29 under
``--release``. Its first ECO, at 5b98f04, repeated release-7's router
markers and was stopped. gr-8 is the second build of release 1.2 from a clean clone, whose stage
lines and databases repeat release-8's from placement to the final
database; its hold column is the flow's own figure at FF, since sign-off
did not run on it.

tree-I and tree-J lead the port registers' leaf groups at the tree stage
of release-8's placement, by one coarse pad and by the registers' mean
(``tree-I.rst``). Their global-route rows are before the stage's repair,
which did not run: both stopped on 2 gcells of overflow. rebuild-1.1 is
``make finish`` from a clean clone of release 1.1's commit, bb970a3, at
its thread counts, whose stage lines from the tree stage to the routed
ECO equal release-5's; its hold column is the flow's own figure at FF
after the ECO. Sign-off's ``power`` check on it gives release 1.1's power
by group (``rebuild-1.1.rst``).

clock-eco-1 to clock-eco-3 are probes on release-8's routed and final
databases of a tree balance on extracted parasitics (``clock-eco.rst``):
pads in rounds without a new extraction, stopped (its row is the timing
with the pads unrouted); tree buffers swapped between flavours on the
final database, which left the skew at 42.6 / 27.4 / 24.0 ps; and one
routed and extracted round of 188 pads, whose route ended with 1,384
markers and whose skew rose to 50.2 / 32.3 / 27.9 ps (its row is that
round's extraction).

release-9 is the first closing run of release 1.3, with the mended parking
buffer (RTL 5eaaf3c). Its global route stopped once on the project's gate
on two gcells that the router's congestion report listed while its final
table gave 0 overflow on every layer, and went on from 70db043, which
reads the router's own verdict. Its sign-off failed on three repair
buffers that the tree stage's scan stitch left undriven (``release-9.rst``);
the hold column is sign-off's at FF. ir-3 judged the static IR drop on its
final database, fed at the strap ends, with the release grid and two
heavier ones (``ir-3.rst``). release-10 is the closing run of release 1.3
(``release-10.rst``, ``release-1.3.rst``).

release-11 is the closing run of release 1.4, with the held expiry (RTL
5a953ca). Its routed ECO left 18 router markers, which a new stage after it
routed away, and the hold column is sign-off's at FF (``release-11.rst``,
``release-1.4.rst``).
