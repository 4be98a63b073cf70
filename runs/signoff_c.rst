Whole sign-off of layout C
==========================

Layout C is the frozen RTL (52,664 cells with the 8-entry micro-DTLB) rebuilt from synthesis to
GDS with the fixes that the first whole run called for: a buffer on every port in placement,
wider M5 straps over the tag macros, M7 straps at a 5.4 um pitch and M8 and M9 straps at
10.8 um, and the resets bounded by one shift cycle in ``shift``. The rebuild from synthesis to
GDS took about 10 minutes on 8 threads. ``signoff run signoff/bermuda_l1d.toml -j 8 --record``
then took 56 minutes and wrote ``runs/signoff.csv``. Its last line::

    SIGNOFF FAIL bermuda_l1d (not signed off): 22 passed; failed: mutants, gatesim, rtl, ir, slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

What failed
-----------

The run read the open items as they stood before the rebuild. Five checks failed only because
a row there no longer had anything under it, which the command counts as a failure::

    FAIL  rtl      fail pending/*: nothing fails under the pending row bermuda_l1d:rtl:*: remove the row
    FAIL  gatesim  fail pending/*: nothing fails under the pending row bermuda_l1d:gatesim:*: remove the row
    FAIL  ir       fail pending/drop/*: nothing fails under the pending row bermuda_l1d:ir:drop/*: remove the row
    FAIL  mutants  fail pending/all: nothing fails under the pending row bermuda_l1d:mutants:all: remove the row
    FAIL  record   fail pending/*: nothing fails under the pending row bermuda_l1d:record: remove the row

Those rows are gone from ``signoff/pending``. The real misses are hold and one port buffer::

    fail hold/func/FF: -0.02069 ns (at least 0), u_utag.g_row[33].row_q[23]$_DFF_P_/QN to u_utag.g_row[19].row_q[23]$_DFF_P_/SI; 39 of 32955 endpoints miss, by 0.2886 ns in all
    fail hold/func/TT: -0.007657 ns (at least 0), ... 4 of 32955 endpoints miss, by 0.02642 ns in all
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ld1_req_addr[7]

Shift mode misses hold on the same scan-in pins. Every hold miss is on a scan-in pin where a
chain joins microtag rows on different clock-tree leaves. The flow repairs hold after the tree
and at global route, and the final global route and extraction take the 10 ps margin and more.
The scripted hold repair on the routed database (``make hold-eco``) took the flow's own figures
to +14.9 ps at FF and +21.4 ps at TT with 2,625 buffers. It is not yet in the chain, because no
sign-off run has judged it.

Figures
-------

================================== ============= ============= =============
Figure                             layout A      layout C      limit
================================== ============= ============= =============
setup slack, func SS               +12.3 ps      +32.5 ps      0
hold slack, func FF                -7.2 ps       -20.7 ps      0
hold slack, shift SS               -17.2 ps      +13.4 ps      0
static drop, worst rail            3.58%         0.87%         3%
power (estimate)                   129.9 mW      129.7 mW
clock skew / latency, SS           60 / 352 ps   83 / 320 ps
port skew                          38 ps         36 ps
clock slew at TT                   42 ps         40 ps         60 ps
mutants caught, all / control      25/30, 19/20  28/30, 19/20  85%, 70%
coverage, lines / branches         99.8 / 99.0%  99.8 / 99.2%  90%
router violations, DRC markers     0, 0          0, 0          0
utilization                        63.6%         63.5%
final global-route overflow        0             4 tracks      0
================================== ============= ============= =============

The denser straps brought the drop from 3.58% to 0.87%, but M7's tighter pitch left 4 tracks of
overflow at the final global route, where layout A had none. Detailed routing still ended with
no violation. The power and the drop are estimates, because the SRAMs have typical timing and
power views only and their Liberty power adds to the configured 6 mW and 0.8 mW per macro.

Not run or not judged
---------------------

- The SRAM macros have no layout in the kit. DRC and LVS take them as their LEF pins.
- The ASAP7 kit has no antenna rules and no LVS deck; LVS traced metal and vias to the cells'
  pins.
- The hold repair on the routed database was judged by the flow only.
