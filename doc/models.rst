===============
Protocol models
===============

The L2 protocol and the set pipeline were checked with two Murphi models before the RTL was
written. ``model/l2_messages.m`` holds the messages between the block and L2. ``model/pipeline.m``
holds one set of the cache clock by clock, with its tables and buffers, against an L2 that answers
in its own time. ``make model`` runs both through ``model/run.sh``, which generates each verifier
with rumur, compiles it with ``-O2 -mcx16`` and runs it on four threads. It runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 52

   * - model
     - states
     - time
     - size
   * - ``l2_messages``
     - 207,379
     - 4 s
     - 2 lines, 2 fill buffer entries and credits, 1 eviction entry, 1 probe entry, 4 beats
   * - ``pipeline``
     - 2,973,298
     - 162 s
     - 1 set, 2 ways, 2 lines, 2 microtags, 2 fill buffer entries, 1 eviction entry, 1 probe
       entry, 1 store, 1 load port with 1 load outstanding

Both models pass, with deadlock detection on. ``model/run.sh mutants`` switches each design
rule of the models off in turn and expects the model to find an error. Every mutant is caught
(see Counterexamples below).


What the models check
=====================

We check the same four properties in both models.

* Ownership. A line in E or M in the block is known to L2 as owned by the block, and a line in S
  is known to L2 as present. In the message model the other cache is never an owner beside the
  block. In the pipeline model a set holds a line at most once and a microtag in at most one
  valid way.
* Data. Every copy of a line carries a bit that says it holds the latest value, and every write
  clears the bit on all other copies. The bit must be set on every copy in the cache, in a fill,
  in the eviction buffer, in a dirty probe response and on every load hit. Memory must be latest
  unless a dirty copy exists. A store must never merge into a stale line.
* Order. L2 must never accept a request for a line whose eviction it has not yet received, nor a
  probe response or eviction from a cache that does not own the line. A message that a state does
  not expect stops the model: a fill beat for an entry that is not waiting, a fill in the wrong
  state, a duplicate request ID, an Upgrade from an owner, a fill onto a valid way, and more
  credits than entries.
* Deadlock. From every state the model can drain to idle (a liveness property). In the pipeline
  model a miss response must also leave before the wake of its entry, because a later request
  that reuses the entry can otherwise wake a lost load and hide the hang.

Cover statements confirm that the cases of the design review are reached: a store to a clean victim
after reservation, a miss held behind the eviction of its line, a store miss waiting for a load
fill, a tag parity error found by a load and by an all-way lookup, a miss turned into replay at
completion, probes waiting for an eviction and for a started fill, an Upgrade after the shared
copy was probed away, and a fill waiting for a credit.


L2 message model
================

The block's side holds the MESI state of each line, the fill buffer, the request register, the
eviction buffer, the probe buffer and the store miss buffer. L2's side holds a directory entry
per line for the block (none, shared or owner), the other cache's state, the memory copy, the
granted fills, the credit count and the outstanding probe. The other cache is represented by its
requests, which make L2 probe the block, and by its writes and drops.

The block may evict or drop any line at any time, because the victim choice is not part of this
model. Fills, evictions and dirty probe responses have four beats. L2 takes eviction and probe
response beats whenever it likes, which models the ready back-pressure. Credit pulses reach L2
after any delay.

L2 in the model obeys these rules, and the model shows that each is needed:

* A request accepted after an eviction's last beat is handled after that eviction.
* Eviction beats are never made to wait for a probe response.
* Once the first beat of a fill is sent, the rest follow without waiting for a probe response.
* After L2 accepts a request for a line, it sends no probe for that line until it has sent the
  first beat of that fill.
* While a probe of a line is unanswered, L2 handles no request for that line.

The last two rules are new. The block answers a probe from its tags when no beat of the line's
fill has arrived, which is correct only if L2 ordered the probe before the request. L2 must
therefore keep the line busy from accepting the request to sending its first fill beat, and
from sending a probe to receiving the last beat of its response.


Pipeline model
==============

The model takes one step per clock. Within a step the units act in the order of macro priority:
probe lookup, fill write, victim choice, store, load. An all-way tag read takes every tag macro
for the cycle, so a load in its U stage replays. The load pipe has the U, M and R stages and a
two-entry response queue with ``ldK_rsp_ready`` back-pressure. The load-store unit issues one
load at a time and one store at a time, and checks the forwarding boundary: a load accepted in
the ``st_done`` cycle or later must hit the stored value, and a load accepted earlier while a
store to its line is pending is covered by forwarding and not checked.

Three linear addresses reach the two lines: line 0 and line 1 under microtag 0, and line 0 under
microtag 1. This gives both the alias case (one line, two microtags) and the shared microtag case
(two lines, one microtag).

A store hit is looked up in cycle N+1, read in N+2 and written in N+3, and ``st_done`` pulses in
N+4. The set is held from N+2 to N+3. Probes, victim choice and fill writes wait while it is held.

L2 in this model obeys the five rules of the message model. Nobody else writes a line, since the
message model covers that.


What the models leave out
=========================

* The second load port and same-way arbitration. A run with two loads outstanding exceeded
  80 million states without finishing, so the model keeps one.
* Pipelined stores. The model accepts a store only when the previous one has completed, so two
  stores are never in the store pipe together.
* The micro-DTLB, whose only effect on these rules is a replay.
* Chunks and byte enables. A line is one chunk, fill and eviction beats are reduced to a first
  and a last beat, and a store writes the whole chunk. The middle beats carry no event that
  another rule depends on.
* The chunk reads of a dirty victim. The eviction buffer takes the data in the step that
  invalidates the victim, because nothing else can write a reserved, invalid way.
* Pseudo-LRU. Step 4 of the victim choice may take any way that is not reserved.
* Tag parity errors on lines in M. Such a line loses its data by design and is logged as
  uncorrectable, so the data check would flag it. One parity error is injected per run.
* Resets, the register port and the tag sweep.


Decisions taken while writing the models
========================================

* The tag read of the victim choice, the invalidation of the victim and the capture of a dirty
  victim into the eviction buffer form one step. No other tag access to the set may come between
  the read and the invalidation. The step waits while a store holds the set, so it sees the
  store's write and evicts the line as dirty.
* A store miss to a line in S takes the way holding the line as its victim. It is invalidated at
  reservation like any victim, so loads to the line miss until the Upgrade fill arrives. L2 can
  therefore see an Upgrade for a line whose shared copy its own probe has already removed, and
  answers it with the whole line in M.
* A store-only entry installs its line with the microtag invalid. A load that merges into an
  entry does not change the entry's microtag.
* Victim rule 1 matches the physical line whether its microtag is valid or was cleared.
* Only an entry that received a fill pulses ``l2_fill_credit``. An entry that completes by victim
  rule 1 took no credit and returns none.
* ``ld_wake_valid`` carries one entry per cycle. A fill write has priority, and a rule 1
  completion in the same cycle waits one cycle.
* A store's own tag write (E to M) rewrites the word with good parity, even if the word went bad
  after the store's lookup.
* The load-store unit ignores a wake that arrives in the same cycle as the miss response that
  names the entry. The block never needs this, because it turns that response into replay.


Counterexamples
===============

Each row is a rule switched off, the error the model then finds, and the testbench case that it
should become.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - rule switched off
     - error found
     - testbench case
   * - miss held behind eviction (both models)
     - request overtook the eviction of its line
     - A store makes line A dirty, a fill evicts it, L2 holds ``l2_evict_ready`` low and the LSU
       loads A. No request for A may appear before the eviction's last beat. The load then
       returns the stored bytes.
   * - probe waits for a started fill (both models)
     - owned fill, owner unknown to L2
     - A probe of line A arrives after the first fill beat of A. The response must wait until
       the line is written and then report it present (dirty with data for a store miss).
   * - probe waits for eviction (both models)
     - eviction from a cache that does not own the line
     - A probe of line A while A is in the eviction buffer and ``l2_evict_ready`` is low. No
       response until the last eviction beat is accepted, and then a miss.
   * - L2 sends no probe before the first fill beat
     - a second owner, or stale fill data
     - The L2 model of the testbench asserts this rule. A probe of A while the GetS for A waits
       on ``l2_req_ready`` is answered from the tags at once, and the GetS is served after it.
   * - L2 handles no request while probing the line
     - granted data is stale
     - A dirty probe response for A held by ``l2_prsp_ready`` while the LSU loads A. The load
       must return the probed data.
   * - store holds set and way
     - store writes a way it no longer owns
     - A store hit on way w while a fill chooses w as victim, and again with a probe of the line.
       The store's bytes must appear in the eviction or probe data.
   * - miss turned into replay at completion
     - miss response leaves after the wake of its entry
     - A load merges into the store miss entry of its line, and ``ldK_rsp_ready`` is held low
       until that fill has completed. The response must be replay.
   * - microtag write clears equal microtags
     - one valid way per microtag
     - Line P under microtag X, line Q under Y, and a load of P through an address that hashes
       to Y. Afterwards no two ways hold Y, and a load of Q misses once and refills its microtag.
   * - same line first in victim choice
     - owner unknown to L2
     - A load of line P through its second microtag while P is in E. No L2 request, the
       mispredict counter 1 counts, and P stays in E.
   * - store miss waits for a pending load fill
     - a second entry for one line
     - A load miss to A is outstanding and a store to A follows. Exactly one request for A at
       a time, and the store completes after the fill.
   * - reserved ways excluded
     - fill writes a way that is not invalid
     - Two misses to different lines of one set while the first fill is outstanding. The two
       entries must reserve different ways.
   * - credit only after a fill
     - more credits than fill buffer entries
     - An alias miss completed by victim rule 1. The testbench counts credits and fails when
       they exceed 4.

The tag parity case is reached in the pipeline model without a counterexample. Its testbench
case injects bad parity into a clean way: a load predicted there answers miss and refills the
line, and the all-way lookup logs the error once.


Running the models
==================

.. code-block:: sh

   make model                  # both models, one result line each
   model/run.sh mutants        # every rule switched off in turn, each must fail

A failed invariant, assertion, uncovered case, deadlock, time-out after five minutes or a
verifier that cannot be built makes the script exit non-zero. The logs and counterexample traces
are in ``build/model/``.
