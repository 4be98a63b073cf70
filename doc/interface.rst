=========================
Bermuda-L1D interface
=========================

Bermuda-L1D is a 32 KB, 8-way L1 data cache with 64 sets of 64-byte lines and a 48-bit physical
address. The load-store unit (LSU) sits on the west edge, L2 on the east edge, and the L2 TLB,
the register port and scan on the north edge. Loads carry a linear address. The cache steers each
load to one way by an 8-bit microtag of that address and confirms the way with the physical tag
one cycle later. Stores carry a physical address and are written by read-merge-write.

This document states what is seen at the ports and registers. The floorplan, clocking and the
internal organisation are in the plan (doc/plan.rst).


Conventions
===========

Handshakes
----------

Every channel except the wake, the fill, the fill credit, ``st_done`` and the register port is a
valid/ready channel. A transfer takes place in a cycle in which valid and ready are both high at the
rising edge of the channel's clock. Once valid is high, it stays high with a stable payload until
the transfer. There is one exception. A load response that is valid and not yet accepted can change
from miss to replay, when the fill buffer entry it names completes (see Wake and conversion of
misses to replays). A sender must not wait for ready before it raises valid, and ready can be high
without valid. Pulse outputs (``ld_wake_valid``, ``st_done``, ``l2_fill_credit``) mean one event for
each cycle in which they are high.

Every output comes from a register. Every input goes to a register before any logic, except the
ready inputs (``ld0_rsp_ready``, ``ld1_rsp_ready``, ``l2_req_ready``, ``l2_evict_ready``,
``l2_prsp_ready``, ``tlb_req_ready``), which drive the enable of their output register directly.

Clocks
------

``clk`` (1176 ps) clocks every ``ld*``, ``st_*``, ``l2_*`` and ``tlb_*`` port. ``rp_clk``
(5.0 ns) clocks the ``rp_*`` ports and is asynchronous to ``clk``. The resets ``rst_n`` and
``rp_rst_n`` are active low and may be asserted at any time.

Addresses and encodings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - bits
   * - line offset, chunk
     - address bits 5:0, chunk (16 bytes) = bits 5:4
   * - set index
     - bits 11:6, taken from the linear address for loads (it needs no translation)
   * - physical tag, page number
     - physical bits 47:12 (36 bits), equal to the micro-DTLB's ``ppn``
   * - linear page number
     - linear bits 47:12 (``vpn``)
   * - microtag
     - ``la[19:12] ^ la[27:20]``
   * - coherence state
     - I = 0, S = 1, E = 2, M = 3 (tag macros and ``l2_fill_state``)


Ports
=====

Width is in bits. "clk" and "rp_clk" name the clock at whose rising edge the port is sampled or
changes.

Load ports (west, K = 0 or 1)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 8 53

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ldK_req_valid``
     - in
     - 1
     - clk
     - load request valid
   * - ``ldK_req_ready``
     - out
     - 1
     - clk
     - the port accepts a load
   * - ``ldK_req_addr``
     - in
     - 48
     - clk
     - linear byte address
   * - ``ldK_req_size``
     - in
     - 3
     - clk
     - log2 of the byte count, 0 (1 byte) to 4 (16 bytes), and 5 to 7 act as 4
   * - ``ldK_req_id``
     - in
     - 7
     - clk
     - LSU tag, echoed in the response
   * - ``ldK_rsp_valid``
     - out
     - 1
     - clk
     - response valid
   * - ``ldK_rsp_ready``
     - in
     - 1
     - clk
     - the LSU takes the response
   * - ``ldK_rsp_data``
     - out
     - 128
     - clk
     - load data, meaningful only on a hit
   * - ``ldK_rsp_hit``
     - out
     - 1
     - clk
     - verdict hit
   * - ``ldK_rsp_replay``
     - out
     - 1
     - clk
     - verdict replay
   * - ``ldK_rsp_id``
     - out
     - 7
     - clk
     - the request's ``ldK_req_id``
   * - ``ldK_rsp_fbid``
     - out
     - 2
     - clk
     - fill buffer entry that a miss waits for, meaningful only on a miss

Wake and store ports (west)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 8 53

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``ld_wake_valid``
     - out
     - 1
     - clk
     - pulse: a fill buffer entry has completed
   * - ``ld_wake_fbid``
     - out
     - 2
     - clk
     - the completed entry
   * - ``st_valid``
     - in
     - 1
     - clk
     - store request valid
   * - ``st_ready``
     - out
     - 1
     - clk
     - the port accepts a store
   * - ``st_addr``
     - in
     - 48
     - clk
     - physical address, bits 47:4 used
   * - ``st_data``
     - in
     - 128
     - clk
     - store data, byte i in bits 8i+7:8i
   * - ``st_be``
     - in
     - 16
     - clk
     - byte enables, bit i enables byte i of the chunk
   * - ``st_done``
     - out
     - 1
     - clk
     - pulse: the oldest incomplete store has its bytes in the cache

L2 ports (east)
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 8 53

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``l2_req_valid``
     - out
     - 1
     - clk
     - miss request valid
   * - ``l2_req_ready``
     - in
     - 1
     - clk
     - L2 accepts the request
   * - ``l2_req_addr``
     - out
     - 42
     - clk
     - physical line address, bits 47:6
   * - ``l2_req_type``
     - out
     - 2
     - clk
     - 0 GetS, 1 GetM, 2 Upgrade (3 is never sent)
   * - ``l2_req_id``
     - out
     - 2
     - clk
     - fill buffer entry
   * - ``l2_fill_valid``
     - in
     - 1
     - clk
     - fill beat valid (no ready: every beat is taken)
   * - ``l2_fill_id``
     - in
     - 2
     - clk
     - entry that the fill answers
   * - ``l2_fill_state``
     - in
     - 2
     - clk
     - state granted, constant over the line
   * - ``l2_fill_data``
     - in
     - 128
     - clk
     - one chunk, chunks 0 to 3 in order
   * - ``l2_fill_credit``
     - out
     - 1
     - clk
     - pulse: one fill credit returned
   * - ``l2_evict_valid``
     - out
     - 1
     - clk
     - eviction beat valid
   * - ``l2_evict_ready``
     - in
     - 1
     - clk
     - L2 accepts the beat
   * - ``l2_evict_addr``
     - out
     - 42
     - clk
     - physical line address, constant over the line
   * - ``l2_evict_data``
     - out
     - 128
     - clk
     - one chunk, chunks 0 to 3 in order
   * - ``l2_evict_last``
     - out
     - 1
     - clk
     - fourth beat
   * - ``l2_probe_valid``
     - in
     - 1
     - clk
     - probe valid
   * - ``l2_probe_ready``
     - out
     - 1
     - clk
     - the block accepts the probe
   * - ``l2_probe_addr``
     - in
     - 42
     - clk
     - physical line address
   * - ``l2_probe_type``
     - in
     - 2
     - clk
     - 0 invalidate, 1 downgrade (2 and 3 must not be sent)
   * - ``l2_prsp_valid``
     - out
     - 1
     - clk
     - probe response beat valid
   * - ``l2_prsp_ready``
     - in
     - 1
     - clk
     - L2 accepts the beat
   * - ``l2_prsp_hit``
     - out
     - 1
     - clk
     - the line was present, constant over the response
   * - ``l2_prsp_dirty``
     - out
     - 1
     - clk
     - the line was in M and data follows, constant over the response
   * - ``l2_prsp_data``
     - out
     - 128
     - clk
     - one chunk when dirty, zero otherwise
   * - ``l2_prsp_last``
     - out
     - 1
     - clk
     - last beat of the response

TLB ports (north)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 8 53

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``tlb_req_valid``
     - out
     - 1
     - clk
     - refill request valid
   * - ``tlb_req_ready``
     - in
     - 1
     - clk
     - the L2 TLB accepts the request
   * - ``tlb_req_vpn``
     - out
     - 36
     - clk
     - linear page number that missed
   * - ``tlb_fill_valid``
     - in
     - 1
     - clk
     - refill valid
   * - ``tlb_fill_ready``
     - out
     - 1
     - clk
     - the block accepts the refill
   * - ``tlb_fill_vpn``
     - in
     - 36
     - clk
     - linear page number
   * - ``tlb_fill_ppn``
     - in
     - 36
     - clk
     - physical page number
   * - ``tlb_inv_valid``
     - in
     - 1
     - clk
     - request to invalidate every micro-DTLB entry
   * - ``tlb_inv_ready``
     - out
     - 1
     - clk
     - acknowledge, high only in the transfer cycle

Register port, clocks, resets and test (north)
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 8 53

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1176 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rp_clk``
     - in
     - 1
     -
     - register port clock, 5.0 ns, asynchronous to ``clk``
   * - ``rp_rst_n``
     - in
     - 1
     - async
     - register port domain reset, active low
   * - ``rp_req``
     - in
     - 1
     - rp_clk
     - four-phase request
   * - ``rp_ack``
     - out
     - 1
     - rp_clk
     - four-phase acknowledge
   * - ``rp_write``
     - in
     - 1
     - rp_clk
     - 1 write, 0 read
   * - ``rp_addr``
     - in
     - 4
     - rp_clk
     - register address
   * - ``rp_wdata``
     - in
     - 32
     - rp_clk
     - write data
   * - ``rp_rdata``
     - out
     - 32
     - rp_clk
     - read data, stable while ``rp_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - holds every clock gate open and gives ``rst_n`` and ``rp_rst_n`` direct control, 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, rp_clk
     - chain inputs, bit 15 on ``rp_clk`` and bits 14:0 on ``clk``
   * - ``scan_out``
     - out
     - 16
     - clk, rp_clk
     - chain outputs, as ``scan_in``


Loads
=====

Request and response data
-------------------------

A load names a linear address and a size. The set index is ``ldK_req_addr[11:6]`` and the chunk
is ``ldK_req_addr[5:4]``. Byte i of ``ldK_rsp_data`` (for i below 2^size) is byte
((addr[3:0] + i) mod 16) of the 16-byte chunk that holds the address, and bytes from 2^size up
are zero. An aligned access is therefore right-justified and zero-extended. An access that would
cross the chunk wraps around inside it, so the LSU splits such accesses.

Verdicts
--------

Every response carries one verdict. ``hit`` and ``replay`` are never both 1.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - verdict
     - hit, replay
     - the LSU
   * - hit
     - 1, 0
     - takes ``ldK_rsp_data``
   * - replay
     - 0, 1
     - reissues the load whenever it likes
   * - miss
     - 0, 0
     - reissues the load after ``ld_wake_valid`` names ``ldK_rsp_fbid``

The verdict is decided by the first rule below that applies.

1. Replay when the micro-DTLB has no entry for the page. The block also raises a refill request
   for the page unless a refill is outstanding.
2. Replay when the load's microtag matches a valid microtag of the set and the predicted way's
   data macro or tag macros are not granted to it. This happens when both ports predict the same
   way in one cycle (the port without priority loses, see below), or when a probe,
   fill, eviction or store takes either the way's data macro or its tag macros in that cycle.
3. Hit when the microtag matches, the predicted way's tag equals the page number from the
   micro-DTLB, its state is not I and both of its tag words have good parity.
4. Otherwise the load has missed, and the physical line {``ppn``, set} is looked up in the fill
   buffer:

   a. Replay when an entry for the line is already writing its line into the cache.
   b. Miss naming that entry when an entry for the line exists (the load merges into it).
   c. Replay when all four entries are in use.
   d. Miss naming a newly allocated entry otherwise.

Both revisions decide rule 2 for two loads that predict the same way in one cycle as follows.

* Base revision: port 0 always has priority.
* ECO revision: one flop names the port with priority. The core reset sets it to port 0. It
  changes to the other port at the end of every conflict cycle and holds otherwise. A conflict
  cycle is one in which both ports predict the same way and no probe, fill, eviction, store
  (in its second lookup cycle or its write) or tag sweep takes that way's data macro or tag
  macros. A store's first lookup cycle takes only tag macros that no load uses. A cycle in which both ports predict a way that an
  engine takes is not a conflict, because both loads replay. Port 1 therefore wins every second
  conflict and never loses two conflicts in a row. A load predicts a way when its microtag
  matches that way's valid microtag, whatever rule 1 decides for it. The same way means the
  same way number (one data macro), in any two sets.

In both revisions the port without priority replays whenever the port with priority predicts
the same way, even when that port loses the way as well. The ECO revision alternates per port,
not per load, so a load that replays and is reissued may meet the same port priority again.
When both loads of a conflict answer ``replay`` (the winner can replay by rule 1 or rule 4),
the ports do not show which port won, and the next winner is known only after a conflict in
which one load answers ``hit`` or ``miss``.

Acceptance, ordering and latency
--------------------------------

Each port answers every load it accepted with one response, in the order of acceptance. There
is no order between the two ports. The latency is given under Latency without contention.
``ldK_req_ready`` falls only while the
port's response queue could not hold the answers of every load in flight, while the block is in
reset or sweeping its tags (see Resets), and while a TLB invalidate is in progress. With
``ldK_rsp_ready`` held high and no reset or invalidate, both ports accept a load in every cycle.

Wake and conversion of misses to replays
----------------------------------------

``ld_wake_valid`` pulses once, with the entry in ``ld_wake_fbid``, for every fill buffer entry that
completes, whether a load, a store or both allocated it. After the pulse the entry can be
allocated again. When an entry completes, every miss response naming it that has not yet left the
block leaves as replay instead.

The rule to check is this. Every miss response naming entry F that is transferred in cycle t is
followed by a wake for F in a cycle later than t. A wake can come without any miss response
naming it.


Stores
======

The store address is physical. ``st_addr[11:6]`` is the set, ``st_addr[5:4]`` the chunk, and
``st_addr[3:0]`` are ignored because ``st_be`` gives the bytes. The block accepts at most one
store every two cycles, so ``st_ready`` is low in the cycle after every store transfer. At most
six accepted stores wait for their ``st_done``: four in the store queue, one merged chunk waiting
for its write and one written store whose ``st_done`` has not yet pulsed.

Stores complete in the order of acceptance. ``st_done`` pulses once for every accepted store,
when its bytes are in the data macro, and carries no ID. A store with ``st_be`` = 0 is
handled like any other store and also pulses ``st_done``.

* Hit on a line in E or M, with good parity in every way of the set: the chunk is read, merged
  with the enabled bytes and written back, and the line becomes M.
* Line in S or absent, or bad parity in any way of the set: the store waits in the single-entry
  store miss buffer and allocates a fill buffer entry, whose lookup handles the bad way as under
  Tag parity. A request goes to L2 (Upgrade for a line in S, GetM otherwise). ``st_ready`` stays
  low until this store has completed. The fill merges the store's bytes into the line, installs it
  in M, and then ``st_done`` pulses.

The LSU forwards a store's data to younger loads. It must forward to every load that the block
accepted before the cycle in which that store's ``st_done`` pulses, however late that load's
response is. A load accepted in the ``st_done`` cycle or later reads the new bytes from the cache.
For loads that the LSU covers by forwarding, the block may return the old or the new bytes.


Victims, fills and microtags
============================

A fill buffer entry is allocated by a load miss or a store miss. The allocation reads the tags of
all eight ways of the set. For a load it chooses a way in this order:

1. The way that holds the same physical line, under any microtag. Data and state are kept, no
   L2 request is made, and the entry completes at once with a wake. When the way's microtag is
   invalid or different, it is rewritten and ``mispredict_alias`` counts the completion. The way
   can also hold the line under the load's own valid microtag, when the load missed while its
   line was being installed. The entry then completes in the same way without a count.
2. The way whose valid microtag equals the new one.
3. An invalid way.
4. Pseudo-LRU among ways that no other entry has reserved and whose data macro has no fill or
   eviction pending.

For a store miss the victim is the way that holds the line. A line in S is invalidated and
requested with Upgrade. A line in E or M (found again after a lookup that missed for bad parity,
or installed since the store's lookup) is invalidated, evicted when it is in M, and requested with
GetM. When the line is absent, the victim is chosen by steps 3 and 4, as defined under
Replacement order.

Every victim, clean or dirty, is invalidated (state I, microtag invalid) when its way is reserved,
before its data is read and after any store that holds the set has written. A dirty victim's four
chunks are then sent east as an eviction, and a clean victim is dropped without a message. A
reserved way is excluded from later victim choices until its fill completes.

Whenever a microtag is written into a way, the same write clears the microtag valid bit of any
other way of the set with that microtag. That line keeps its tag and state, so stores, probes and
fills still find it, but loads can no longer reach it. A set never holds two valid equal
microtags.

A store carries no linear address, so an entry allocated by a store miss has no microtag. The
first load that merges into such an entry gives it that load's microtag, and the line is
installed under it. Without such a load the line is installed with the microtag invalid, the
first load to the line misses once, and step 1 rewrites the microtag without an L2 request.

A probe that invalidates a line also clears its microtag valid bit.

Replacement order
-----------------

Step 3 takes the lowest-numbered invalid way. Step 4 uses a tree pseudo-LRU of seven bits for
each set, which the core reset clears. Node 0 chooses between ways 0 to 3 and ways 4 to 7. Nodes
1 and 2 choose between the two pairs of the lower and of the upper half, and nodes 3 to 6 choose
within the pairs 0-1, 2-3, 4-5 and 6-7. A node bit of 1 points at the higher-numbered side.

A touch of a way points the three nodes on its path away from it and leaves the other four
nodes unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - touched way
     - bits written
   * - 0
     - node 0 = 1, node 1 = 1, node 3 = 1
   * - 1
     - node 0 = 1, node 1 = 1, node 3 = 0
   * - 2
     - node 0 = 1, node 1 = 0, node 4 = 1
   * - 3
     - node 0 = 1, node 1 = 0, node 4 = 0
   * - 4
     - node 0 = 0, node 2 = 1, node 5 = 1
   * - 5
     - node 0 = 0, node 2 = 1, node 5 = 0
   * - 6
     - node 0 = 0, node 2 = 0, node 6 = 1
   * - 7
     - node 0 = 0, node 2 = 0, node 6 = 0

Two kinds of event touch a way:

* A load hit on either port touches the way it hit. The touch is in the tree by the cycle in
  which the hit response is valid. Misses and replays touch nothing.
* A fill buffer entry that completes touches its way, which is the installed way for a fill and
  the way found by step 1 otherwise. The touch is in the tree by the cycle of the entry's wake
  pulse.

Stores, probes, evictions and victim choices touch nothing. Touches of one cycle apply in the
order port 0, port 1, fill buffer, so the last of them decides a node that they share.

The victim walk starts at node 0 and goes down to a way, at each node to the side that the bit
points at. When every way on that side is excluded, it goes to the other side instead. The
excluded ways are those that step 4 does not allow. When that would exclude all eight ways,
only the ways reserved by other entries of the set are excluded. For example, after touches of
ways 0 to 7 in that order the victim is way 0, and after touches of ways 7 down to 0 it is way 7.

Tag parity
----------

Each tag word holds two parity bits. Bit 0 is the XOR of the word's even-numbered data bits and bit
1 the XOR of its odd-numbered data bits, so a word of all zeros is good. One rule applies to every
tag reader. A way with bad parity never matches and is never written back to L2.

* A load whose predicted way has bad parity answers miss by rule 4 and allocates an entry in the
  usual way.
* A lookup of all eight ways by a fill allocation or a probe that finds a way with bad parity
  counts it in the parity counter, logs it in the error log, writes the way to I with good parity
  (microtag invalid) and treats it as invalid. The access then proceeds as a miss for that way.
* A store lookup that finds bad parity in any way of its set takes the miss path (see Stores).
  The fill allocation that follows logs and clears the bad way.
* The log's uncorrectable bit is set when the way might have been in M, that is when the state
  bits read M or the bad word is the high word that holds them.
* A single bad way is counted once. When several ways of one set are bad in one lookup, every one
  of them is invalidated, the counter grows by at least one, and the log takes the lowest way.


L2 link
=======

Requests
--------

A request carries the physical line address, a type and the fill buffer entry as its ID. GetS (0) is
sent for a load miss, GetM (1) for a store to a line that is absent or in E or M, and Upgrade (2)
for a store to a line in S. At most four requests are outstanding, one for each entry, and an ID is
not used again until the fill for it has arrived. The request for a line that is still in the
eviction buffer is held until that eviction's last beat has been accepted. The request for a line
whose probe response is still going out is held until the last beat of that response has been
accepted.

An Upgrade can reach L2 after L2 has already probed away the block's shared copy of the line,
because the copy is invalidated when its way is reserved. L2 answers it like a GetM.

Fills and credits
-----------------

L2 answers every request with one fill of four beats, chunks 0 to 3 in order, on any cycles.
``l2_fill_id`` and ``l2_fill_state`` stay constant over the line, and the beats of two fills are
never interleaved. A GetS fill carries S or E. GetM and Upgrade fills carry M and the whole line.
The block takes a beat in every cycle in which ``l2_fill_valid`` is high.

L2 keeps a credit count, which is 4 after reset. It spends one credit when it sends the first beat
of a fill and can start a fill only while it holds a credit. The block pulses ``l2_fill_credit``
once each time it frees an entry that has received a fill. An entry that completes without an L2
request (victim rule 1) returns no credit.

Evictions
---------

Only dirty lines are evicted, in four beats, chunks 0 to 3 in order, with ``l2_evict_last`` on the
fourth. L2 must complete the handling of an eviction whose last beat it has accepted before any
request that it accepts later. ``l2_evict_ready`` must never wait for a probe to be accepted or
answered.

Probes
------

An invalidate probe leaves the line in I. A downgrade probe leaves a line in E or M in S, and a
line in S unchanged. The block answers every probe with one response, in probe order.
``l2_prsp_hit`` is 1 when the line was present (S, E or M). ``l2_prsp_dirty`` is 1 when it was in
M, and the response is then four beats with chunks 0 to 3 and ``l2_prsp_last`` on the fourth.
Otherwise the response is one beat with ``l2_prsp_last`` = 1 and zero data. Dirty data includes
every store whose ``st_done`` has pulsed.

Once L2 has sent the first beat of a fill, it must send the other three without waiting for a
probe response. ``l2_probe_ready`` is low while the two-entry probe buffer is full. A probe
leaves the buffer when its response is ready to send, so up to three accepted probes can be
unanswered (two in the buffer and one whose response waits for ``l2_prsp_ready``).

The block answers a probe from its tags when no beat of a fill for the line has arrived, and
otherwise waits for that fill to be installed. This is correct only if L2 keeps two rules, found
by the message model:

* After L2 accepts a request for a line, it sends no probe for that line before the cycle after
  that fill's first beat.
* While a probe of a line is unanswered (until the last beat of its response), L2 handles no
  request for that line.

The fill and probe inputs each pass one input register. A probe checks the fill buffer in the
cycle after it is registered, when a beat registered one cycle earlier has been counted. A probe
sent in a later cycle than the fill's first beat therefore waits for the fill, and one sent in the
same cycle would be answered from the tags, which the first rule excludes.


Micro-DTLB refill and invalidate
================================

The micro-DTLB holds ``DTLB_ENTRIES`` entries (8 in this revision) of 4 KB pages, fully
associative, with round-robin replacement. A load that misses answers replay and raises
``tlb_req_valid`` with its page unless a refill is outstanding. If both ports miss in one cycle,
the request carries one of the two pages. After a ``tlb_req`` transfer the block sends no other
request until the ``tlb_fill`` transfer, and every request gets one fill. A fill whose page is
already present overwrites that entry. Any other fill writes the entry named by a single
round-robin pointer, even when another entry is invalid, and then advances the pointer by one,
from the last entry back to entry 0. The core reset sets the pointer to entry 0. An overwrite, an
invalidate and a fill that an invalidate discards leave it where it is. So does a fill transferred
in the cycle before the ``tlb_inv`` transfer, whose entry the invalidate clears.
``tlb_fill_ready`` is high whenever the block is out of reset and the tag sweep is done.

A load accepted two or more cycles after a ``tlb_fill`` transfer sees the new entry. A load accepted
earlier may see it or not.

``tlb_inv_valid`` asks the block to invalidate every entry. The block stops accepting loads,
clears every entry, marks an outstanding refill so that its fill is taken and discarded, and
waits until no load in the pipeline can use an old translation. It then raises ``tlb_inv_ready``
for one cycle, which is the transfer. A load accepted in the transfer cycle or later uses only
translations filled after the transfer. A load accepted before it may have used an old one.


Register port
=============

The register port is a four-phase handshake on ``rp_clk``.

1. The requester raises ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable.
2. The block performs the access and raises ``rp_ack``. On a read ``rp_rdata`` is valid from the
   cycle ``rp_ack`` rises and stays stable until ``rp_ack`` falls.
3. The requester drops ``rp_req``.
4. The block drops ``rp_ack``.

``rp_ack`` never rises while ``rp_req`` is low and never falls while ``rp_req`` is high. The
request crosses into ``clk`` through a two-flop synchronizer, the core performs the access and
captures read data into a holding register, and the acknowledge crosses back through a two-flop
synchronizer. On a write, ``rp_rdata`` has no meaning.

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 7 12 47

   * - address
     - name
     - bits
     - reset
     - access
     - meaning
   * - 0
     - ``mispredict_tag``
     - 31:0
     - 0
     - read, write
     - loads whose microtag matched, whose micro-DTLB lookup hit and whose macro was granted, but
       whose predicted way did not confirm the hit (verdict rule 4)
   * - 1
     - ``mispredict_alias``
     - 31:0
     - 0
     - read, write
     - completions by victim rule 1 that rewrote the way's microtag (it was invalid or
       different)
   * - 2
     - ``parity_errors``
     - 31:0
     - 0
     - read, write
     - tag parity errors, counted as under Tag parity
   * - 3
     - ``error_log``
     - 31:0
     - 0
     - read, write
     - first tag parity error, fields below
   * - 4 to 15
     - reserved
     - 31:0
     - 0
     - read zero
     - writes are ignored

The registers are in the ``clk`` domain and are cleared by the core reset only. A write stores all
32 bits of ``rp_wdata`` in any of the four registers, the error log included, so writing 0 clears
a register. A write and an event that reach a register in the same ``clk`` cycle leave the written
value. Counters stop at all ones. A load counted in ``mispredict_tag`` is counted whether its miss
response leaves as miss or is later turned into replay.

Both load ports can count a ``mispredict_tag`` event in one cycle. The second event waits in a
saturating backlog of 63 events, which the counter drains by one in every cycle without a new
event, so the count reaches the register a cycle or more after the event. Events are lost only
when both ports mispredict in about 64 cycles running.

The error log captures an error only while its bit 31 is 0, so it keeps the first error until
software clears it. A write with bit 31 set therefore stops capture. A captured error has the fields
below and zero in every other bit.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 31
     - valid
     - an error is logged
   * - 30
     - uncorrectable
     - the way might have been in M
   * - 15:10
     - set
     - set index
   * - 9:7
     - way
     - way
   * - 6
     - macro
     - 0 low tag word (tag bits 18:0), 1 high tag word (tag bits 35:19 and state). When both
       words of the way are bad, the high word.
   * - 5:4
     - syndrome
     - bit 4 set when parity bit 0 failed, bit 5 set when parity bit 1 failed


Test ports
==========

In functional mode ``scan_en`` and ``test_mode`` are 0. ``test_mode`` holds every clock gate open
and lets ``rst_n`` and ``rp_rst_n`` reach the registers without their synchronizers. The chains
are inserted during layout, so in the RTL ``scan_in`` and ``scan_en`` drive nothing and
``scan_out`` is 0. In the layout there are 16 chains. Chains 0 to 14 hold the ``clk`` flops and
chain 15 the ``rp_clk`` flops. Shift runs at 10 ns on both clocks with ``scan_en`` and
``test_mode`` at 1.


Resets
======

Each reset is synchronized in its own domain, so it reaches the logic two or three cycles of
that domain's clock after it falls, and leaves it the same time after it rises. A reset must stay
low for at least four cycles of its clock. The LSU, L2 and the L2 TLB share ``rst_n``. While
``rst_n`` is low they hold their valid and ready outputs low and ignore the block's outputs.

While a domain is in reset, and in the core domain until the tag sweep is done, every port of that
domain refuses transfers and sends nothing. ``ldK_req_ready``, ``st_ready``, ``l2_probe_ready``,
``tlb_fill_ready``, ``tlb_inv_ready`` and ``rp_ack`` are low, as are ``ldK_rsp_valid``,
``l2_req_valid``, ``l2_evict_valid``, ``l2_prsp_valid``, ``tlb_req_valid``, ``ld_wake_valid``,
``st_done`` and ``l2_fill_credit``.

Core reset alone (``rst_n``)
   Every piece of cache state is cleared: microtag valid bits, micro-DTLB, pseudo-LRU, every
   buffer, the counters and the error log. After the synchronized reset ends, a sweep of 64 cycles
   writes state I with good parity into every row of the tag macros. The west, east and TLB ports
   drop everything outstanding on both sides, and L2's fill credits restart at 4. The testbench
   waits for ``ldK_req_ready`` or ``st_ready`` to rise and makes its first access in the first
   cycle in which it is high. The register port holds ``rp_ack`` low for a request that the core
   has not yet performed, and completes it normally after the sweep.

Register port reset alone (``rp_rst_n``)
   Only the ``rp_clk`` side of the handshake is cleared, and ``rp_ack`` is low. Counters and the
   error log are kept. A request in flight is lost, and the requester must hold
   ``rp_req`` low while ``rp_rst_n`` is low. To avoid a stale acknowledge of the lost request
   ending a new handshake, the port takes no request for a few cycles after ``rp_rst_n`` rises.
   It takes requests from the ninth rising edge of ``rp_clk`` after the rise, also when an
   acknowledge was in flight at the reset, and a request raised after the rise waits at most
   until then.


Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or resource. Where it says
the order is free, the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two loads predict one way in one cycle
     - one answers replay by verdict rule 2. Two loads on different ways proceed together.
   * - load and store on one chunk
     - the forwarding boundary of the Stores section decides which bytes a load may return
   * - load and the fill of its line
     - the load merges (miss naming the entry) until the entry starts writing its line, and answers
       replay from then until the entry has completed
   * - load and a fill, eviction or probe on its way's macro
     - the other request takes the macro and the load answers replay
   * - load and a probe of its line
     - the order is free. The load hits with the data before the probe, or answers miss or replay.
   * - store and fill in one set
     - a store holds its set from its first tag read until its write is granted, about six
       cycles. A victim lookup of that set waits for it. A victim lookup that runs or waits on a
       set keeps new store lookups off that set until it is done. A fill's line writes go to its
       own reserved way, which no store can hit, and do not wait.
   * - store and probe of one line
     - the probe is ordered before the store's tag lookup or after its write, never between.
       Before, the store sees the probed state. After, dirty data includes the store's bytes. A
       probe that waits keeps new store lookups off its set.
   * - store miss and probe of one line
     - no interaction. The probe answers from the tags, and the store gets its line through its
       own fill.
   * - probe and eviction of one line
     - the probe waits until the eviction's last beat has been accepted, then answers miss
   * - probe and fill of one line
     - before the fill's first beat the probe answers from the tags without waiting. After the
       first beat it waits until the line is written and acts on the installed line. L2's rules
       under Probes exclude a probe in the same cycle as the first beat.
   * - two fills in one set
     - each entry reserves its own way, and a reserved way is never chosen again until its fill
       completes
   * - two fills with one microtag in one set
     - the fill that writes last keeps the valid microtag. The other line keeps its tag and state
       but loads cannot reach it until a miss rewrites its microtag by victim rule 1.
   * - aliased loads (one line, two microtags)
     - the order is free. Each miss moves the microtag to its own alias by victim rule 1 without
       an L2 request, and the other alias then misses once.
   * - TLB refill and lookups
     - as under Micro-DTLB refill and invalidate
   * - TLB invalidate and loads
     - as under Micro-DTLB refill and invalidate
   * - miss against a line in the eviction buffer
     - the entry is allocated and the load answers miss. The L2 request is held as under
       Requests.
   * - store miss against a pending load fill of its line
     - the store waits for that entry to complete, then repeats its tag lookup before it asks L2
       for ownership
   * - victim reserved while a store holds its line
     - the reservation waits for the store's write and then invalidates the line, which is now
       dirty and is evicted with the store's bytes
   * - store to a line whose way is already reserved
     - the line was invalidated at the reservation, so the store misses and asks L2 for the line
   * - store and a tag parity error in its set
     - the store takes the miss path, and its fill allocation logs and clears the bad way
   * - register access during a core reset
     - the order is free, and ``rp_ack`` shows the outcome. A request whose ``rp_ack`` rises
       before ``rst_n`` falls, or by the fourth rising edge of ``rp_clk`` after it, was performed
       before the reset, and the reset clears a written value. A request acknowledged later is
       performed after the sweep, on the state after reset, and a write then keeps its value.
   * - register write and counter event in one cycle
     - the written value is kept


Latency without contention
==========================

Only the load latency is exact. The other figures are upper bounds for the testbench's watchdogs
and hold when nothing else uses the resources involved.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - from
     - to
   * - load accepted in cycle N
     - response valid in cycle N+4 (the requirement is data within 5 and the verdict within 6)
   * - load that misses accepted in cycle N
     - ``l2_req_valid`` by cycle N+8
   * - load that misses the micro-DTLB accepted in cycle N
     - ``tlb_req_valid`` by cycle N+6
   * - store that hits accepted in cycle N
     - ``st_done`` by cycle N+8
   * - last beat of a fill in cycle N
     - ``ld_wake_valid`` by cycle N+6, ``st_done`` for a waiting store by N+8
   * - probe accepted in cycle N
     - first response beat valid by cycle N+8
   * - ``rst_n`` rises
     - ports ready within 72 ``clk`` cycles
   * - ``rp_req`` rises or falls, or the ninth rising edge of ``rp_clk`` after ``rp_rst_n``
       rises if that is later, with the core out of reset and the sweep done
     - ``rp_ack`` follows within 6 ``rp_clk`` plus 6 ``clk`` cycles

Throughput on conflict-free traffic is two loads per cycle, one store every two cycles, and one
line fill every four cycles, dirty victims included, when L2 answers as below.

Fill rate and L2 latency
------------------------

For integration, note that the fill rate depends on L2's answer time. A fill buffer entry is held
for about 13 cycles plus L2's answer time, from the miss that allocates it to the miss that takes
it again. The entry's victim lookup, request, four writes, install and release make up most of
it, and with a dirty victim the writes also wait for the victim's read-out. With four entries,
one line fill every four cycles needs that turn within 16 cycles, so the rate of 0.25 line fills
per cycle is reached only when L2 answers within about 2 cycles of accepting a request. For an
answer time of L cycles the rate is about 4 / (13 + L). The workload's L2 answers in the next
cycle.


Protocol model findings
=======================

The L2 protocol and the set pipeline were model-checked before the RTL was written. The models,
their sizes, their counterexamples and the test case that each became are in Protocol models.
Both models pass, and each design rule switched off makes a model fail.

* The message model holds the block's and L2's view of two lines: MESI state, fill buffer
  entries and credits, the eviction, probe and store miss buffers, and L2's directory, memory
  copy and the other cache's requests. A message that a state does not expect is an error.
* The pipeline model holds one set clock by clock, with its microtags, tags, fill, eviction and
  probe buffers, one store and one load port, against an L2 that answers in its own time.
* Both check ownership (L2 knows every owned or shared copy), data (every copy, fill, eviction,
  dirty probe response and load hit holds the latest value), order (no request overtakes the
  eviction of its line) and deadlock (every state can drain to idle, and no miss response leaves
  after the wake of its entry).

The models found the two rules under Probes that L2 must keep. One keeps probes of a line out of
the time between L2 accepting the request for it and sending that fill's first beat. The other
keeps requests for a line waiting while a probe of that line is unanswered. On the block's side
they led to holding a request while a probe response for its line is still going out. The models
also confirmed the credit rule. Only an entry that received a fill pulses ``l2_fill_credit``, so a
completion by victim rule 1 returns none.

These decisions were taken while writing the models, and the RTL follows them:

* The victim lookup's tag read, the invalidation of the victim and the capture of a dirty victim
  form one step, and no probe or store lookup of the set comes between them. The step waits while a
  store holds the set, so it sees the store's write and evicts the line as dirty.
* A store miss to a line in S takes the way holding the line as its victim and invalidates it at
  reservation, so L2 can receive an Upgrade after its probe removed the copy (see Requests).
* Victim rule 1 matches the physical line whether its microtag is valid or was cleared.
* ``ld_wake_valid`` carries one entry per cycle. The model delays a completion by victim rule 1
  that meets a fill's completion. In the RTL the two never meet, because both use the tag port and
  the victim lookup goes first.
* A store's own E to M tag write rewrites the word with good parity.

In the models a load that merges into an entry does not change the entry's microtag. The RTL
differs for an entry allocated by a store, which takes the microtag of the first load that merges
into it (see Victims, fills and microtags). The pipeline model also times a store in four cycles
against the RTL's eight, with the same rule that the set is held from the lookup to the write.

The models leave out the second load port and same-way arbitration, and a second outstanding
load on a port, so neither is model-checked (two loads outstanding exceeded 80 million states).
They also leave out pipelined stores, the micro-DTLB, chunks and byte enables, pseudo-LRU, parity
errors on lines in M, resets, the register port and the tag sweep. These are left to the
testbench.
