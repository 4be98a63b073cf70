First placement
===============

We placed the 8-entry netlist (52,356 cells, 15,614 registers) on the designed floorplan with
``make place``: outline from the netlist at 56% and 1.5:1, the R9 macro rows, pins by edge,
the grid, taps, channel blockages, spares, the scan swap, timing-driven global placement, the
16 chains stitched by location, port and design repair and detailed placement. The whole chain
from synthesis took 2 minutes 15 seconds on 8 threads.

Floorplan
---------

=============================== ==================================================
Item                            Figure
=============================== ==================================================
die                             162.40 x 241.45 um
core                            158.06 x 237.06 um = 37,469 um2
height over width               1.500, long edges west and east
utilization at the start        56.0% (20,992 um2 with the macros)
utilization after placement     61.0%
scan chains                     15 on ``clk`` with 1,035 or 1,036 flops, 1 on ``rp_clk`` with 80
=============================== ==================================================

Timing
------

Placed timing at SS with ideal clocks, 5% derates on cells and nets, 10% on the SRAMs, 35 ps of
setup uncertainty and the port budgets of the specification::

    wns max 0.00
    tns max 0.00
    worst slack max 55.97
    worst slack min -6.65

=============================================== ========== =========================================
Group                                           Worst slack Path
=============================================== ========== =========================================
U stage, microtag flops to data and tag macros  +115.3     ``u_load1.u_set_select[2]`` to a macro
M stage, data macros out                        +202.4     ``g_way[3].u_data.u_ram`` to the gather
M stage, tag macros out                         +56.0      ``g_way[5].u_tag.u_low`` to the fill buffer
register port crossing (bounded)                +925.6     ``u_regs.request_wdata[8]``
=============================================== ========== =========================================

The tag macro outputs are the tightest group. Their paths rest on the SRAMs' typical-only view,
so the figure is an estimate. Hold before the clock tree (-6.65 ps) is on scan-in pins and is
repaired with the tree.

Congestion
----------

Global routing of the placed design ends without overflow. Usage is 21.6% over M2 to M7, with
M6 the busiest at 27.6%. The tightest gcell is at 120% of what detailed routing can fill, near
the inner pin edge of the east tag group, and 2.9% of the die is above 100%.

Not checked here
----------------

Hold at FF, the clock tree, parasitics and the power grid's drop; those come with the routed
runs.
