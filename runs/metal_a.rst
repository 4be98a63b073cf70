Metal-only stepping: mapping onto the spares and timing
=======================================================

The stepping ``bermuda_l1d_eco_metal`` makes the ECO revision's function (``eco/rtl.patch``) on
the routed base by rewiring spare cells alone: no cell is added, removed, moved or resized, and
only the nets that the change touches are routed again (``eco/metal_patch.tcl``, ``make
metal-flow``). This record gives the mapping, the spares it needs against what the base holds,
and the timing on extracted wires, for layout G's four clusters and layout H's spare groups
(``closure_h.rst``). Each run is the stage on the routed base at 3 to 8 threads, in a scratch
worktree; the logs are not kept in the repository.

The change
----------

The ECO revision gives the port without priority the loss of a contested way and toggles the
priority flop ``port1_first`` after each contest. On the routed netlist, port 0's prediction of
each way (``hit0``) is found by simulation, as the all-layer ECO does, and its loads that reach
the grant, enable and address logic move to a new net that carries
``hit0 & ~(hit1 & port1_first)``. The mapping uses only the kinds that a spare group holds:

=========================================== ================================ =====================
function                                    gates                            per change
=========================================== ================================ =====================
grant, true form                            AOI21(hit1, p, ~hit0)            1 a way with such loads
grant, complement                           OAI21(~hit1, ~p, hit0)           1 a way with such loads
missing polarity of hit0 or hit1            INV                              where the base has none
both ports predict the way                  NOR2(~hit0, ~hit1)               8
two ways contested, not busy                AOI22                            4
four ways contested                         NAND2                            2
contest in reset, p in reset                OAI21(half0, half1, reset_n),    1 + 1
                                            NAND2(p, reset_n)
next state                                  XOR2                             1
p from the flop's QN                        INV                              1
priority flop                               spare scan flop, into a chain    1
=========================================== ================================ =====================

On layout H's netlist that is 39 gates (11 INV, 8 NOR2, 7 OAI21, 5 AOI21, 4 AOI22, 3 NAND2 and
one XOR2) and one flop, each taken nearest the loads that it serves within 30 um (Manhattan). The
grant gates are taken first, since they lie on the U stage, then the inverters, then the contest
logic.

Runs
----

==== ================================================ ========== ============ ========= =========
#    Base and change                                  mapped     setup, ps    hold, ps  result
==== ================================================ ========== ============ ========= =========
m1   layout G, four clusters of 12 gates               15 of 39   n/a          n/a       short
m2   layout H trial, 73 groups (one a 120 um2)         36 of 40   n/a          n/a       short
m3   layout H, 109 groups (one a 80 um2)               39 of 39   -110.0       +15.1     short
m4   m3, two gates fewer on the contest path           39 of 39   -104.4       +15.1     best
m5   m4, spares chosen between driver and loads        39 of 39   -148.2       n/a       rejected
==== ================================================ ========== ============ ========= =========

Setup is at SS on extracted wires after detailed routing, hold at FF, both from the stage's own
report; m5 is the routed estimate. Each change's global routes had no overflow and detailed
routing ended with no violation; m1 and m2 stop before any route.

m1: layout G's clusters
-----------------------

Layout G holds 48 spare gates in four clusters of 12 (three NAND2, two NOR2, two inverters,
AOI22, OAI21, AND2, OR2 and XOR2) and a flop each, 10 um north and south and 28 um west and east
of the core centre. The way select lies at (79.3, 146.7) um, 16 um from cluster 0 and 36 um from
cluster 1; the clusters west and east are over 50 um away. The mapping took 15 gates and left 24:

======== ======= ============== ===========================
kind     needed  layout G holds mapped within 30 um
======== ======= ============== ===========================
INV      11      8              4
AOI21    5       0              1 (as an AOI22)
AOI22    4       4              3
OAI21    7       4              2
NOR2     8       8              3
NAND2    3       12             1
XOR2     1       4              1
buffer   0 to 29 0              0
======== ======= ============== ===========================

The spares that were mapped lie 21.8 to 29.1 um from their loads, apart from the four beside the
flop. Even with no bound on reach the kinds fall short (AOI21 and AOI22 nine against four, OAI21
seven against four, INV eleven against eight), and no cluster holds a buffer, while the all-layer
ECO on layout G needed 27 buffers and 21 resized cells to close its -85.5 ps before repair
(``closure_g.rst``). So layout G cannot take the change in metal, and the base gets a spare plan
(``closure_h.rst``, ``doc/plan.rst``).

m2 to m4: layout H's groups
---------------------------

With one group of 20 gates for each 120 um2 of logic (73 groups), the nearest group lay 8 um from
the way select and the next two 26 um away; four gates (two OAI21, an AOI22 and a NOR2) found no
spare within 30 um (its netlist needed 40 gates). At one group for each 80 um2 (109 groups,
layout H) every gate was mapped, from five groups 21 to 32 um around the way select and one 34 um
south of it. The way select sits
between the two tag-macro columns, where the logic is thinner than its surroundings, so no
group's centre falls inside it.

m3's worst path ran from the microtags through the compare into the contest tree and the flop:

::

   1166.7 v _055190_/Y (INVx3_ASAP7_75t_L)          hit0 of way 1, complement
   1218.4 ^ spare_78_gate7/Y (NOR2x1_ASAP7_75t_L)    both ports
   1273.5 v spare_65_gate15/Y (AOI22x1_ASAP7_75t_L)  ways 0 and 1
   1373.2 ^ spare_75_gate5/Y (NAND2x1_ASAP7_75t_L)   four ways
   1431.7 v spare_50_gate6/Y (NOR2x1_ASAP7_75t_L)
   1481.2 v spare_65_gate16/Y (XOR2x1_ASAP7_75t_L)
   1512.2 ^ spare_50_gate8/Y (NOR2x1_ASAP7_75t_L)    reset
   -110.0   slack at spare_65_flop0/D

The compare's result reaches the way select 837 ps after the launching clock, so six gates with
spans of 15 to 25 um between them do not fit in the 340 ps that are left. m4 folds the reset into
the tree's last gate and into the flop's own term, so that the contest passes only an OAI21 and
the XOR after the tree. The flop's path then met, and the worst path became the grant itself:

::

   1043.1 ^ remap12400/Y (AND4x2_ASAP7_75t_L)         hit0 of way 5, complement
   1109.0 v spare_65_gate1/Y (INVx1_ASAP7_75t_L)      hit0, 15.3 um away
   1173.8 ^ spare_77_gate12/Y (OAI21x1_ASAP7_75t_L)   grant complement, 20.6 um away
   1205.6 v _062187_/Y (INVx2_ASAP7_75t_L)            first moved load
   1425.0 ^ _063983_/Y (AO332x2_ASAP7_75t_R)
   -104.8   slack at g_way[5].u_data.u_ram/addr_in[1]

The U stage had at least +51.8 ps into the macros' address pins on layout H before the change. The inverter
and the OAI21, each an x1 gate driving 15 to 20 um, cost about 130 ps, and the detour about 25 ps
more. The misses add up to -7,454 ps, and the worst sixty are data or tag macro addresses and
enables behind the grants. m5 chose each grant gate's spare between the prediction's driver
and its loads, which gave the early ways nearer spares and the later ones farther: -148.2 ps at
the routed estimate, so m4's choice stays.

Hold on the new scan link (the priority flop's QN into the next flop of its chain, 1.4 um away)
was +79.7 ps at FF without a spare buffer, since the flop's QN also drives the grant gates' long
nets. The base layers were unchanged in every run (163,591 cells, fill included), and 79 nets were
routed again.

What is left
------------

The stepping meets every target but setup: its best figure is -104.4 ps at SS (m4). Its repair can
only rewire, and a spare buffer adds its own delay on a path that lacks 100 ps, so none was tried
on the grants. The cause is the U stage: the grant path keeps about 50 ps over the clock at SS, and
a gate put into it by metal alone, 15 to 25 um away, costs two to three times that. A stepping of
this change would need either spare gates within a few microns of each way's grant logic, which
no spread by logic density gives, or a base closed with about 150 ps kept on the grant paths.
