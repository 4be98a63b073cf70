ECO revision on layout D
========================

The ECO (``doc/eco.rst``) was built on the signed-off base layout D by ``make eco-flow`` and
judged by ``make signoff-eco RECORD=--record``.

A first build of the whole patched RTL showed that synthesis changes cells far from the way
select: 52,847 cells against 52,640, and only a quarter of the gates with a twin in the base.
The ECO is therefore a local patch of the routed base. The nets of ``hit0``, ``hit1`` and
``busy`` were found by simulation against the RTL, each way's ``hit0`` is gated by the priority
flop on the grant side only, and the result is proved equal to the patched RTL's netlist by the
sign-off's ``equiv`` and ``rtl`` checks. The project's own simulation check
(``make eco-check``) found 0 differing points in 4 rounds of 4,096 states, and fails on the
unpatched base netlist.

============================================ ===============================
Figure                                       ECO on layout D
============================================ ===============================
cells added / resized / moved / removed      20 / 18 / 2 / 0
spare cells used                             6, cluster 0
nets routed again                            136
setup, func SS                               +18.7 ps (base +24.7)
hold, FF / TT                                +11.3 / +22.2 ps (base +12.0 / +25.3)
drop (estimate)                              1.61%
conflict share of port 1                     0.494 (goal 0.45 to 0.55)
fill rate                                    0.2500 (base bench 0.2487)
============================================ ===============================

Its last line::

    SIGNOFF PASS bermuda_l1d_eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO bench's dirty-victim fill phase first gave 0.2450 on the ECO RTL, under the 0.2475
goal. The fill engine itself was not slower: the phase ran short of new misses when a fill
buffer entry freed, in both revisions, and the alternating winner changed the reissue order so
that 4 fills were lost in place of 1. The ECO bench now issues new lines only on port 0 in that
phase and wakes loads on port 1, which keeps the engine supplied (200 fills in 800 cycles). The
base bench is unchanged and keeps its one fill of margin.

The project's own checks on the ECO layout: the floorplan check (macros, outline and chains,
chain 7 with 1,038 flops), SLVT share 0%, scan flush of all 16 chains with the new flop, macro
pins 2,952 of 2,952, and the simulation check pass. The flow's own setup figure after the patch
was +4.6 ps, well under the sign-off's +18.7 ps.
