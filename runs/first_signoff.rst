First routed sign-off
=====================

We took the placed full-size design (``11_placed``, 15,538 flops on ``clk`` and 80 on ``rp_clk``)
through the clock tree, global and detailed routing, fill and the GDS merge, and ran the whole
sign-off once on the result. The aim was to find the closure work, not to close. The netlist
of this layout was synthesized before the latest changes of ``l1d_regs.sv`` and
``l1d_fill_buffer.sv``, which decides the functional failures below.

Two layouts are reported. Layout A, judged by the whole sign-off, had its tree built with a
30 ps skew bound. Layout B has the tree without the bound, which is what the flow now builds,
and was judged by the timing, electrical, placement and routing checks only.

Stages
------

Timing in the flow is at both corners (SS for setup, FF for hold) with the functional
constraints and ``scan_en`` left free, on estimates up to global routing and on extracted wires
after detailed routing. Times are in ps.

===================================== ============== ============== ============
Stage (layout B)                      Setup WNS, TNS Hold WNS, TNS  Hold buffers
===================================== ============== ============== ============
placed (ideal clocks)                 56.0, 0        n/a            0
clock tree, before repair             -27.8, -47     -71.1, -19,180 0
clock tree, repaired                  20.8, 0        9.9, 0         5,574
global route, first route             10.6, 0        -9.1, -9       5,574
global route, repaired and rerouted   -15.8, -20     -16.9, -834    7,911
detailed route, extracted             25.9, 0        3.2, 0         7,917
===================================== ============== ============== ============

Repair at global route works on the first, timing-driven route. The final route is not
timing-driven and takes back the 10 ps of hold margin that repair left, and more, but
extraction after detailed routing gives most of it back. The detailed route leaves no router
violation, before or after fill, and the global route ends with no overflow.

Clock trees
-----------

========================================= ============= =============
Figure (routed, ps)                       layout A      layout B
========================================= ============= =============
``clk`` insertion at SS, mean (min-max)   348 (326-388) 313 (290-348)
``clk`` flop spread, SS / FF              62 / 36       58 / 39
``rp_clk`` insertion at SS                57            59
macro lead over driving flops, SS         70 (55-99)    58 (32-93)
macro lead over driving flops, FF         41 (29-60)    30 (8-57)
hold buffers                              8,496         7,917
========================================= ============= =============

The SRAM clock pins were taken off the tree before it was built. Each macro was then given a
buffer of its own, fed from a tap of the ungated ``clk`` tree chosen to land about 60 ps ahead
of the flops. An early try that hooked the macros straight onto tree nets, without a buffer,
put them at 490 to 960 ps and setup at -504 ps. No hold buffer sits on a macro input. About
three quarters of the hold buffer stages are on scan-in pins, where a chain joins a flop on
the free tree to one behind a clock gate.

Global-route overflow
---------------------

The hot spots were the gcells at the east tag group's inner pin edge (x about 87 um) and at
the mouth of the west strip beside ``g_way[0]``, all with horizontal overflow. The table routes
layout A after its repair at global route.

=================================================== ================
Setting                                             Overflow, tracks
=================================================== ================
platform reserve of 0.25 on every layer             353
0.25 on M2 and M3, 0.1 on M4 to M7                  3
as above, final route not timing-driven             0
=================================================== ================

Sign-off of layout A
--------------------

``signoff run signoff/bermuda_l1d.toml -j 8`` took 58 minutes. Its last line::

    SIGNOFF FAIL bermuda_l1d (not signed off): 22 passed; failed: mutants, gatesim, rtl, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC (no marker outside the 14 stock rules), LVS, placement, grid, macros, crossings,
clocks, constraints, power and equivalence with the synthesized netlist pass. Setup is met at
every corner in both modes (12.3 ps at func SS). Power is 129.9 mW, utilization 63.6%, wire
length 770,562 um. The failures:

* ``slack``: ``hold/func/FF: -0.007191 ns ... u_fill.lookup_hash[7]$_DFFE_PP_/QN to
  u_load1.r_hash[2]$_DFF_P_/SI; 12 of 32919 endpoints miss``, and shift-mode hold up to
  -17.2 ps on ``rst_n`` and ``rp_rst_n`` into the first reset-synchronizer stage, which the
  shift constraints of that time timed as clocked inputs.
* ``electrical``: ``port_buffers: 104 ports meet logic with no buffer or pad between``. No
  stage inserts port buffers.
* ``ir``: ``drop/VDD: 3.582 % (at most 3), 25.1 mV at g_way[1].u_tag.u_low``, VSS 3.44%. The
  macros draw 119 mW there (each typical Liberty adds about 2.4 mW of internal power to the
  60.8 mW that the configuration gives), so this estimate is above the plan's own load.
* ``rtl`` (19 registers differ, 39 macro inputs undecided) and ``gatesim`` (tests ``regs`` and
  ``reset_rp`` on both netlists): the layout is older than the RTL.
* ``mutants``: 25 of 30 caught (83.3%, at least 85%).
* ``record``: no row in ``runs/signoff.csv``. This run was not recorded, since its netlist is
  stale.

Layout B
--------

Three variants were built from the same placement and compared in the flow:

================================================== ============ =========== ========
Variant                                            Hold buffers Hold WNS ps Overflow
================================================== ============ =========== ========
A: tree skew bound 30 ps, hold margin 10 ps        8,496        -6.1        0
A with hold margin 20 ps                           14,725       -2.7        0
B: no skew bound, hold margin 10 ps                7,917        3.2         0
================================================== ============ =========== ========

B needs fewer hold buffers and keeps more slack, and the bound was an option of the router's
own tree builder only, so the flow builds B. Its macro lead spreads wider (8 to 57 ps at FF).
The partial sign-off of B (``--only placement,routing,slack,clocks,electrical``, 67 minutes)
passes placement, routing and clocks (clock skew 55 ps, port skew 30 ps, clock slew 38 ps).
Hold now passes in every mode and corner, by 1.7 ps at func FF, and func setup keeps 31.6 ps at
SS. It fails:

* ``setup/shift/SS: -2.2765 ns (at least 0), rst_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D``.
  The shift constraints, changed during the run, bound this path to 1,176 ps while rst_n keeps
  the shift input delay of 3.0 ns.
* ``port_buffers: 143 ports meet logic with no buffer or pad between``.

The other checks were not run on B. Its grid, cells and macros are those of A, so the drop,
DRC and LVS results are expected to carry over. Each open failure has its row in
``signoff/pending``.

Next
----

* Rebuild from the current RTL and run the whole sign-off again, with ``--record``.
* Give ``rst_n`` an input delay of 0 in the shift constraints, as the functional ones do.
* Buffer the ports in placement.
* Order the scan chains by clock-tree leaf after the tree, which removes most hold buffers.
* Trim the macro lead to 60 ps more finely (a choice of buffer or delay cell at each macro).
* Bring the macros' power for the drop check to the plan's figures.
