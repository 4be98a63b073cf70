Layout H: spare groups in the base
==================================

Layout G could not take the ECO revision's function by metal alone: its four clusters held 48
gates of the wrong kinds and no buffer, and only two of them lay within 30 um of the way select
(``metal_a.rst``, m1). Layout H puts spare groups into the base, spread by the logic's density and
sized in ``doc/plan.rst`` (Spare cells and the ECO), and takes the 900 MHz grade's four
corrections that are not tied to the period, so that one flow serves both grades. Each run is
the whole flow at 8 threads from the frozen netlist, in a scratch worktree; the logs are not kept
in the repository. Overflow is counted by ``scripts/grt_overflow.py`` at every global route: the
first route, the updates after repair and after the macro clock cells, and the routed hold
repair's two updates.

=== ================================================ ============== ============ ========= ========
#   Change                                           overflow       setup, ps    hold, ps  result
=== ================================================ ============== ============ ========= ========
G   layout G                                         0/0/0/0        +39.6        +15.1
34  73 groups (one a 120 um2), pins placed again     0/0 - 0/0      +48.5        +15.0     rejected
35  109 groups (one a 80 um2), layout G's pins       0/0/0 - 0/0    +24.1        +15.1     layout H
36  run 35, groups along a Hilbert walk              1/1/1 - 0/0    +26.1        +15.1     rejected
=== ================================================ ============== ============ ========= ========

Setup and hold are the flow's extracted figures at SS and FF after the routed hold repair. Every
run takes M6 over the data macros on the core's strap rows, the stage's last routes as an update,
port hold against each corner's reference register and routed setup swaps, which the 900 MHz
grade added (``grade_900.rst``, runs g7 to g10). Run 34 has two global-route calls in its stage,
since no macro clock cell changed after the update.

Run 34: the pins moved
----------------------

With 73 groups the first placement, which places the base's pins, moved 1,321 of the 1,357 signal
pins, since the spares shift the logic that each pin follows. The top has taken layout G's pins
and LEF, so the base now reads them from ``flow/bermuda_l1d_pins.def``, the header, die and pins
of layout G's routed DEF (``scripts/pin_def.py``), as the 900 MHz grade reads the base's. Its
setup figure is not comparable, and 73 groups were too few (``metal_a.rst``, m2).

Run 35: layout H
----------------

With layout G's pins and one group for each 80 um2 of the first placement's cell area, 109 groups
of 20 gates, a flop and a tie cell are placed and fixed before global placement (2,398 cells,
253 um2). Every global route ends with no overflow. The flow's setup figure falls from +39.6 to
+24.1 ps, on the M stage out of the tag macros into the fill buffer's request, as on the 900 MHz
grade:

::

   setup slow, M stage out of the macros
         24.1 ps  g_way[6].u_tag.u_low/rd_out[15] -> u_fill.l2_req_addr[36]$_DFFE_PP_/D
   setup slow, register to register inside the block
         29.1 ps  u_store.g_entry[1].entry_addr[4]$_DFF_P_/QN -> u_fill.l2_req_addr[36]$_DFFE_PP_/D
   setup slow, U stage into the macros
         51.8 ps  u_load0.u_set_select[23]$_DFF_P_/QN -> g_way[0].u_tag.u_low/addr_in[4]

Utilization rises from 63.1% to 64.1%. Hold repair leaves 4,182 buffers on functional
paths, against 2,785 on layout G: port hold against each corner's reference register lowers the
inputs' minimum delays by 21 to 44 ps here, because the register that the flow's constraints
count from arrives after the corner's mean on the global routes, and the outputs are repaired
against that late register itself (``doc/plan.rst``, Hold buffers).

Run 36: a Hilbert walk
----------------------

Walking the cells along a Hilbert curve and giving each run of 80 um2 a group at its centre puts
the groups closer to the logic that called for them (110 groups), but the first route and both
updates ended 1 track over on M6 at the east tag group (96.3, 110.6 um), among the tag macros'
read-data nets. The bin walk of run 35 stays.

Sign-off of layout H
--------------------

A whole sign-off of run 35's build, before its figures were recorded, passed every check but
``record``, which compared it with layout G's recorded figures (cell area 11,611 against 11,246
um2, wire length 815,170 against 799,010 um). Its figures: setup +32.1 ps at func SS (M stage, tag
read data into the fill buffer's request), hold +12.9 ps at FF and +25.4 ps at TT, static drop
1.61% (11.3 mV, an estimate), 130.0 mW on the workload (an estimate), clock skew 49.2 ps, port
skew 26.2 ps, utilization 64.1%, DRC 0 and LVS passing. The clean ``make signoff`` of all four
levels is in the README.

Release runs
------------

The build of the recorded run was lost with its machine, so the release runs stand on a build made
again from commit 2b817d3 with an empty build folder at 8 threads (``make finish``, ``make
eco-flow``, ``make g900-finish``, ``make metal-flow`` and ``make views`` for each level). It
equalled the recorded run's byte for byte: the base's final DEF has the SHA-256 digest of run 37's
build (2ec75f5f4e3f0fa3...), and the LEF and the Liberty views at SS, TT and FF of all four levels
equal the committed ones. Every project check of the four levels passed again on it (the base's, the
ECO's, the grade's and the stepping's lists, as ``make signoff`` runs them).

``signoff run --release`` then ran on that build in the project's folder, one level after the
other, each with its own output folder:

=================== ================ ===================== ==========================================
Level               Result           Time (UTC)            Figures
=================== ================ ===================== ==========================================
``bermuda_l1d``     SIGNOFF PASS, 30 12:58 to 14:01        setup +32.1 ps, hold +12.9 ps, 130.0 mW
``bermuda_l1d_eco`` SIGNOFF PASS, 31 14:04 to 15:13        setup +18.7 ps, hold +12.9 ps, share 0.494
``bermuda_l1d_900`` SIGNOFF PASS, 31 15:14 to 16:22        setup +33.2 ps, hold +13.0 ps, 137.5 mW
=================== ================ ===================== ==========================================

``lock`` and ``record`` passed in each: the figures equal those recorded in ``runs/signoff.csv``
from commit 9118453. The stepping's release run was not made, since its whole sign-off is open on
setup at SS (``metal_a.rst``).
