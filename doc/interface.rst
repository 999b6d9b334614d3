Ports and registers
===================

This page gives what you see at the ports and registers of ``ondioline_rge``.
It is written to be verified from: every number that a test needs is here
once, and every place where two requests can meet on one address or resource
says what the outcome is or that the order is free.

Ports
-----

All ports are scalars or packed vectors. Inputs are sampled and outputs change
on the rising edge of their clock. Every output of the block comes straight
from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 80 MHz in mission mode, 20 MHz during scan shift
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, synchronized inside the block
   * - ``hit_valid``
     - in
     - ``clk``
     - A hit transfer is offered
   * - ``hit_ready``
     - out
     - ``clk``
     - The block takes the offered transfer at this edge
   * - ``hit_channel[6:0]``
     - in
     - ``clk``
     - Collection-wire channel, 0 to 127
   * - ``hit_tick[6:0]``
     - in
     - ``clk``
     - Sample tick modulo 128
   * - ``hit_charge[7:0]``
     - in
     - ``clk``
     - Charge of the hit; 0 means the transfer carries no hit
   * - ``hit_last``
     - in
     - ``clk``
     - The transfer closes its tick
   * - ``rec_valid``
     - out
     - ``clk``
     - A region record is offered
   * - ``rec_ready``
     - in
     - ``clk``
     - The receiver takes the record at this edge
   * - ``rec_data[95:0]``
     - out
     - ``clk``
     - The region record
   * - ``pclk``
     - in
     - 
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, synchronized inside the block
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - ``pclk``
     - APB3 control
   * - ``paddr[11:0]``
     - in
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``pwdata[31:0]``
     - in
     - ``pclk``
     - Write data
   * - ``prdata[31:0]``
     - out
     - ``pclk``
     - Read data, 0 for an unmapped address
   * - ``pready``
     - out
     - ``pclk``
     - High in the access phase of every transfer, so there are no wait states
   * - ``pslverr``
     - out
     - ``pclk``
     - Error response, with ``pready``
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode: ``pclk`` is replaced by ``clk`` and the reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - Scan chain outputs; 0 in the RTL, where the chains are not yet stitched

Hit input
---------

Hits arrive sorted by tick and, inside a tick, by rising channel. A transfer
completes on a rising edge of ``clk`` where ``hit_valid`` and ``hit_ready`` are
both high. ``hit_ready`` may fall while ``hit_valid`` is high; the source then
holds the transfer. The ingest keeps one tick open at a time. Let ``d`` be
``(hit_tick - open tick) mod 128``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Effect
   * - ``d = 0``, charge not 0, channel above the last channel stored in this
       tick, which a charge-0 transfer or a dropped hit leaves unchanged
     - The charge is stored at (channel, tick). If the charge is above
       ``SEED_THR`` the hit also enters the seed list
   * - ``d = 0``, charge not 0, channel not above the last one stored
     - The charge is dropped and counted in ``HIT_DROPS``. ``hit_last`` still acts
   * - ``d = 0``, charge 0
     - Nothing is stored and no order is checked. ``hit_last`` still acts
   * - ``d`` from 1 to 63
     - The open tick and the ``d - 1`` ticks after it are closed, the ticks that
       carried no transfer as empty. Tick ``hit_tick`` is opened and the transfer
       is then taken as for ``d = 0``
   * - ``d`` from 64 to 127
     - The whole transfer, ``hit_last`` included, is dropped and counted in ``HIT_DROPS``
   * - ``hit_last`` high on a transfer that is not dropped
     - After its charge, the open tick is closed. The open tick is then the
       following one, and ``d`` of the next transfer is counted from it

Closing a tick writes every one of its 128 cells: a channel that carried no
hit reads as charge 0. A closed tick is never written again until its slot is
reused 128 ticks later. ``hit_ready`` is low while the ingest writes the words
of skipped ticks and while it waits for a ring port. During the window stall
described in the specification the skid buffer takes up to two transfers, and
``hit_ready`` then stays low. Charges are compared as unsigned numbers and
"above" means strictly greater.

After ``rst_n`` is released, ``hit_ready`` stays low until the core holds a
configuration (``STATUS.CONFIGURED``). The ingest then takes and discards every
transfer up to and including the first one with ``hit_last`` high, without
counting them in ``HIT_DROPS``. The tick named by the next transfer becomes
the first open tick. Cells of ticks that have not been written since ``rst_n``
was released are never grown into.

Region records
--------------

``rec_valid`` stays high with ``rec_data`` unchanged until the record is taken.
Records leave in the order in which their regions started, which is the order
of their seeds in the seed list.

Both signals come from an output register with a skid register behind it, and
``rec_ready`` acts on these two registers alone. A record is offered from the
edge on which its classification ends, provided the output register is empty
or is being taken on that edge, so you can take a record in every cycle in
which one is ready. A record that ends while an untaken record is offered
waits in the skid register and moves to the output register on the edge that
takes the offered one. While the skid register is full, the classifier keeps
its next record. The records-sent count of ``RECORDS`` includes a transfer one
cycle after the edge that completes it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Content
   * - 6:0
     - ``seed_channel``
     - Channel of the seed
   * - 13:7
     - ``seed_tick``
     - ``hit_tick`` of the seed
   * - 27:14
     - ``cells``
     - Cells in the region, the seed included
   * - 49:28
     - ``charge``
     - Sum of the charges of the region's cells
   * - 57:50
     - ``generations``
     - Number of generations, from 1 (the seed alone) to ``GEN_LIMIT``
   * - 67:58
     - ``peak_width``
     - Most cells added in one generation, generation 0 included, saturating at 1023
   * - 75:68
     - ``branches``
     - Branch points, saturating at 255
   * - 76
     - ``shower``
     - ``wide`` or ``spread`` or ``branched``
   * - 77
     - ``wide``
     - ``peak_width`` is at least ``WIDTH_THR``
   * - 78
     - ``spread``
     - The transverse spread is above ``SPREAD_THR``
   * - 79
     - ``branched``
     - ``branches`` is at least ``BRANCH_THR``
   * - 80
     - ``gen_limit``
     - A cell that would have joined generation ``GEN_LIMIT`` was left ungrown
   * - 81
     - ``overflow``
     - A cell was claimed while the frontier queue was full and was not expanded
   * - 95:82
     - 
     - 0

The definitions of generation, branch point and transverse spread are in the
specification, under "Region growth".

Registers
---------

APB3, 32 bits, no wait states. An access to an unmapped address, or a write to
a read-only register, completes with ``pslverr`` high and changes nothing. A
write to ``WINDOW`` whose ``BACK + AHEAD`` is above 96 or whose ``GEN_LIMIT`` is
0 also completes with ``pslverr`` and changes nothing. Reserved bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 6 52 20

   * - Address
     - Register
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ``ID``
     - RO
     - Block identifier
     - 0x4F52_4745
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``BYPASS_OFF``: pushed cells always pass through the frontier queue
     - 0x0000_0000
   * - 0x008
     - ``THRESH``
     - RW
     - [7:0] ``SEED_THR``, [15:8] ``GROW_THR``
     - 0x0000_0830
   * - 0x00C
     - ``WINDOW``
     - RW
     - [6:0] ``BACK``, [14:8] ``AHEAD``, [23:16] ``GEN_LIMIT``
     - 0x0060_1010
   * - 0x010
     - ``CLASS``
     - RW
     - [9:0] ``WIDTH_THR``, [23:16] ``BRANCH_THR``
     - 0x0003_000C
   * - 0x014
     - ``SPREAD``
     - RW
     - [11:0] ``SPREAD_THR`` in channel squared, 4 fraction bits
     - 0x0000_0040
   * - 0x020
     - ``STATUS``
     - RO
     - [0] ``CONFIGURED``: the core holds a configuration since ``rst_n``; [1] ``BUSY``: a region is growing or a record is waiting
     - 0x0000_0000
   * - 0x024
     - ``DROPS``
     - RO
     - [15:0] ``HIT_DROPS``, [31:16] ``SEED_DROPS``, each saturating
     - 0x0000_0000
   * - 0x028
     - ``RECORDS``
     - RO
     - [15:0] records sent, wrapping; [31:16] peak number of seeds held, at most 524
     - 0x0000_0000
   * - 0x02C
     - ``STALLS``
     - RO
     - [31:0] cycles in which ``hit_ready`` was low for the window stall, saturating
     - 0x0000_0000

The configuration registers live in the ``pclk`` domain and reach the core by
a handshake that repeats without end. A write is in force in the core no more
than 16 ``pclk`` cycles plus 16 ``clk`` cycles after its transfer completes.
The status registers are copied the other way by a second handshake. A status
read returns values that were in force in the core no more than 16 ``clk``
cycles plus 16 ``pclk`` cycles before the ``pclk`` edge that completes the read.
The counters count from the release of ``rst_n``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two lanes see the same ring cell
     - The cell is claimed by the oldest popped cell that sees it. The record is
       the one that sequential breadth-first growth in that order gives
   * - Read and write of one ring word in one cycle
     - Never issued. The write waits a cycle and its pending mark covers the read
   * - Ingest write and mark write on one bank
     - The mark is written first, and the ingest write waits. They never address
       the same word, since the ingest writes only the open tick
   * - Seed write and frontier push on one queue macro
     - The frontier push goes first. Seeds wait in an 8-entry buffer and take the
       port first only when the buffer holds 6 or more
   * - Configuration write during a region
     - The region keeps the configuration that was in force when it started. The
       ingest applies ``SEED_THR`` from the next tick that it opens
   * - Two APB writes in quick succession
     - Both are taken. The core can see the first alone, both, or only the second,
       and it never sees bits of two writes of one register mixed
   * - ``rec_ready`` and a new region closing
     - Free order inside the block. Up to three closed regions wait behind the
       record that is offered (one in the skid register and two in the
       classifier's buffer), and growth pauses at the next close after that

Resets
------

Each reset clears its own clock domain, enters at a clock edge of that domain,
and is released at one. The SRAM contents are never reset.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - ``hit_ready`` and ``rec_valid`` fall just after the second or third rising
       edge of ``clk`` after ``rst_n`` falls, and the rest of the core enters reset
       one cycle later. The ingest, the seed list, the region
       being grown, the waiting records and the counters are cleared. A transfer
       completed on the edge where ``hit_ready`` falls is taken and then discarded.
       The configuration registers keep their values, and the configuration is
       sent to the core again after the release. While ``rst_n`` holds the core,
       the status registers keep the values last copied, and the age bound holds
       again 16 ``clk`` plus 16 ``pclk`` cycles after the release
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - ``pready`` is low while the reset is in force, so no APB transfer is taken.
       The configuration registers return to their reset values, and the core
       receives those values by the handshake, as if they had been written. The
       core goes on growing regions. For 16 ``pclk`` plus 16 ``clk`` cycles after
       the release, a status register can read its reset value
   * - Both together
     - both lengths
     - Both effects. The core starts with the reset values of the configuration

``rst_n`` must be applied once after power-up, with ``clk`` running. A reset
that is shorter than its minimum is not supported. In test mode both resets
act at once through the bypass of their synchronizers.
