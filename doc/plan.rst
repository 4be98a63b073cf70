=================
Bermuda-L1D plan
=================

Bermuda-L1D is the 32 KB, 8-way, way-predicted L1 data cache of one server core. It has 64 sets of
64-byte lines and a 48-bit physical address, and is implemented flat on ASAP7 at 850 MHz (1176 ps),
with about 52,000 cells (15,600 flops) and 24 SRAM macros. A load is steered to a single way by an
8-bit microtag of its linear address, so it reads one data macro and the two tag macros of that way.
The micro-DTLB translates the page in the same cycle, and the predicted way's physical tag confirms
the hit one cycle later. Loads and stores come from the load-store unit (LSU) on the west edge, and
misses, fills, evictions and probes go to L2 on the east edge.

What the ports and registers do is specified in doc/interface.rst. This document holds the
organisation, floorplan and clocking. Figures that rest on the SRAMs' typical-only timing views
or on their abstracts are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - top module, sign-off level
     - ``bermuda_l1d``, one flat level
   * - ECO sign-off configuration
     - ``bermuda_l1d_eco``
   * - core clock and reset
     - ``clk`` (1176 ps), ``rst_n``
   * - register port clock and reset
     - ``rp_clk`` (5.0 ns, asynchronous to ``clk``), ``rp_rst_n``
   * - modes
     - ``func`` and ``shift`` (both clocks at 10 ns)
   * - sizing parameter
     - ``DTLB_ENTRIES``: 8 in this revision (16 planned, 8 to 32 accepted after trial synthesis)


Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - cycle
     - stage
     - work
   * - N
     - request
     - the load is accepted and its address, size and ID are registered at the west edge. The set
       index is decoded and the microtag hash is formed here where that helps the next stage.
   * - N+1
     - U
     - read of the set's eight microtags on the port's read port, compare, same-way arbitration
       between the ports, enable and address of one data macro and its two tag macros.
       Micro-DTLB lookup on both ports.
   * - N+2
     - M
     - data macro read, 8:1 gather of each port's granted way into a result register in the central
       band, tag compare against the micro-DTLB page number, parity check
   * - N+3
     - R
     - result carried to the response queue at the west edge, verdict formed, fill buffer lookup
   * - N+4
     - out
     - response from the output register of the queue

The U stage is one cycle by architecture, since a stage there would add a cycle to every load.
Nothing may be added to it. Its path runs from the central microtag flops to ``ce_in`` and
``addr_in`` of eight data macros spread across the block.

Stores take a longer path, because a store must read the tags of all eight ways before it can
write. The store port accepts one store every two cycles into a four-entry store queue, and the
lookups and read-merge-writes of successive stores overlap.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - store work
   * - N
     - the store is accepted into the store queue, and its lookup can start in the same cycle
   * - N+1
     - tag read of the ways that the loads and engines leave free in this U stage. The other ways
       are requested at store priority.
   * - N+2
     - tag read of the remaining ways
   * - N+3
     - decision and data read. A hit needs the line in E or M and no way of the set with bad
       parity. A line in E is written to M together with the read.
   * - N+5
     - the chunk returns and the enabled bytes are merged
   * - N+7
     - the merged chunk is written
   * - N+8
     - ``st_done``

Reads and writes of successive stores alternate. A store whose read of a chunk comes before the
previous store's write of it takes the merged bytes from that write.

A store holds its set from its first tag read until its write is granted, about six cycles. The
fill buffer's victim lookups and the probes of that set wait for it. A victim lookup or probe that
runs on a set, or waits for it, in turn keeps new store lookups off that set, so neither side can
starve the other.

A store that finds its line in S or absent, or bad parity in any way of its set, takes the miss
path. The next store's lookup is dropped and repeated later, and the missing store waits until every
older store has written. If a fill buffer entry already holds its line, the store waits for that
entry to complete and looks up again. Otherwise it allocates its own entry, whose victim lookup logs
and clears any bad way.

The data macros are granted in the order probe, fill write, eviction read, store, load port 0 and
load port 1. Fill and store writes share one write data register, so at most one data macro is
written in a cycle and a fill write goes first. The tag macros are granted to the probe, then the
fill buffer (victim lookup and install), a store's E to M update and the second cycle of a store
lookup. Loads take what is left, and the first cycle of a store lookup takes what the loads leave.

A fill buffer entry chooses and reserves its victim in an all-way lookup right after allocation,
one lookup at a time. A dirty victim is read into the eviction buffer while the request goes to
L2, so the fill only writes its four beats and one line fill completes every four cycles, dirty
victims included. The fill's writes wait until the victim has been read out, so when L2 answers
within a few cycles the read-out is not hidden. The fill rate then depends on L2's answer time, as
set out in the integration note of the interface specification (Fill rate and L2 latency).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - array
     - implementation
     - word
   * - data, one per way
     - ``fakeram_256x128`` (8); address = set index and chunk (address bits 11:4)
     - 128 data bits
   * - physical tag, two per way
     - ``fakeram7_64x21`` (16); address = set index
     - low: tag bits 18:0 and 2 parity bits; high: tag bits 35:19, 2 state bits and 2 parity bits
   * - microtag
     - flops, 64 x 8 x 9 bits, two read ports, one write port
     - 8-bit hash and valid
   * - micro-DTLB
     - flops, ``DTLB_ENTRIES`` x 73 bits, two CAM ports
     - valid, 36-bit linear page, 36-bit physical page
   * - pseudo-LRU
     - flops, 64 x 7 bits
     - tree

Every macro sits behind a wrapper (``l1d_data_bank``, ``l1d_tag_bank``), as do clock gates
(``l1d_clock_gate``) and synchronizers (``l1d_sync``, ``l1d_reset_sync``). Every macro pin is used,
so every pin is routed.


Units and size
==============

The plan counted about 14,000 flops and 50,000 cells. The first full synthesis at eight micro-DTLB
entries gives 52,356 cells: 15,614 flops, 24 macros, 127 clock gates and 36,591 other cells. The
table compares the flops by unit.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - unit
     - contents
     - planned flops
     - synthesized flops
   * - ``l1d_utag``
     - microtag array, hash, compare, write with clearing of equal microtags
     - 4,608
     - 4,608
   * - ``l1d_dtlb``
     - micro-DTLB, round-robin victim
     - 1,170 (16 entries)
     - 587 (8 entries)
   * - ``l1d_plru``
     - pseudo-LRU trees
     - 448
     - 448
   * - ``l1d_fill_buffer``
     - 4 entries of 512 data bits, line address, microtag, state and victim way, the fill input
       register, the victim lookup
     - 2,300
     - 2,695
   * - ``l1d_evict_buffer``
     - 4 entries of 512 data bits and line address, the send register
     - 2,230
     - 2,448
   * - ``l1d_load_pipe`` (x2), ``l1d_result_gather``
     - request and stage registers, verdicts, 5-entry response queues, result registers
     - 1,900
     - 2,224
   * - ``l1d_store_pipe``
     - 4-entry store queue, lookup, read-merge-write, store miss
     - 700
     - 997
   * - ``l1d_probe``
     - 2-entry probe buffer, the four chunks of a dirty response, response register
     - 250
     - 826
   * - ``l1d_regs``
     - counters, error log, register port crossing
     - 250
     - 261
   * - ``l1d_macro_arb``, ``l1d_way_select``, top level
     - macro priority, command registers, tag sweep, TLB port and counter event registers
     - 150
     - 520
   * - ``l1d_data_bank`` (x8), ``l1d_tag_bank`` (x8)
     - macro wrappers, tag parity
     - 0
     - 0
   * - total
     -
     - about 14,000
     - 15,614

The data buffers came out larger than the plan's estimate. The fill and eviction buffers gained
their input and send registers, the probe unit keeps the four chunks of a dirty response, the
load pipes carry wider stage registers and response queues, and the store pipe has a store queue.
The plan's size is corrected to what was synthesized rather than the design cut to fit.

``DTLB_ENTRIES`` is the only sizing parameter. At 16 entries synthesis gave about 56,000 cells
(run record First synthesis), so the revision uses 8, the value within 8 to 32 that comes nearest
the planned 50,000 cells.


Floorplan
=========

Area and outline
----------------

The outline is set from the first full synthesis at a starting utilization of 56%. The macro
areas are from the abstracts and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - um2
   * - data macros, 8 x 16.72 x 84.0 (estimate)
     - 11,236
   * - tag macros, 16 x 5.51 x 11.2 (estimate)
     - 987
   * - standard cells from synthesis (15,614 flops and 36,718 other cells)
     - 8,769
   * - total at the floorplan
     - 20,992
   * - core at 56.0% utilization
     - 37,469

Synthesis itself reports 20,679 um2, because it counts the macros at their library area
(11,910 um2) rather than at the size of their abstracts.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - outline
     - value
   * - die
     - 161.78 x 242.67 um (39,258 um2), 1.500:1
   * - core
     - 157.41 x 238.14 um (882 rows of 0.27 um), 37,486 um2
   * - die edge to core
     - 2.16 um
   * - utilization at the floorplan
     - 56.1%
   * - aspect
     - die 1.5, long edges west and east (core 1.513)

The scan swap raises the movable standard-cell area to 9,907 um2. With placement repair and the
fixed taps and spare cells, the placed design takes 61.2% of the core. Hold buffers and the clock
tree come on top and are covered by the free area below.

RTL freeze
----------

The RTL is frozen at this revision. The outline above comes from the frozen netlist (52,664
cells, 15,632 registers, 21,016 um2 with the macros' abstracts) at the starting utilization of
56%, on a die of 1.5:1. The floorplan script solves for the die width ``w`` from the core area
``A`` = 21,016 / 0.56 = 37,529 um2 and the margin ``m`` = 2.16 um, (w - 2m)(1.5w - 2m) = A,
which gives a die of 161.78 x 242.67 um (39,258 um2). Rows snap the core to 157.41 x 238.14 um
(37,486 um2). An earlier outline held the core, not the die, at 1.5:1 and gave a die of
162.50 x 241.58 um (1.487:1). The earlier table of areas was made from the first 8-entry netlist
(52,356 cells). From now on an RTL change
needs a reason from a report, a review or a failing test, and the sign-off configuration holds
the die and core areas as goals.

Macro placement
---------------

The macro pins are M4 shapes on the west edge of the macro in R0 (from the abstract view). On
the data macro, read data takes the lower 37 um, write data 39 to 76 um, and address, enables
and clock the top 6 um. Power is on M4 stripes across the whole macro.

The data macros stand in two rows of four against the north and south core edges. Ways 0 to 3 are
in the north row and ways 4 to 7 in the south row, in that order from west to east. Within a row
the macros form two pairs that face each other across a shared pin channel 20 um wide. The
orientations put the pins into the channel and the controls towards the central band.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - row
     - west macro of a pair
     - east macro of a pair
     - pins face
   * - south (ways 4 to 7)
     - MY
     - R0
     - channel, controls north
   * - north (ways 0 to 3)
     - R180
     - MX
     - channel, controls south

No macro is rotated by 90 degrees, and the floorplan check holds every macro to these four
orientations.

A row is 4 x 16.72 + 2 x 20 = 106.88 um wide and is centred, which leaves a strip of 25.3 um at
the west and east edges. Measured from the west core edge, a row runs: strip to 25.27 um, macro
to 41.99, channel to 61.99, macro to 78.71, macro to 95.43, channel to 115.43, macro to 132.15,
then the east strip to 157.41. The two rows take 168 um of height, which leaves a central band of
70.1 um.

The channels carry the pins of two macros, 534 signal pins in all. The vertical tracks of M3, M5
and M7 in 20 um number about 1,280, so the channel uses about 42% of them before the power
straps (estimate, from the abstract's pin positions).

The tag macros form two groups of eight in the middle of the band, 10.8 um apart across the
centre line, with the way select between them. The west group, under ways 1 and 5, holds the tag
macros of ways 0, 1, 4 and 5, and the east group, under ways 2 and 6, those of ways 2, 3, 6 and 7.
A group is two columns of four rows, about 11.0 x 45.4 um. A row holds the high and the low macro
of one way, in R0 and MY so that their pins face out of the group, and the north ways sit above
the south ways.

Every macro has a placement halo of 1.08 um. Soft blockages keep global placement out of the
mouths of the pin channels, where the channel wires turn into the band, while repair buffers may
still use them.

Regions
-------

.. code-block:: text

                                   north pins
           +-------+---------------------------------------------+-------+
           |       | way 0  |chan| way 1  | way 2  |chan| way 3  |       |
           |       | R180   |chan| MX     | R180   |chan| MX     |       |
           |       |        |chan|        |        |chan|        |       |
      west | west  +---------------------------------------------+ east  | east
      ld0_ | strip | micro-DTLB  tags      microtag    tags      | strip | l2_
      ld1_ |       | load pipes  0 1 4 5   way select  2 3 6 7   |       |
      st_  |       | gather                spares                |       |
           |       +---------------------------------------------+       |
           |       | way 4  |chan| way 5  | way 6  |chan| way 7  |       |
           |       | MY     |chan| R0     | MY     |chan| R0     |       |
           +-------+---------------------------------------------+-------+

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - region
     - um2
     - contents
     - cells, um2 (estimate)
   * - central band
     - 10,921
     - microtag array and way select in the middle, micro-DTLB, load pipes and gather west of it,
       tag macros beside the way select, spare cells
     - 4,100
   * - west strip
     - 4,299
     - load request registers, response queues, store pipe, register port at the north end
     - 1,550
   * - east strip
     - 4,299
     - fill, eviction and probe buffers
     - 2,800
   * - channels, 4 x 20 x 84
     - 6,720
     - repeaters of the read and write data buses, since the channels are kept mostly for
       routing
     - 300

The cell areas of the regions are the plan's estimates scaled by the synthesized flop counts of
their units. The densest region is the east strip at about 65%, and the band is at about 41%
after the tag macros. The band alone would not hold the logic with hold buffers on the macro
inputs (R10 of the design review), which is why the strips carry the port and buffer logic and
the macros get an early clock. In the placed design the tightest global-route cell is at 120%,
at the west edge of the east tag group, beside the way select.

The result buses run over the macros on M5 to M7, because the macros block M1 to M4. Each data
macro sends its 128 read data bits towards the gather in the band. Read data leaves the far end of
each macro, so the longest M-stage wire is about 150 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - edge
     - pins
     - layers
     - groups
   * - west
     - 600
     - M4, M6
     - ``ld0_*``, ``ld1_*``, ``ld_wake_*`` and ``st_*``
   * - east
     - 534
     - M4, M6
     - ``l2_*``
   * - north
     - 223
     - M5, M7
     - ``clk`` at the middle, ``scan_in`` and ``scan_out`` of chains 0 to 14 in pairs at the head of
       15 equal columns, and ``tlb_*``, ``rp_*``, ``rst_n``, ``scan_en``, ``test_mode`` and the
       pins of chain 15
   * - south
     - 0
     -
     -

The clock and the scan pins of chains 0 to 14 are fixed first. The pin placer puts the others
near the cells they connect to, and keeps ``rp_*`` together with the pins of chain 15, which holds
the register port's flops.

Power grid
----------

Signals use M2 to M7. The grid is:

* M1 and M2 rails along every row
* M5 vertical and M6 horizontal straps over the core outside the data macros
* M7 straps that join M6 to M8
* M8 and M9 straps that carry the top's power, with the ``VDD`` and ``VSS`` pins on M9
* macro grids of M5 straps over each macro, dropping to the macro's M4 supply stripes, and over
  each data macro its own M6 straps at twice the core's pitch (8.64 um), joined to M7

The static IR drop limit is 3% per rail, 18.9 mV at 0.63 V. The block is signed off as one
level, so its 3% is measured from its own M9 pins, and the share above them belongs to the top.
We size the grid for half of the limit, 9.5 mV, because the macros' currents rest on typical-only
views and on the configured macro power, both estimates.

The load is set by the macros. The workload of layout C drew 129.7 mW, of which 119.2 mW in the
macros (the configured 8 x 6 mW + 16 x 0.8 mW plus each macro's own Liberty power), so a data
macro takes about 13 mA over 16.7 x 84 um (9.3 uA/um2) and the logic about 17 mA over the whole
core (0.45 uA/um2). The straps' sheet resistances come from the platform's per-length values: M5
0.46, M6 0.38, M7 0.40, M8 0.34 and M9 0.36 ohm per square. A strap of resistance ``r`` per um
that collects ``j`` per um of its length between feeds ``p`` apart drops ``j r p^2 / 8`` at its
middle. Over a data macro:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - layer (width, pitch)
     - fed every
     - drop, M7 at 10.8 um
     - drop, M7 at 5.4 um
   * - M8 (1.6, 10.8 um)
     - 10.8 um (M9)
     - 0.3 mV
     - 0.3 mV
   * - M7 (0.544 um)
     - 10.8 um (M8)
     - 1.1 mV
     - 0.5 mV
   * - M6 (0.288, 4.32 um)
     - M7 pitch
     - 0.8 mV
     - 0.2 mV
   * - M5 macro straps (0.12, 2.16 um)
     - 4.32 um (M6)
     - 0.2 mV
     - 0.2 mV

Layout C (M7 at 5.4 um) measured 6.1 mV at sign-off, so about 4.9 mV lies in the via stacks and
the macros' own pins, which the strap pitch does not change. M7 at 10.8 um adds about 1.2 mV to
that over a data macro, for an expected 7.3 mV (1.2%).

M6 over the data rows. Over a macro row, M1 to M4 are blocked by the macros and M8 and M9 carry
power, so M6 is the only horizontal signal layer that crosses a row, and the read and write data
of the macros cross the south row on it. The core's M6 straps, 0.288 um for each rail at a 4.32
um pitch, take about a sixth of M6's tracks, and in the gcell row of a strap they leave two
tracks, which the router's 10% reserve counts as one: the one track of global-route overflow of
layouts E and F lay in such a row at the pin edge of way 5 (``runs/closure_f.rst``). Over the
data macros the M6 straps are therefore laid at 8.64 um, by the data macros' own grid, and the
core's M6 straps stop at each macro's halo. An M6 strap at twice the pitch collects twice the
current between the same M7 feeds, so its drop doubles, from 0.8 to 1.6 mV; the macro's M5
straps are fed every 8.64 um in place of 4.32, so theirs grows fourfold, from 0.2 to 0.8 mV. The
expected drop over a data macro rises by about 1.4 mV, from 7.3 to 8.7 mV (1.4%), which stays
under the 9.5 mV aim and under the tag groups' measured 11.3 mV. The aim does not move. The tag
groups keep the core's M6 pitch, since the drop's hot spot is theirs.

The tag groups draw far more per area (80 uA/um2 over a group 11 um wide), and there a 10.8 um M7
pitch puts a whole group's current on one strap of each rail between M8 crossings. Layout D
measured 10.5 mV on VDD and 11.3 mV on VSS (1.61%), both at tag macros of the west and east
groups. That is within the 3% limit but over the 9.5 mV aim. Denser M7 straps over the two tag
groups alone would restore the aim without taking M7 tracks from the rest of the core; that
change is not made yet. The denser M7 left 4 tracks of
global-route overflow on layout C, since its straps take 30% of M7's tracks against 15% at
10.8 um, so M7 returns to 10.8 um. M8 and M9 stay at 10.8 um, which puts a supply pin every
10.8 um on M9 for the top. The tag macros draw about 5 mA each over 5.5 x 11.2 um (80 uA/um2).
With the data macros' thin straps they dropped 3.4% at the first sign-off, so they keep their
own M5 straps of 0.216 um at a 1.08 um pitch.


Clocking
========

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - notes
   * - ``clk``
     - 1176 ps
     - 850 MHz, setup at SS 0.63 V 100 C with 5% OCV, hold at SS and FF
   * - ``rp_clk``
     - 5.0 ns
     - asynchronous to ``clk``
   * - both, in ``shift``
     - 10 ns
     - 100 MHz, ``scan_en`` and ``test_mode`` at 1

The uncertainty is 35 ps for setup and 8 ps for hold in every mode. In ``func``, ``scan_en`` and
``test_mode`` are 0 by case analysis. The two clocks are asynchronous groups. Their only
crossings are the register port's request and acknowledge, through ``l1d_sync``, and the payload
that the handshake holds stable (``rp_write``, ``rp_addr``, ``rp_wdata`` into ``clk``, the read
holding register into ``rp_clk``). The payload paths get a maximum delay of one ``clk`` period,
because they are sampled at least two destination cycles after they settle and must not be left
unbounded.

Port budgets
------------

Every output leaves a register and every input enters one, so the budgets bind only the wire to
the edge. The ready inputs drive their output register's enable directly and need the input
budget for logic.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 23 23

   * - ports
     - input delay
     - output delay
     - left inside for inputs
     - left inside for outputs
   * - ``ld*``
     - 530 ps
     - 590 ps
     - 611 ps
     - 551 ps
   * - ``st_*``
     - 470 ps
     - 470 ps
     - 671 ps
     - 671 ps
   * - ``l2_*``
     - 470 ps
     - 470 ps
     - 671 ps
     - 671 ps
   * - ``tlb_*``
     - 420 ps
     - 420 ps
     - 721 ps
     - 721 ps
   * - ``rp_*``
     - 2.0 ns
     - 2.0 ns
     - 2,965 ps
     - 2,965 ps

The figures left inside are the period less the port delay and the setup uncertainty. In
``shift`` the ports have 30% of the period.

Macro clock
-----------

Hold into the macros needs about 50 ps at every corner (estimate, the macros have typical-only
views). Met with delay cells, that is about five buffers on each of the 1,568 macro inputs
(8 x 138 + 16 x 29), or about 7,800 cells in the central band. Instead the clock tree places the
macro clock pins about 60 ps ahead of the flops that drive them. The U stage pays for it and the
M stage gains the same. The routed run reports the hold buffer count.

U-stage budget
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 1176
   * - setup uncertainty
     - 35
   * - macro setup, 50 ps typical plus 10% (estimate)
     - 55
   * - skew, microtag flops to macro clock pins
     - 30
   * - macros clocked early
     - 60
   * - left for logic and wire
     - 996
   * - logic and wire: clock to Q 60, index fan-out 80, 64:1 microtag read 200, compare 80,
       arbitration 80, enable and address mux 60, wire of about 60 um 80
     - 640
   * - the same with the 5% derate
     - 672
   * - margin
     - 324

M-stage budget
--------------

The macro's clock-to-output is 218 ps in the typical view, 240 ps with 10% added (estimate).
With the 8:1 gather of about 100 ps, up to 150 um of repeated wire of about 120 ps and the result
register's setup, the path is about 500 ps. It has 1176 + 60 - 35 - 30 = 1171 ps, so the margin
is about 670 ps. The tag compare in the same stage (tag macro output, 36-bit compare with the
registered page number, parity) is about 450 ps and stays shorter.

Register-to-register paths
--------------------------

Some paths between the block's own registers are as long as the U and M stages. On layout F the
worst setup path of the whole block was one of them: the increment of the parity error counter
in ``u_regs``, from ``parity_count[0]`` to ``parity_count[30]``, whose carry runs through 22 OR
gates in series in the synthesized netlist (+26.4 ps at func SS in the sign-off). On layout G the
worst is the store queue's head pointer into the macro arbiter's busy and tag address registers
(``u_store.head[1]`` to ``u_arb.busy[3]``, +51.8 ps). ``make worst-paths`` lists this group
beside the others. The RTL is frozen, so a faster grade meets these paths first, and must shorten
them in synthesis at its own period or by the cells' threshold voltage.

The 900 MHz grade
-----------------

The grade ``bermuda_l1d_900`` runs the same RTL, macros, die and pins at 1111 ps
(``signoff/bermuda_l1d_900.limits.toml``). Each core port budget keeps its share of the period:
``constraints/func.sdc`` scales the 850 MHz grade's budget in ps to the period and rounds it up to
a whole ps, so that no share falls below the limits' percentages.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 23 23

   * - ports
     - input delay
     - output delay
     - left inside for inputs
     - left inside for outputs
   * - ``ld*``
     - 501 ps (45.1%)
     - 558 ps (50.2%)
     - 575 ps
     - 518 ps
   * - ``st_*``, ``l2_*``
     - 445 ps (40.1%)
     - 445 ps (40.1%)
     - 631 ps
     - 631 ps
   * - ``tlb_*``
     - 397 ps (35.7%)
     - 397 ps (35.7%)
     - 679 ps
     - 679 ps
   * - ``rp_*``
     - 2.0 ns
     - 2.0 ns
     - 2,965 ps
     - 2,965 ps
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - 334 ps (30.1%)
     - 334 ps (30.1%)
     -
     -

The U stage has 1111 - 35 - 55 - 30 - 60 = 931 ps for logic and wire with the macros clocked 60 ps
early, against the 672 ps estimated above with the derate, and the M stage 1111 + 60 - 35 - 30 =
1106 ps against about 500. The macro clock lead trades one stage against the other. In the
grade's first routed run (``runs/grade_900.rst``, run g1) the U stage had +40.8 ps and the M
stage -17.3 ps, on the tag macros' read data into the macro arbiter, so the grade aims the lead at
88 ps, which splits the difference. Its macros draw 6.36 and 0.85 mW for the drop, the 850 MHz
figures scaled with the frequency. Its M6 straps over the data macros are at 17.28 um, four times
the core's pitch: the M6 drop over a data macro doubles again and that of the macros' M5 straps
grows fourfold against 8.64 um, about 4 mV more (by the formula of Power grid), which the 5.3 mV
measured on layout G leaves well inside the 3% limit. They lie on the core's M6 strap rows, so
that a macro strap narrows the same gcell row as the core's strap that ends at the macro, and not
a second row at the macro's pin edge (``runs/grade_900.rst``, run g7).

The grade may spend SLVT (at most 25% of cells, by the own check). The flow keeps it out of every
repair but the last: a setup miss left on the extracted wires is repaired by threshold swaps
alone, SLVT included, on the routed database, since a swap keeps each cell's outline and pins and
so moves no wire (run g8).

Clock tree and gating
---------------------

``clk`` and ``rp_clk`` each have their own tree. The skew target is 30 ps apart from the 60 ps macro
offset. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``l1d_clock_gate``. Wide registers that load
rarely are gated, 127 gates in all: the 64 microtag rows, the chunks of the fill, eviction and probe
buffers and their input or output registers, the store queue entries and the merge register, the
stage registers, response queue entries and output registers of the load pipes, the result gather
and the data write register. The eight micro-DTLB entries are not gated, and synthesis adds no
gates. ``test_mode`` holds every gate open through its test enable. Every gate is also held open
while its domain is in reset, so that the reset reaches the gated flops.

The trunks of the core tree, the nets above the clock gates that drive other tree buffers, are
routed at double width and spacing. The trunks behind a gate keep the default rule. The
microtag array is placed by bit, so each row gate drives a trunk across the whole array, and with
the double rule the trunks behind the gates took 4.5% of the global router's demand and held the
array and the tag groups at their capacity (``runs/closure_f.rst``).

Hold buffers
------------

The clock report (``make clock-report``) counts the hold buffers of the routed database. Those on
functional paths are sorted by the groups of ``make worst-paths`` and by the clock skew of the worst
hold path through each buffer at FF, which is the corner that binds every one of them. The skew is
taken as the hold check takes it: the late clock arrival at the capture register less the early
arrival at the launch register (for a port, the port's reference register) and the
reconvergence credit. Spare cells are never counted. The figures for layout G come from the clean
``make signoff`` on commit 623e11f (release 1.3), those for layout H from the release 1.4 build,
and those for layout J from the release 1.6 build.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 8 10 8 10 8

   * - hold buffers (mean skew)
     - layout G
     - ps
     - layout H
     - ps
     - layout J
     - ps
     - grade, H
     - ps
   * - input ports
     - 2,463
     - 33.3
     - 2,424
     - 15.1
     - 3,253
     - 36.1
     - 1,596
     - 19.6
   * - output ports
     - 0
     -
     - 1,148
     - 40.3
     - 0
     -
     - 421
     - 26.9
   * - register to register
     - 316
     - 38.0
     - 609
     - 30.0
     - 221
     - 25.0
     - 249
     - 31.3
   * - U stage into the macros
     - 6
     - -6.8
     - 1
     - -12.1
     - 29
     - 5.3
     - 1
     - -34.8
   * - functional paths
     - 2,785
     - 33.8
     - 4,182
     - 24.2
     - 3,503
     - 35.2
     - 2,267
     - 22.2
   * - scan links
     - 681
     -
     - 628
     -
     - 631
     -
     - 682
     -

No buffer sits on the M stage, because the macros' clock-to-output covers their hold, and the
macro clock lead keeps the U stage nearly free of them. On layout J, 28 of the 29 there lie on the
write data of way 5's data macro, whose clock leads its driving flops by only 19.0 ps at FF, and
one on the write enable of ``g_way[2].u_tag.u_low``. Their paths from the arbiter's registers
are a few cells long against the macro's 50 ps hold time (typical-only view, an estimate), and
their skew is below 20 ps.

Most hold buffers sit on port paths. Nearly every input reaches its register through its port
buffer alone, a data path of about 20 ps, and the constraints give each port a minimum delay of
0 ps from the reference register. On layout G the main cause was the clock skew that such a path
sees in the hold check, 33 ps on average: the tree places the capture registers only about 6 ps
after the reference register, and the rest is the early and late derates on the whole insertion
delay of about 187 ps at FF, which a port path bears in full because it gets no reconvergence
credit. With the 8 ps uncertainty, a library hold time of about 7 ps and the repair's 15 ps
margin, each input bit needed about 40 ps more than its path gives, 2.4 buffers per input
endpoint.

On layout H the flow also repairs port hold against each corner's reference register (the 900
MHz grade's correction). The register that the flow's constraints count from arrived 34.5 ps
after the FF mean on the global routes and 15.5 ps after it on the extracted wires, so the inputs
were repaired against minimum delays lowered by that much, which the sign-off's own choice of
register calls for. The outputs are repaired against the late register itself, which asks more
of them than the sign-off does: that is the main cause of the 1,148 output buffers, and of the
higher count on layout H. On layout J the register arrives after the SS mean, by 7.5 ps on the
global routes and 4.5 ps on the extracted wires, and within 2.1 ps of the FF mean on both. The
inputs are therefore repaired against minimum delays of -7.5 and -4.5 ps and the outputs against
0 and -1.2 ps, and no output has a hold buffer. The register-to-register buffers are on short
moves between registers: the load pipes' fields from stage to stage, the micro-DTLB page into
``m_ppn`` and the store queue into the merge register.


Resets and tag sweep
====================

Registers use synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
``rst_n`` and ``rp_rst_n`` each pass through ``l1d_reset_sync`` in their own domain, and in
``test_mode`` the synchronizer is bypassed so that scan controls the reset.

The tag macros cannot be reset. After the core reset ends, a sweep writes state I with good parity
into one row of all 16 tag macros in each cycle, one cycle for each set. Every core port stays
closed until the sweep is done. The microtag valid bits, the micro-DTLB, the pseudo-LRU and the
buffers are flops and are cleared by the reset itself. The data macros are not cleared, since no
line is valid. The port behaviour of each reset is in the interface specification.


Scan
====

The scan flops are swapped in after the floorplan and stitched by location after the first global
placement, in 16 chains. Chains 0 to 14 hold the ``clk`` flops, 1,035 or 1,036 each, and chain 15
holds the 80 ``rp_clk`` flops of the register port. A load of the longest chain takes 10.4 us at
10 ns. No chain crosses between the clocks, so lockup latches are needed only where a chain
joins two parts of one tree whose arrival differs by more than the shift hold margin. The macros
are not in the chains, so their early clock does not matter in ``shift``. No chain ends on the
first stage of a synchronizer, because that flop should drive only its second stage next to it and
not a wire to the edge.


Spare cells and the ECO
=======================

In the base revision, when both loads predict the same data macro, port 0 always wins. The ECO
adds one priority flop that alternates the winner after each conflict, about 30 gates inside the
bank-select path among the macros. The macros, pins, outline and clock tree are frozen, and at
most 300 existing instances may move. Sign-off of the ECO uses ``signoff/bermuda_l1d_eco.toml``
with the same limits and a ``[frozen]`` table on the base routed database.

The same function is also made as a metal-only stepping (``bermuda_l1d_eco_metal``): the base
layers stay as they are, and only spare cells are rewired. The spare plan is sized for that
change and for one of similar size in any other unit.

* Kinds. Mapped onto two-input gates, AOI and OAI, the change takes 39 gates: 11 inverters, 8
  NOR2, 7 OAI21, 5 AOI21, 4 AOI22, 3 NAND2 and an XOR2, and one scan flop
  (``runs/metal_a.rst``). A group holds 20 gates in about those shares, four inverters, three
  NOR2, three OAI21, two each of NAND2, AOI21 and AOI22, and an XOR2, with two BUFx2 and a BUFx4
  for repair and scan links, one scan flop on the core clock and one tie cell. The gates are LVT,
  since a metal-only change cannot swap thresholds.
* Reach. A spare serves loads within 30 um (Manhattan), a detour of at most 60 um of wire.
* Share. The binding kinds are AOI22 (four needed, two a group), OAI21 and NOR2 (seven and eight,
  three a group) and inverters (eleven, four a group), so at least three groups, and four with
  some choice, must lie within reach of the way select. Groups follow the logic: a first placement
  is binned at 15 um, and a group is due for each 80 um2 of placed cell area, at the centre of the
  bin's logic. At one group for each 120 um2 (73 groups) only one group lay within 26 um of the
  way select, and four gates found none within 30 um. At 80 um2 there are 109 groups, five within
  32 um of the way select, and every gate is mapped. The way select lies between the tag-macro
  columns, where the logic is thinner than in any unit's own region, so a change of the same size
  elsewhere finds at least as many groups within reach.
* Cost. 109 groups are 2,398 cells and 253 um2, 2.9% of the placed logic's area; utilization
  rises from 63.1% (layout G) to 64.1%. The groups are placed and fixed before global placement,
  their gates are kept from timing repair, and the flops take a leaf of the clock tree like any
  other flop. Their inputs are tied low, one tie cell to a group (45 pins).

Layout G had four clusters of 12 gates and no buffer, and the change found spares for 15 of its
39 gates within reach. On layout H every gate is mapped, but the stepping misses setup by 104 ps,
because the grant gates put 15 to 25 um of detour and an x1 gate into the U stage, which keeps
about 50 ps at SS (``runs/metal_a.rst``). A stepping that closes would need spares within a few
microns of each way's grant logic, or a base closed with about 150 ps kept on the grant paths.


Verification and sign-off
=========================

* The interface specification and the reference model (``tb/l1d_ref_model.sv``, used by the
  scoreboard) come first. Then two Murphi models, one of the L2 messages and one of the pipeline,
  are checked by ``make model`` outside CI. Then the RTL.
* One self-checking testbench, written from the specification by an engineer other than the RTL's
  author. Its sustained workload run (``test=workload``) has phases for conflict-free loads,
  stores, fills with clean and with dirty victims, and mixed traffic. It prints
  ``FIGURE load_rate`` (loads accepted per cycle, 2.00 ideal), ``FIGURE store_rate`` (0.50) and
  ``FIGURE fill_rate`` (line fills completed per cycle, 0.25, the lower of the clean and dirty
  phases), and its activity gives the power. Other runs cover each reset alone in mid-traffic and
  the directed cases of the design review.
* ``signoff/bermuda_l1d.toml`` includes the locked limits. CI runs the lock, design and bench
  checks, the flow through global placement, equivalence of its last netlist with the RTL, the
  early sign-off run on the placed design, and the floorplan check (utilization, keep-outs, pin
  sides, macro orientations, chains, routing layers).
* The project's own scripts measure what the sign-off command does not: utilization and outline,
  SLVT share (at most 25% of cells), global-route overflow, macro pin access, skew and insertion
  delay, a scan shift simulation through every chain, and a four-state reset simulation in which no
  control output is unknown. Flat timing across a hierarchy does not apply, because the block is
  one flat level.

The results of the bench, the models and the flow through placement are in the design review
table. Run records are kept in runs/.
