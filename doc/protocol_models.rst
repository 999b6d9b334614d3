Protocol models
===============

The ring's marking protocol is checked by two Murphi models before its RTL is
written. The message model (model/murphi/ring_messages.m) covers the ring
words, the pending-mark table, the ingest and the window. The pipeline model
(model/murphi/lane_pipeline.m) covers the growth pipeline cycle by cycle.
Both are small enough for an exhaustive search, and both are run by
``make model`` outside CI:

.. code-block:: sh

   make model                                          # both models as designed
   model/murphi/run.sh lane_pipeline BAD_OVERTAKE      # one known-bad variant

The script translates each model with rumur (Debian package ``rumur``),
compiles the verifier with ``-O2 -mcx16``, runs it on two threads with a limit
of five minutes, and fails when a model reports an error, crashes or runs out
of time, or when a tool is missing. Generated C, verifiers and traces are
written to build/murphi.

Message model
-------------

The model is a sequence of clock cycles. In each cycle the growth engine may
request any cells of its frontier, so the order of growth is left free and
every timing of reads against marks and ingest writes is explored. Hits
arrive at any time, and their charges are chosen freely for every cell.

.. list-table:: Size of the message model
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Hit stream
     - 6 ticks of 2 channels, every hit above both thresholds
   * - Ring
     - 5 slots, one bank and one word of two bytes per slot
   * - Window
     - ``BACK`` 2, ``AHEAD`` 0
   * - Lanes
     - 2, one word-column request each per cycle
   * - Pending-mark table
     - 4 entries per bank, written in order
   * - Seed checks
     - One seed per check, with the held result and its repeat

Tick 5 reuses the slot of tick 0, so the ingest's hold and the seed ageing
are both exercised. The seed ageing keeps the ratio of the specification: a
seed is dropped once ``ks - BACK + 4 <= open tick``, one tick before its
window start would be reused.

The model reports an error when:

* a cell is claimed twice, by two requests or by two regions;
* a region ends with an unclaimed cell above ``GROW_THR`` next to one of its
  own cells inside its window (a lost cell);
* a read and a write meet on one word in one cycle;
* a mark is written to a word that holds a newer tick than the claim;
* the ingest writes a slot whose tick lies in the window of the growing
  region, or a request reads a slot that no longer holds its tick;
* a claim finds its bank's table full;
* a seed check reaches PUSH in the same cycle as a claim of the region;
* a state cannot move (rumur's stuttering deadlock check). The model starts a
  new hit stream after the last one, so that the end of a stream is not
  reported as a deadlock.

Pipeline model
--------------

The model grows one region through the five stages of "Growth pipeline",
cycle by cycle, with the arbiter's prefix in age order, the edge cell's second
request, the generation fence, the duplicate masks, the pending-mark table and
its port-0 writes, the push FIFO, the queue writes and the bypass. The
pipeline is deterministic once the map, the seed and ``BYPASS_OFF`` are
chosen. The only free choice is the seed write that takes the queue's port 0
from the frontier, which the model allows in any two cycles of a region.

.. list-table:: Size of the pipeline model
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Grid
     - 4 ticks of 3 channels, every map and every seed
   * - Words
     - Two cells a word, so channels 1 and 2 are edge cells and channel 2
       fills half a word
   * - Banks
     - One per tick, two addresses each
   * - Lanes
     - 2
   * - Queue
     - 12 entries, up to 4 writes a cycle
   * - Pending-mark table
     - 4 entries per bank, written in order
   * - Cycle limit
     - 80 cycles a region

With four ticks, cells at ticks 0 and 3 read disjoint banks, which is the
smallest grid in which a younger request can overtake an edge cell on free
banks.

At the start the model grows the region sequentially, as "Order of growth"
defines it, and keeps each cell's breadth-first distance and claim order. It
reports an error when:

* a cell is claimed twice, or a cell connected to the seed is never claimed;
* a cell's generation differs from its breadth-first distance;
* a cell is claimed at another place in the order than sequential growth
  gives, which would change the record;
* the parity of an entry decodes to another generation than the one it was
  pushed with;
* a bank reads two addresses in one cycle, a PUSH has no read data, or a read
  and a mark write meet on one word;
* a claim finds its bank's table full;
* the region has not closed, with its marks written, after 80 cycles. This
  bound stands for the deadlock check.

What the models leave out
-------------------------

Both models leave out:

* the charge values, moments, branch test, classifier and record;
* ``GEN_LIMIT`` and the overflow of the frontier queue, so the cells that
  are claimed without being expanded are not covered;
* configuration changes, resets and ``rec_ready``.

The message model also leaves out charges between ``GROW_THR`` and
``SEED_THR``, the order of growth, the bank arbiter (with one word a bank,
requests never meet at different addresses) and seeds checked four at a time.
Because every bank holds one slot, an ingest write and a mark never share a
bank at different addresses, as slots ``s`` and ``s + 8`` do in the ring.

The pipeline model also leaves out the ingest, the window masks (the grid is
the window), seed checks and the start of the next region, and pops of more
than two entries.

Decisions
---------

The specification leaves these points open. The models fix them as follows,
and the RTL should do the same.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Decision in the models
   * - Seed check and the table
     - The seed check's PUSH looks the seed up in the pending-mark table, as
       a growth request does. Without it a seed claimed in the cycle of the
       check's READ passes the check (see the results)
   * - Seed check start
     - A check is sent only in a cycle in which REQUEST grants no region
       request and the frontier is empty
   * - Table room
     - REQUEST grants nothing when, for some bank, the entries held plus one
       for each of READ and PUSH that read the bank, plus one for the new
       request, exceed the table's 4 entries
   * - Table write order
     - Only the oldest entry of a bank is written. It waits while its word is
       read. Marks go ahead of the ingest on port 0
   * - Generation fence
     - None in the design, as in the RTL. With ``WITH_FENCE`` a request of
       generation ``g + 1`` waits while a request of ``g`` is in READ or left
       ungranted in REQUEST, as in the first plan
   * - Lane release
     - A lane is free for POP or the bypass in the cycle in which its cell's
       last request is granted
   * - Bypass
     - Pushed cells go to free lanes only when the queue and the push FIFO
       were empty at the start of the cycle
   * - Ring hold
     - Each pending mark keeps the window start of its region, and the ingest
       opens no tick that would reuse that slot while the mark is pending
   * - Thresholds
     - ``SEED_THR`` is taken to be at least ``GROW_THR``, so every seed is
       above the growth threshold

Results
-------

Each model was run as designed and with each known-bad variant switched on by
its constant, one run of model/murphi/run.sh (two threads) for each row. The
count of a failing run is the states explored up to its first error, which
depends on the order of the search.

.. list-table::
   :header-rows: 1
   :widths: 14 36 28 12 10

   * - Model
     - Variant
     - Result
     - States
     - Time (s)
   * - messages
     - as designed
     - No error
     - 4,210,875
     - 132
   * - messages
     - ``BAD_NO_WAIT``, a mark ignores a read of its word
     - Read meets write on one word
     - 123,937
     - 1
   * - messages
     - ``BAD_EARLY_FREE``, an entry leaves when its write is issued
     - Cell pushed twice
     - 19,119
     - 0
   * - messages
     - ``BAD_SEED_UNMASKED``, the seed check ignores the table
     - Cell pushed twice
     - 25,949
     - 0
   * - messages
     - ``BAD_EARLY_RELEASE``, the hold ends with growth
     - No error
     - 4,210,875
     - 134
   * - messages
     - ``BAD_INGEST_FIRST``, the ingest goes ahead of marks
     - No error
     - 4,210,875
     - 134
   * - messages
     - both of the last two
     - No error
     - 4,210,875
     - 134
   * - pipeline
     - as designed, without the fence
     - No error
     - 2,742,190
     - 71
   * - pipeline
     - ``BAD_OVERTAKE``, younger requests pass a blocked one
     - Cell claimed out of sequential order
     - 341,765
     - 50
   * - pipeline
     - ``WITH_FENCE``, the first plan's generation fence
     - No error
     - 2,742,698
     - 73
   * - pipeline
     - ``BAD_OVERTAKE`` with ``WITH_FENCE``
     - Cell claimed out of sequential order
     - 354,594
     - 52
   * - pipeline
     - ``BAD_EARLY_FREE``, an entry leaves when its write is issued
     - Cell pushed twice
     - 662,081
     - 55
   * - pipeline
     - ``BAD_NO_TABLE``, PUSH ignores the table
     - Cell pushed twice
     - 643,735
     - 53
   * - pipeline
     - ``BAD_NO_WAIT``, a mark ignores a read of its word
     - Read meets write on one word
     - 492,136
     - 53

The hold variants of the message model explore exactly the states of the
design, which shows that no state of the model depends on the hold after
growth or on the order of port 0.

Neither model found a counterexample on the design as specified. The runs
show the following.

**A seed check needs the table.** Tick 0 holds hits on channels 0 and 1 of one
word. The region of seed (0, 0) claims (0, 1) in the PUSH cycle in which the
check of seed (0, 1) reads the word, so the check reads the old byte. The
claim was made before the check's PUSH, so the held result is not dropped.
Only the table entry, still pending at the check's PUSH, stops a second region
from starting at (0, 1). With the lookup left out, or with the entry leaving in
the cycle of its write, the cell is claimed twice.

**An edge cell's second request must end the prefix.** In a grid with hits at
(0, 0), (0, 1), (0, 2), (1, 0) and (2, 0) (tick, channel, two cells a word)
and the seed at (0, 0), the seed claims (0, 1) and (1, 0). The edge cell (0, 1) is granted its
own word, and (1, 0), younger, shares that read. In the next cycle (0, 1)
reads its neighboring word and claims (0, 2), but (1, 0) has already claimed
(2, 0) a cycle earlier. The queue order then differs from sequential growth,
and every later claim and branch count can differ. In the design (1, 0) waits
a cycle behind the second request.

**The generation fence is not needed.** With the prefix in strict age order,
the requests in flight are always in age order, and the model finds no error
with or without the fence. With both the fence and the strict prefix removed,
the first error is again the order of claims. A copy of the model without the
order check, run once with two lanes and once with three, shows no wrong
generation: on a grid of three channels, every older cell of generation ``g``
that can claim the younger cell is itself next to the contested cell and
claims it first. The wrong generations of the design review need a larger
grid than the model's. The RTL has no fence, and the model's default follows
it. The parity bit needs at most two generations in flight, which follows from
the age order, because a cell's children reach REQUEST four cycles after it
at the earliest.

**The ring hold is not exercised at this size.** With marks first on port 0,
the ingest can only overtake a mark that is blocked by a read, and in the
message model every such read holds the same slot in its own window. The
hazard needs a table whose oldest entry is blocked by a read of another slot
of the same bank, with the entry for the reused slot behind it. That takes two
slots in one bank and a window of at least four ticks, which the message model
does not reach within its time limit, so the hold variants show no error. The
testbench must cover it with a region that ends with marks pending in two
slots of one bank while the ingest waits to reuse the older slot.

Bench cases
-----------

Each case below comes from a run above and belongs in tests/cases/.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus
   * - Seed claimed during its check
     - Two seed-level hits on channels ``4n + 1`` and ``4n + 2`` of one tick
       and nothing else within two cells of them. The check of the second
       seed reads the word in the PUSH cycle of the first region's only
       request. Expect one record of two cells
   * - Edge cell and a younger sharer
     - Seed at (k, 4n + 2), with hits at (k, 4n + 3), (k, 4n + 4),
       (k + 1, 4n + 2) and (k + 2, 4n + 2), each (tick, channel). Cell
       (k + 1, 4n + 2) shares the read of the edge cell's first request.
       Expect the record of sequential growth, with (k, 4n + 4) queued ahead
       of (k + 2, 4n + 2)
   * - Marks pending at reuse
     - A region with window start ``s`` whose last claims fall in slot
       ``s + 8`` and then in slot ``s`` of the same bank, followed at once by
       a region whose window holds ``s + 8`` but not ``s`` and reads that
       word, while the ingest waits to open the tick that reuses ``s`` with
       hits in that word. Expect no lost hit in the new tick
