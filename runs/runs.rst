Runs
====

One line for each run that decided something. Times are in ps, areas in um2. Setup is at the
slow corner (SS) and hold at the fast corner (FF) unless noted. Figures that rest on the SRAMs'
typical-only timing views are estimates.

=== ============================ ============= ======== ===== ============ ======== ========= ==============
#   Run                          Stage reached WNS      TNS   Hold WNS     Overflow DRC       Area
=== ============================ ============= ======== ===== ============ ======== ========= ==============
1   16-entry micro-DTLB          synthesis     met [a]  n/a   n/a          n/a      n/a       21,192 [b]
2   8-entry micro-DTLB           synthesis     met [a]  n/a   n/a          n/a      n/a       20,679 [b]
3   first placement              placement     +56.0    0     -6.7 [c]     0        n/a       22,845 (61%)
4   layout A, whole sign-off     GDS           +12.3    0     -17.2 [d]    0        0         11,400 [e]
5   layout B, partial sign-off   GDS           +31.6    0     +1.7         0        0         not judged
6   layout C, whole sign-off     GDS           +32.5    0     -20.7        4        0         11,390 [e]
7   die 1.5:1, M7 10.8, new scan global route  -4.2     n/a   -4.1 [f]     27       n/a       n/a
8   routability with reserves    global route  -1.7     n/a   -9.1 [f]     18       n/a       n/a
9   west strip mouth blockages   global route  -15.4    n/a   -14.1 [f]    2        n/a       n/a
10  first layout D build [g]     GDS           +20.2    0     +10.8        2        0 [h]     equiv failed
11  scan tail fix, sign-off      GDS           +23.3    0     +13.1        0 [j]    0         11,105 [e]
12  both routes untimed [g]      GDS           -4.1     -4    +8.9         5        n/a       reverted
13  equal chains, sign-off       GDS           n/a [k]  n/a   n/a          4        n/a       not judged
14  layout D, sign-off           GDS           +24.7    0     +12.0        4        0         11,136 [e]
15  ECO on layout D, sign-off    GDS           +18.7    0     +11.3        n/a [l]  0         62.9%
16  scan order by nearest flop   GDS [g]       +10.5    0     +8.2         4 / 0    0 [h]     n/a
17  and untimed first route [g]  GDS           +27.3    0     +13.2        1 / 0    0 [h]     layout E
18  leaves of at most 20 um      global route  n/a      n/a   n/a          3        n/a       rejected
19  layout E, clean sign-off     GDS           +35.8    0     +13.3        1 / 0    0         11,170 [e]
20  ECO on layout E, sign-off    GDS           +28.0    0     +13.3        1 [m]    0         62.9%
21  microtag flops padded [n]    global route  -3.2     -15   +3.9 [f]     2/3/2    n/a       rejected
22  placement density 0.60       global route  +22.4    0     +3.9 [f]     3/10/0   n/a       rejected
23  tag groups 21.6 um apart     global route  -36.0    -713  -6.1 [f]     3/1/2    n/a       rejected
24  gated trunks, default rule   global route  +11.3    0     +3.1 [f]     1/0/0    n/a       layout F
25  channels soft-blocked [o]    global route  -56.4    -1163 -2.0 [f]     9/8/7    n/a       rejected
26  layout F, clean sign-off     GDS           +26.4    0     +14.1        1/0/0/0  0         11,174 [e]
27  ECO on layout F, sign-off    GDS           +18.8    0     +13.9        0/0      0         63.0%
28  M6 8.64 um over data macros  GDS [g]       +32.0    0     +14.9 [p]    0/0/0/4  0 [h]     kept
29  gather fence in the band [o] global route  -3.2     n/a   -2.0 [f]     4/4/93   n/a       rejected
30  hold margin 15 at global rt. GDS [g]       +39.3    0     +14.0 [p]    0/0/0/5  0 [h]     kept
31  macro clocks at global rt.   GDS [g]       +39.6    0     +15.1 [p]    0/0/0/0  0 [h]     layout G
32  layout G, clean sign-off     GDS           +51.8    0     +14.2        0/0/0/0  0         11,246 [e]
33  ECO on layout G, sign-off    GDS           +16.5    0     +14.1        0/0      0         63.2%
34  73 spare groups, own pins    GDS [g]       +48.5    0     +15.0 [p]    0/0/0/0  0 [h]     rejected
35  109 groups, layout G's pins  GDS [g]       +24.1    0     +15.1 [p]    0/0/0/0  0 [h]     layout H
36  groups on a Hilbert walk     GDS [g]       +26.1    0     +15.1 [p]    1 [r]    0 [h]     rejected
37  layout H, clean sign-off     GDS           +32.1    0     +12.9        0/0/0/0  0         11,611 [e]
38  ECO on layout H, sign-off    GDS           +18.7    0     +12.9        0/0      0         64.1%
39  900 MHz grade on layout H    GDS           +33.2    0     +13.0        0/0/0/0  0         11,395 [e]
40  metal stepping on layout G   mapping       n/a      n/a   n/a          n/a      n/a       15 of 39 gates
41  metal, 73 groups [q]         mapping       n/a      n/a   n/a          n/a      n/a       36 of 40 gates
42  metal, 109 groups [q]        GDS [g]       -110.0   n/a   +15.1 [p]    0/0      0 [h]     39 of 39 gates
43  metal, next state folded     GDS [g]       -104.4   -7454 +15.1 [p]    0/0      0 [h]     best
44  metal, spares nearer drivers global route  -148.2   n/a   n/a          0/0      n/a       rejected
45  metal stepping, sign-off     GDS           -75.1    -3055 +12.9        0/0      0         open
46  layout I, mended store pipe  GDS           +24.9    0     +14.9        1/0/0/0  0         11,410 [e]
47  ECO on layout I, sign-off    GDS           +24.2    0     +14.9        0/0      0         63.6%
48  900 MHz grade on layout I    GDS           +47.4    0     +13.4        0/0/0/0  0         11,468 [e]
49  metal stepping on layout I   GDS           -32.8    -61   +14.9        0/0      0         open
50  M5 straps from 1.62 um       GDS [g]       +34.0    0     +15.2 [p]    0/0/0/0  0 [h]     not taken
51  ECO on run 50                GDS [g]       +3.9     0     +15.2 [p]    0/0      0 [h]     194 points
52  run 50 again                 GDS [g]       +34.0    0     +15.2 [p]    0/0/0/0  0 [h]     repeats 50
53  ECO on run 52, new search    GDS [g]       +0.3     0     +15.2 [p]    1/0      0 [h]     0 points
54  stitcher test, M5 at 1.62    hold rep. [g] +23.2    0     +15.2 [p]    2/4/2    n/a       not taken
55  layout J, stitcher test      GDS           +15.4    0     +14.5        0/0/0/0  0         11,438 [e]
56  ECO on layout J, sign-off    GDS           +15.4    0     +14.5        0/0      0         63.7%
57  900 MHz grade on layout J    GDS           +47.4    0     +13.4        0/0/0/0  0         11,468 [e]
58  metal stepping on layout J   GDS           -20.1    -112  +14.5        0/0      0         open
=== ============================ ============= ======== ===== ============ ======== ========= ==============

[a] By the synthesis tool's own estimate of the layout at 1176 ps, with 5 ps (run 1) and 4 ps
(run 2) to spare. [b] Synthesized cell area with the 24 macros. [c] Ideal clocks, before the
clock tree. [d] Shift mode at SS, on the two resets into their synchronizers; func FF was -7.2.
[e] Standard-cell area without fill, taps or macros; utilization 63.6% (run 4) and 63.5% (run
6). [f] The flow's figure at global route after its repair, FF; the routed hold repair comes
later. [g] The flow's extracted figures after the routed hold repair; the sign-off figures are
in ``closure_d.rst`` and ``closure_e.rst``. [h] Router violations. [i] ``closure_d.rst``. [j]
Final route; the first, timing-driven route of the stage has 3 tracks. [k] Stopped on a slew
miss at two clock gates' SE pins, mended in the routed repair for run 14. Runs 11 and 14 passed
the whole sign-off; run 14 is layout D (utilization 62.8%). [l] Not recorded. An earlier note
said that the ECO's incremental route stops on any overflow; run 20 shows that it reports
overflow over the reserve in its log and goes on. [m] The ECO's incremental route, 1 track over
the reserve with free tracks. Overflow in runs 16 and 17 is first / final route. [n] From run 21
on, overflow is counted at every global route by the corrected check (``closure_f.rst``): first
route / update after repair / final route, and for run 26 the routed hold repair's update too;
for the ECO, its two updates. Counted so, layout E (runs 17 and 19) was 1/1/0/20 and its ECO
1/0. [o] On layout F, at 4 threads; the other runs at 8. [p] The flow's extracted FF figure
after the routed hold repair (``closure_g.rst``). [q] Runs 41 to 44 are the metal-only stepping of
the ECO on layout H's trial (run 34) and on layout H (``metal_a.rst``, m2 to m5); overflow is that
of the stepping's two global-route updates, and WNS the worst of its extracted wires at SS. From
run 35 on, overflow counts the third global route of the stage (after the macro clock cells)
where there is one. [r] 1 track at the stage's first route and both updates, 0 at the routed
hold repair's two. Run 45's WNS and TNS are the sign-off's. Runs 46 to 49 are the sign-offs of
layout I, the mended store pipe, and runs 50 and 51 a change judged on it (``closure_i.rst``);
the overflow of runs 46 and 50 is that of the first route, the update after repair, the update
after the macro clock cells and the routed hold repair's two updates. [s] Runs 52 to 54 are
changes judged for layout J and runs 55 to 58 the sign-offs of layout J (``closure_j.rst``); run
53 was built at 4 threads. Run 54 was stopped before its last stage; its overflow is that of the
global-route stage's three routes, and its routed hold repair's two updates had none.

Records
-------

- ``synth_first.rst``: runs 1 and 2, the cell count and the micro-DTLB size.
- ``placement_first.rst``: run 3.
- ``first_signoff.rst``: runs 4 and 5.
- ``signoff_c.rst``: run 6.
- ``closure_d.rst``: runs 7 to 14, the outline, hold, port buffer, overflow and macro clock
  fixes, the equivalence miss of the first build, and the whole sign-off of layout D.
- ``eco_a.rst``: run 15, the ECO revision on layout D.
- ``closure_e.rst``: runs 16 to 20, the scan order and first route of layout E, the new bench
  cases and the clean ``make signoff`` of both revisions.
- ``closure_f.rst``: runs 21 to 27, the congestion map of layout E, the overflow check that
  now counts incremental routes, the changes judged at global route, layout F and the clean
  ``make signoff`` of both revisions on it.
- ``closure_g.rst``: runs 28 to 33, the M6 straps over the data macros, the gather fence, the
  routed hold repair's update, layout G, the ECO's repair with the base held, and the clean
  ``make signoff`` of both revisions on layout G.
- ``grade_900.rst``: the 900 MHz grade's measurement, the changes judged for it (runs g1 to
  g10) and its sign-off.
- ``closure_h.rst``: runs 34 to 39, the spare groups of layout H, the pins read from layout G,
  the clean ``make signoff`` of the base, the ECO and the grade on layout H, and the release
  runs of release 1.4.
- ``metal_a.rst``: runs 40 to 44, the metal-only stepping of the ECO on layout G's clusters and
  layout H's groups (m1 to m5).
- ``closure_i.rst``: runs 46 to 51, the mended store pipe laid out again at every level, the
  base's first-route overflow, the sign-off of all four levels on layout I, and the M5 straps
  that cleared the overflow but broke the ECO's patch search.
- ``closure_j.rst``: runs 52 to 58, the stitcher's synchronizer test, the ECO search's derived
  nets and its check against the ECO netlist, the overflow, and the sign-off of all four levels
  on layout J.
- ``signoff.csv``: the figures that the sign-off command recorded, for both revisions.
