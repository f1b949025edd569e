.. ============================================================================
.. specification.rst : function, clocking and floorplan of mfs
.. ============================================================================

=====================
mfs Specification
=====================

1 Design
========

``mfs`` is the mirrored-memory patrol scrubber and failover block of one DDR5-4400
channel pair. It sits between the upstream request fabric and the two channel
schedulers. Copy 0 of every mirrored line is held on the primary channel (west) and
copy 1 on the mirror channel (east). A server processor with twelve channels holds six
instances.

Demand writes inside eight programmable mirrored ranges are encoded with (72,64)
SEC-DED check bits and sent to both channels. Each demand read is steered to a healthy
copy with the failed-range maps, and a read returned uncorrectable is reissued to the
other copy. Patrol reads both copies of each mirrored line in idle command slots,
checks and compares them, and repairs the bad copy. After a DIMM swap, resilver copies
the good copy back one 2 MB granule at a time.

The block is implemented flat in ASAP7 at 1.1 GHz with eight SRAM macros. Every demand
path moves one 64-byte line every two cycles, which is the channel peak of 35.2 GB/s.
Ports, registers and the outcome of colliding requests are given in doc/interface.rst.

2 Address map
=============

Each channel holds 64 GB, which is 2^30 lines of 64 bytes, or 32,768 granules of 2 MB
(2^15 lines each). ``up_req_addr`` bit 30 selects the window and bits 29:0 are the
channel line address. Window 0 is the primary channel and window 1 the mirror channel.
The granule of a line is bits 29:15 of its address.

A mirrored range is a granule interval [base, limit) set in a ``RANGE`` register with
its enable bit. The decode of a demand access is given in the following table.

===========  ======================  ===============================================
Window       Inside an enabled       Handling
             range
===========  ======================  ===============================================
0            yes                     mirrored: writes to both copies, reads steered
0            no                      primary channel only, no failover, no patrol
1            yes                     decode error (the space holds copy 1)
1            no                      mirror channel only, no failover, no patrol
===========  ======================  ===============================================

Ranges may overlap. A line is mirrored when it lies in any enabled range.

3 Function
==========

3.1 Demand writes
-----------------

A demand write takes one request and two ``up_wdat`` beats. The write is decoded,
steered and then enters both channel queues in the same cycle if it is mirrored, or
its window's queue if not. Its two beats are encoded into four codewords each
(section 5) and follow on each target channel's write data port in command order.

A demand write to a line is held ahead of the channel queues while an earlier demand
read of that line is in flight and may still need a reissue, that is, until that
read's first attempt has returned correctable, or its reissue has entered the other
channel's queue. A return is known to be correctable once both beats have been checked
and a response slot has taken the line. That is 4 cycles after its last beat on the
return port at the earliest, later while all four response slots are taken, and always
3 cycles before the first beat of the read's response can be valid on ``up_rsp``. The
held write can enter the queues in the next cycle. Requests behind the held write wait
too. Reissues pass the held write. This keeps a reissued read from returning the data
of a later write, and it lets an uncorrectable first copy always be retried.

3.2 Demand reads
----------------

The demand read pipeline is shown in the following table. Cycle 0 is the cycle in
which ``up_req_valid`` and ``up_req_ready`` are both high.

=====  ========================================================================
Cycle  Work
=====  ========================================================================
0      request taken into the intake register
1      range decode; the map macro of each copy whose channel is online takes row
       ``granule[14:7]``
2      map data, bit select with ``granule[6:0]``, copy choice, tag allocation,
       retry row written, all registered
3      command enters the chosen channel queue, or bypasses an empty queue into
       its output register
4      ``pri_cmd_valid`` or ``mir_cmd_valid`` is high at the latest
=====  ========================================================================

Cycle 4 holds also for a read accepted right behind a write or a configuration access,
``MAP_DATA`` included. A read reaches its command later only in the following cases.

- No demand tag is free (below).
- Its channel's command port is not ready, or earlier commands wait in that channel's
  queue.
- A read ahead of it waits for room in its own channel's full command queue (eight
  entries and the output register), since it then holds the head of the order.
- A reissue takes the command slot, since reissues go before the stream.
- A request ahead of it waits, such as a demand write held by the rule of section 3.1
  or waiting for its two ``up_wdat`` beats, for write data room or for the encoder,
  which takes one write every two cycles. That includes a write that sends no command
  (one answered with a decode error, a mirrored write with both channels offline, or an
  unmirrored write whose channel is offline), whose beats the encoder drops. Others are
  a ``MAP_DATA`` write waiting for an earlier map write of another bit, a ``MAP_DATA``
  access waiting for the failed bits of missed writes, or a ``CTRL`` write that brings
  a channel back (section 3.7).
- Immediate responses wait for ``up_rsp``, because the port stalls or carries read
  responses, which take it in turn with them. These are the responses of configuration
  reads, decode errors and reads answered poisoned without a channel access, and of
  reads that the retry unit answers poisoned with no return to answer from, that is, a
  read outstanding on a channel taken offline or a reissue that waited until its copy
  was taken offline or marked failed (sections 3.7 and 3.9). Reads answered after a
  return, poisoned or not, are read responses. A response from the request stream
  counts from the cycle after its range decode until its last beat is valid on
  ``up_rsp``. With four waiting, a request leaves the intake only in a cycle in which
  range decode holds no read and no other request answered immediately, so a stream of
  reads leaves it in every second cycle. With five, no request leaves it. The response
  unit holds a fourth only when a response from the retry unit enters in the same cycle
  as one from the stream, and while it holds four, the counts are five and six.
- The maps are cleared after reset, with ``up_req_ready`` low.

A mirrored read goes to copy 0 unless copy 0's failed bit is set or channel 0 is
offline, and then to copy 1. If both copies are failed or offline, the read is answered
poisoned without a channel access. The retry row of the tag keeps the line address, the
identifier, the copy read and the other copy's failed bit at steering time.

Demand reads use tags 0 to 63. While all 64 are in use, no request of any kind leaves
the intake, so a read that reaches it waits there with every request behind it. A tag is
released two cycles before the first beat of its read's response can be valid on
``up_rsp``. A read waiting for it then proceeds as if it had been accepted in the cycle
of the release, and its command is valid in the fourth cycle after it. A return is
checked codeword by codeword. If every codeword is clean or corrected, the line is
answered ``ok`` or ``corrected``. If any codeword is uncorrectable, the read is reissued
once to the other copy with the same tag, unless it was not mirrored, the other copy's
failed bit in the retry row is set, or the other channel is offline. The read is then
answered poisoned. A read steered while the other channel was offline is not reissued to
that copy, even if the channel is back online when the read returns, since that copy
lacks the writes made while its channel was offline. A corrected or uncorrectable demand
return also queues a patrol of its line, when the line is mirrored. Demand read data
never becomes repair data.

3.3 Patrol
----------

Patrol is enabled by ``CTRL`` bit 0. The walker holds the next line in ``PATROL_PTR``
and visits one line each ``PACE[15:0]`` ticks of the pacing clock (section 6.2; a value
of 0 counts as 1). It skips lines outside every enabled range and every granule in
which either failed bit is set, because resilver owns such a granule. Lines queued by
demand read errors (four entries) are patrolled before the walker's next line. Past
the last line of the highest enabled range, the walker wraps to the lowest base.

A granule skipped because a failed bit is set costs one pacing visit, and lines outside
every enabled range cost none. Lines queued by demand read errors are patrolled without
waiting for the pacing interval, and only while patrol is enabled. The queue is cleared
when patrol is disabled, and while patrol is disabled demand read errors queue nothing
and set no ``IRQ_STATUS`` bit 6. When patrol and resilver are both due, they take turns.
A write to ``PATROL_PTR`` moves the walker at once.

On an idle block the commands of a visit are valid in the fourth cycle after its tick.
The first visit in a granule also waits for the granule's failed-map lookup, which
starts at the tick, and its commands are valid in the eighth cycle, so a jump between
ranges, like any move into a new granule, delays one visit by 4 cycles. A ``CTRL``,
``RANGE``, ``MAP_DATA`` or ``PATROL_PTR`` write makes the walker search the ranges
again, and a visit that falls due during the search waits for it. The first visit after
patrol is enabled falls due at the ``PACE[15:0]``-th tick after the ``CTRL`` write is
performed, and its commands are valid 8 to 17 cycles after that tick. A delayed visit
does not move the next one, which keeps its own tick.

Before a patrol pair is issued, one repair queue entry is reserved for it. The pair
enters both channel queues in one cycle, with tag 64 + *entry* on each. Patrol pairs,
resilver reads and repair writes take the command slot only in a cycle in which no
request is in the intake, the steering stage or the cycle 3 register, no reissue waits,
and no configuration write discarded background work at the edge before. A repair write
goes first and needs room in its channel queues. A background read needs its channels'
queues empty, though their output registers may still hold a command. A read answered
poisoned without a channel access leaves the stream in the steering stage, so it takes
no command slot and holds back nothing after that stage. The line is checked against the
enabled ranges again in the cycle the pair enters the queues, and the pair is dropped if
it has left them.

The two returned copies are checked and compared, and the outcome follows the
following table. Corrected means a single-bit error was corrected.

=====================  =====================  ========  ===================================
Copy 0                 Copy 1                 Data      Action
=====================  =====================  ========  ===================================
clean                  clean                  equal     none
clean                  clean                  differ    report, repair copy 1 from copy 0
corrected or uncorr.   clean                  any       repair copy 0 from copy 1
clean                  corrected or uncorr.   any       repair copy 1 from copy 0
corrected              corrected              equal     repair both with the corrected data
corrected              corrected              differ    report, repair both from copy 0
uncorrectable          corrected              any       repair both with copy 1's data
corrected              uncorrectable          any       repair both with copy 0's data
uncorrectable          uncorrectable          any       report, no write
=====================  =====================  ========  ===================================

Every repair of one pair writes one line of data to one or both copies, so a repair
entry holds one line and a target mask. "Report" sets ``IRQ_STATUS`` bit 4 and counts
``CNT_MISMATCH``. ``CNT_PATROL`` counts the compared pairs that were not stale, and a
stale pair reports nothing.

3.4 Resilver
------------

Resilver is enabled by ``CTRL`` bit 1 and rebuilds the copy that ``CTRL`` bit 2 names
(the target) from the other copy (the source). It walks the granules of the enabled
ranges from the granule that ``RESILVER_PTR`` names, starting at that granule's first
line (bits 14:0 of the pointer are not used for the start), and works on every granule
whose target failed bit is set and whose source failed bit is clear. For each line it
reserves a repair entry, reads the source copy with tag 64 + *entry*, and queues a
repair write of the returned data to the target. When the source line is uncorrectable,
the repair writes the data with a poisoned codeword (section 5), so the target does not
hold clean zeros.

Resilver moves to one line each ``PACE[31:16]`` ticks, or into every idle slot when
that field is 0. It holds while either channel is offline.

Resilver counts the lines of the current granule whose read has been issued and whose
repair has not yet entered the target channel's queue. A repair killed by a demand write
counts as done, because the demand write has written both copies. The target failed bit
of the granule is cleared, and its progress bit in the resilver progress map set, only
when the walker has issued all 32,768 lines of the granule and that count is zero, so
that every line has been copied or written by a demand write. Because the channel
scheduler keeps the order of commands to one line, any read steered to the target after
the clear sees every repaired line. Repairs that still wait in the target channel's
queue at the clear and are then discarded, because the channel is taken offline, set the
bit again (section 3.7). ``IRQ_STATUS`` bit 5 is set at the end of each
granule. When the walker has passed every enabled range once, ``STATUS`` bit 2 is set
and resilver stops until it is enabled again. The walk starts on a rising ``CTRL`` bit 1
and on a ``RESILVER_PTR`` write while resilver is enabled, and wraps once from the
highest range to the lowest base. It is done when it comes back to its start granule. A
configuration write that discards background work (section 3.6) restarts the current
granule from its first line.

3.5 Repair queue
----------------

The repair queue holds ``REPAIR_DEPTH`` entries, each with a line address, a target
mask, a poison flag and one line of data in the repair data macros (beat *b* of entry
*n* in row 2n+b; macro *k* holds bits 64k+63:64k). An entry is reserved before its
background read is issued, so a full repair queue never holds up a return port: with
no free entry, no background read is issued.

Each demand write, in the cycle it enters the channel queues, is matched against every
entry. Every matching entry that has not yet entered a channel queue is killed, and
every background read of that line in flight, and every compare result not yet in the
queue, is marked stale. A killed or stale entry makes no repair and is freed once its
reads have returned. A ready entry issues its repair write in a free command slot
(section 3.3), to one or both channels in one cycle, and is freed when the write has
entered the queues.

3.6 Configuration
-----------------

Configuration accesses arrive as requests with operation 2 (write) or 3 (read) and are
performed when they leave the intake, in the acceptance order (the offline bits of
section 3.7 excepted), so every request accepted after a configuration write sees its
effect. A write to ``CTRL``, any ``RANGE`` or ``MAP_DATA`` also kills every repair entry
that has not yet entered a channel queue and marks every background read in flight
stale, so no patrol or resilver work started under the old configuration writes memory.

``MAP_DATA`` reads and writes the map bit that ``MAP_ADDR`` selects at its place in the
order, and does not stall the request stream. A read accepted after a ``MAP_DATA``
write is steered with the new bit.

3.7 Offline channels
--------------------

``CTRL`` bits 4 and 5 take channel 0 or 1 out of service, for example for a DIMM swap.
A ``CTRL`` write that sets an offline bit acts ahead of the order, even while requests
ahead of it wait, because a channel that stops taking write data could otherwise hold
the request stream and the write for ever. The channel's command and write data valid
outputs are then low after the edge that interface section 1 gives, and a command or
beat taken at that edge or the one before it counts as held by the scheduler
(interface, section 3.2). Every other effect of the write waits for its place in the
order. A demand write is steered with the offline bits of its decode cycle.

While a channel is offline its commands and write data are discarded and never block
the other channel, reads are steered to the other copy, and its return port is held
ready with returns dropped. When the bit is set, every demand read outstanding on that
channel is handled as if it had returned uncorrectable, so it is reissued to the other
copy or answered poisoned. A read is not reissued to a copy whose channel is taken
offline before the read returns, or whose failed bit of the read's granule is set after
the read was steered (section 3.9). While either channel is offline, each due patrol
visit moves the walker one line without a read, the queue of lines from demand errors
is dropped, and resilver holds. Background reads outstanding on the channel are lost,
and their entries are freed.

A mirrored demand write (window 0 inside an enabled range) or a repair write that does
not reach a copy sets that copy's failed bit of the write's granule. A write does not
reach a copy when the copy's channel is offline when the write is steered or enters the
channel queues, or when its scheduler has not taken the write's command and both write
data beats by the edge at which the ``CTRL`` write that takes the channel offline is
accepted. A write answered with a decode error and an unmirrored write set no bit, nor
does a repair write whose channel is offline when it would enter the queues, and a
mirrored write with both channels offline sets both copies' bits. The bit is set a few
cycles after the event, unless the previous such bit was the same one. The bit belongs
to the offline copy, and reads do not look up the map macro of a copy whose channel is
offline, so the bit's row read and write-back use that macro's port while reads use the
other one. A bit in the row of a pending map write, or of the row last written while no
other write has reached the map since, is set in that held row and written back in a
free port cycle. A ``MAP_DATA`` access waits in the intake until every such bit has been
written, so it does not leave in the cycle after the command of a write that missed a
copy, and each further bit to be set adds about two cycles. The next mirrored write
waits until the bit has been passed to the port, which takes one bit every two cycles,
the rate of the write path. A ``CTRL`` write that clears an offline bit waits in the
intake until every request ahead of it has entered the channel queues and every such bit
is set, and the requests behind it wait with it. A ``MAP_DATA`` read of a copy whose
channel is offline can therefore still return 0 for a bit that is about to be set, and
returns 1 once the channel is back. These bits stop no reissue by themselves, since the
offline bit already does. Once the channel is back, reads avoid the copy in those
granules, patrol skips them, and resilver with that copy as target rebuilds them and
clears the bits.

A scheduler must return nothing for reads it held when its channel was taken offline,
because their tags and entries are reused. It must complete every write whose command
and both beats it took by the edge at which the ``CTRL`` write was accepted, and may
drop the writes it takes at the two edges after it. The offline bit must stay set until
the scheduler has drained.

3.8 Rules for software
----------------------

The block cannot enforce the following rules, so software must keep them.

- A DIMM is swapped only after its copy's failed bits are set in the granules that it
  holds and its channel is taken offline, and resilver is started only after the new
  DIMM is in and the channel is back online. The block itself sets the failed bits of
  the other granules that mirrored writes missed while the channel was offline
  (section 3.7), so resilver rebuilds those granules too.
- A range is not removed while the failed bit of copy 0 is set in any of its granules,
  because window 0 then reads the primary channel alone.
- A range is enabled over lines in use only with copy 1's failed bits set in its
  granules, and resilver then copies copy 0 to copy 1. This holds also for a range
  enabled again after writes through either window while it was off, because the two
  copies of its lines differ and a reissue to copy 1 would return unrelated data as ok.
- A channel scheduler stops taking commands only after the ``CTRL`` write that takes
  its channel offline has been accepted.

3.9 Rules settled by the models
-------------------------------

The models (doc/model.rst) fixed the following points, which the RTL follows.

- A return never waits for a command queue: an uncorrectable return only marks its
  retry row, and the reissue takes a later slot.
- A demand write answered with a decode error matches nothing, so it cannot complete
  a resilver line.
- The kill and stale match covers a compare result that moves into the repair queue at
  the same edge as the demand write enters the channel queues.
- A read that reaches an offline channel's queue after the bit has acted is handled as
  returned uncorrectable, never dropped, and the offline pass skips reads that have
  not yet entered a queue.
- A ``MAP_DATA`` write that sets a copy's failed bit of a granule also stops the
  reissue, to that copy, of the reads of that granule already in flight, including a
  read steered at the same edge. Reads of other granules are reissued as before, and a
  channel taken offline stops every reissue to its copy.

4 Units
=======

The block is divided into the units in the following table. Estimates are ASAP7 logic
cells after synthesis.

==================  ============================================================  ========
Unit                Function                                                      Estimate
==================  ============================================================  ========
``mfs_req``         request intake, range decode, write data intake               3,000
``mfs_cfg``         configuration registers, counters, ``up_irq``                 2,500
``mfs_steer``       failed-map lookup, bit select, copy choice, tag allocation    1,500
``mfs_order``       global order, command and write data queues per channel       7,500
``mfs_wenc``        SEC-DED encode of demand and repair writes                    3,000
``mfs_rdec`` (2)    SEC-DED check and correction of each channel's returns        8,000
``mfs_rsp``         response merge and upstream response queue                    2,500
``mfs_retry``       retry table, lines of the 64 reads in flight, reissue         4,000
``mfs_patrol``      patrol and resilver walkers, pacing, compare                  7,000
``mfs_repq``        repair queue, kill match, repair data                         6,000
``mfs_pace``        ``clk_ref`` prescaler and tick toggle                         50
wrappers            macros, clock gates, synchronizers                            300
==================  ============================================================  ========

The eight macros are listed in the following table. All are clocked by ``clk_mc``.

====================  ======================  ================================================
Instance              Macro                   Use
====================  ======================  ================================================
``u_fmap0``           fakeram_256x128         failed-range map of copy 0, one bit per granule
``u_fmap1``           fakeram_256x128         failed-range map of copy 1
``u_rsv``             fakeram_256x128         resilver progress, one bit per granule
``u_rdat0``-``3``     fakeregfile_64x64       repair data, 32 lines
``u_rtry``            fakeregfile_64x64       retry table, one row per demand tag
====================  ======================  ================================================

The macros have typical timing views only, so every figure that rests on them is an
estimate. The kit's Verilog for both macros is not used: the fakeram model ORs writes
into the array, and the fakeregfile model's ports differ from its LEF and Liberty. The
project's models (tb/models/) are written from the LEF and Liberty pins.

5 SEC-DED code
==============

Each 64-bit data word is protected by eight check bits of a Hsiao (72,64) code. The
column of data bit *i* (*i* = 0 to 63) is an 8-bit vector: columns 0 to 55 are the 56
vectors of weight 3 in ascending numeric order (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...), and
columns 56 to 63 are the eight smallest vectors of weight 5 in ascending order (0x1F,
0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit *j* is the XOR of the data bits
whose column has bit *j* set.

On a return, the syndrome is the received check byte XOR the check byte recomputed
from the received data. A zero syndrome is clean. A syndrome equal to the column of
data bit *i* is corrected by inverting that bit. A syndrome of weight 1 is a check-bit
error, and the data is corrected as received. Every other syndrome is uncorrectable.
A triple-bit error can alias to a data column and be miscorrected, which the patrol
compare then catches as a data mismatch.

A poisoned codeword is the correct codeword with check bits 0 and 1 inverted. Its
syndrome 0x03 has weight 2, so every decoder reports it as uncorrectable.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks are listed in the following table.

===========  ==========  ====================================================================
Clock        Period      Use
===========  ==========  ====================================================================
``clk_mc``   0.909 ns    all logic and macros
``clk_ref``  10 ns       the ``mfs_pace`` prescaler only, asynchronous to ``clk_mc``
===========  ==========  ====================================================================

In the ``shift`` mode both clock ports run at 5 ns, with ``scan_en`` and ``test_mode``
at 1. Register groups are clock-gated through ``mfs_clock_gate``, which wraps the kit's
integrated clock gate. Each gate's enable is the group's enable OR the logic reset, and
``test_mode`` drives the gate's test enable, so a synchronous reset reaches every gated
register and scan shifts through every register.

The clock tree of ``clk_mc`` is built at the slow corner with LVT buffers (BUFx4 to
BUFx16f), a slew aim of 40 ps and a skew bound of 30 ps, with the clock wires estimated
on M5 (flow/settings/cts.tcl). Its insertion delay, about 335 ps at SS, is set by the
203 clock gates. Each gate sits at the leaf level of a four-level top tree and drives
a sub-tree of its own of up to four levels below it, and the tree builder delays the
ungated registers to match. Runs r13 and r16 measured the insertion by kind of sink at SS: clock
gates 205 to 283 ps, flip-flops 327 to 345 ps (mean 336 ps), macros 333 to 353 ps. A tree with a 55 ps slew aim and no
BUFx4 kept the same insertion and raised the clock slew at TT to 57 ps, so the
insertion comes from the gated structure and not from the tree's settings.

The macros' clock pins are taken off the clock before the tree is built. Each macro
then gets a BUFx12 of its own beside its clock pins, fed from the tree net within
30 um whose arrival plus the buffer's delay comes closest to the mean arrival at the
flip-flops, so the macros are clocked with the registers around them and no path
relies on skew. The clock report of ``make signoff`` fails when a macro's clock pin
lies more than 45 ps from that mean at any corner.

6.2 Pacing
----------

``mfs_pace`` divides ``clk_ref`` by two and toggles one bit at each division, which is
one tick every 20 ns. The toggle bit crosses to ``clk_mc`` through a two-stage
``mfs_sync``, and each change of the synchronized bit is one tick. No other signal
crosses between the clocks, and configuration never enters the ``clk_ref`` domain.
Pacing intervals are counted in ``clk_mc`` from the ticks.

6.3 Resets
----------

Each reset input is synchronized in its own domain by ``mfs_reset_sync``, with
asynchronous assertion and synchronous release. In the ``clk_mc`` domain the
synchronizer output feeds one flip-flop (step 1), which drives the synchronous reset of
every flip-flop behind a ready output, and a second flip-flop (step 2), which resets
all other logic and opens every clock gate. Both steps are timed paths from
``clk_mc`` flip-flops, so every ready output is low one edge before the logic behind
it is in reset, whatever the wire delays, and no port accepts a transfer while that
logic is in reset.

The effect of each reset is given in the following table, with the minimum lengths,
counted in cycles of the named clock while the input is low.

===================  =============  ==============================================================
Reset                Minimum        Effect
===================  =============  ==============================================================
``rst_mc_n`` alone   8 ``clk_mc``   resets the block, the upstream port and both channel
                                    schedulers; the prescaler runs on; the first tick after the
                                    release is discarded; the three 256x128 maps are cleared in
                                    256 cycles after the release, with ``up_req_ready`` low
``rst_ref_n`` alone  4 ``clk_ref``  stops pacing; demand traffic, patrol state and repairs are
                                    kept; one extra tick can be counted at the assertion
both together        both lengths   as ``rst_mc_n`` alone
===================  =============  ==============================================================

The ``rst_mc_n`` length covers the synchronizer's release stages (2), the two steps (2),
one edge with every clock gate open (1) and margin for a reset that falls just before
an edge (3). The ``rst_ref_n`` length covers the synchronizer (2) and one division of
the prescaler (2).

Step 1 is a single flip-flop. The release of the synchronizer output is synchronous,
but its assertion follows ``rst_mc_n`` at any time, so step 1 can go metastable when the
reset is asserted. If it resolves too late, the ready flip-flops and step 2 can take
different values at the next edge, and a ready output can then stay high at the edge at
which the logic behind it enters reset. Step 1 is kept as one stage, and the failure
rate of that stage is::

    MTBF = exp(t_r / tau) / (T_w x f_clk x f_a)

where t_r is the resolution time, tau the resolution time constant, T_w the window,
f_clk the clock frequency and f_a the rate of reset assertions.

The kit gives no metastability figures, neither a time constant nor a window, so both
are engineering estimates from its Liberty views at SS. Tau is taken as the delay of
the smallest inverter of the flip-flop's threshold driving its own input (FO1), which
stands for the gain-bandwidth of the flip-flop's master latch. The window is the setup
time plus the hold time of the D pin at the flip-flop's clock slew, the widest over
both data edges and data slews up to 80 ps. The resolution time is the least setup
slack of the paths from step 1 to its loads, that is, the period less the path delay,
setup time, uncertainty and derates as the timing gives them. Where a maximum delay
holds those paths (section 11.7), it is the slack under the bound plus the period less
the bound, which is the same figure. The clock-to-output time
is part of that path delay and is listed for comparison. The assertion rate is an
assumption: one assertion of ``rst_mc_n`` a second in every instance, far above the rate
of power-on and recovery resets.

``make reset-mtbf`` (scripts/step_paths.tcl and scripts/reset_mtbf.py) takes the
inputs from the layout and sign-off timing at SS. Step 1 is an SDFHx1_ASAP7_75t_R, whose
setup and hold at a falling data edge of 80 ps slew give the window of 28.4 ps, and tau
is 10.4 ps. The figures of each configuration are given in section 11.7.

The result rests on tau. At 0.63 V the latch's metastable point lies near the
transistors' threshold voltage, where the gain-bandwidth is lower than a full-swing
inverter delay suggests. Every configuration holds the paths out of step 1 to the
period less 300 ps (section 11.7), and keeps 1,000 years for six instances up to a tau
of at least 15 ps. A circuit simulation of the latch at SS has not been run.

6.4 Scan
--------

Every flip-flop except the stages of the reset synchronizers is on a scan chain. Chains
hold one clock domain each and at most 600 flip-flops. The kit's scan flip-flops have
no asynchronous reset and an inverted output, so the RTL uses synchronous resets and
the chains invert. ``SCAN_CHAINS`` is set at first synthesis from the flip-flop count.

The chains are stitched by location after the first global placement, each in a
stripe running north and back south, so that both ends lie near the scan pins. Once
the clock tree stands, each chain is reordered so that flip-flops on one leaf net of
the tree follow each other, the leaf groups keeping the order of their mean place in
the chain. Only a shift path between two leaf nets then needs hold repair. A
synchronizer's second stage keeps following its first, and a chain whose output shares
a buffer with its last flip-flop's own loads keeps that flip-flop last. Chain
membership, clock domain and length do not change.

7 Floorplan
===========

The outline is a 4:3 rectangle with the long edges north and south. The core is sized
so that standard-cell area plus macro area, from the scan-inserted netlist, is 52% of
it. The plan's estimate is (6,200 + 5,383) um2 / 0.52 = 22,300 um2, or about 172 by
130 um; the value at RTL freeze is recorded in section 9.

The pins follow the neighbours, as the following table shows.

=======  ===============  ==========  =========  ===============================================
Edge     Ports            Pins        Layer      Order
=======  ===============  ==========  =========  ===============================================
North    ``up_*``         637         M5         from the west corner: request, write data,
                                                 response with ``up_irq``
West     ``pri_*``        629         M4         from the south corner: command, write data,
                                                 return
East     ``mir_*``        629         M4         as the west edge
South    clocks, resets,  78          M5         between the macros, as in flow/3_pins.tcl
         scan
=======  ===============  ==========  =========  ===============================================

The north, west and east pins are placed by flow/3_pins.tcl in a fixed order. The
script finds the ports by query and groups them by bus and bit. The pitch is the
largest whole number of tracks that fits every pin of the edge between the 3 um corner
keep-outs, which is six M5 tracks (0.288 um) on the north edge and four M4 tracks
(0.192 um) on the sides. The length left over is shared out as gaps between the groups
(9.36 um on the north edge and 14.64 um on the sides). The commands face the retry
table and the macro row, and the returns end next to the north edge where the
responses leave. Inside a group the valid and ready ports come first, then the other
control bits, the address, identifier or tag, and the data, and each bus starts from
bit 0. M6 and M7 carry no pins. The positions are listed in doc/pins.rst, and the
floorplan check holds every edge to this order, layer, track grid and pitch.

The macros stand in one row along the south edge, where no data port lies. The two map
macros stand side by side in the middle, one mirrored, with their pin edges facing one
logic channel, which holds the two bit selects. The four repair data macros stand as a
two-by-two group facing the repair queue, and ``u_rtry`` and ``u_rsv`` take the ends of
the row. Every pin edge faces a channel of at least 10 um. The clock and reset pins
stand on the south edge between the map pair and the west end of the row.

Signals route on M1 to M7. One M7 track in three over the whole block is reserved for
the top's mesh links and removed from the router's track grid. M8 and M9 carry power
only. The grid has rails on M1 and M2, straps on M5 and M6 and a mesh on M8 and M9,
with M7 holding only via landings off the reserved tracks. Each rail's M9 straps repeat
at under 16 um less their width, so a 16 um bump pad lands on a strap wherever the
top's 50 um bump grid falls. The values are given in the following table (run r09
explains them); they are set in flow/settings/grid.tcl.

=========  ============  ====================  ============================================
Layer      Width, um     Pitch a rail, um      Joins
=========  ============  ====================  ============================================
M1, M2     0.018         rows                  M2 to M5 at each crossing
M5         0.12          2.688                 M6; M8 by a stack of one column and 7 rows
M5 over    0.216         0.768                 the macro's M4 pins, M6, M8 as above
a macro
M6         0.288         5.8                   M5
M8, M9     1.9           5.8                   each other at each crossing
=========  ============  ====================  ============================================

Sign-off feeds each rail from the top's bumps at the grid offset that leaves a die point
farthest from its rail's nearest pad (scripts/ir_sources.py, signoff/mfs_power.toml).
The top's bumps stand on a 50 um grid a rail, the ground grid taken 25 um off the power
grid in x and in y.

8 Budgets
=========

The cycle budget at the slow corner (SS, 0.63 V, 100 C) is shown in the following
table.

=========================================================  =======
Item                                                       ps
=========================================================  =======
Period                                                     909
Setup uncertainty                                          27
OCV, 5% of data path and both clock latencies less the     about 55
common path (about 250 ps of insertion)
Margin kept at base sign-off for the kit update            30
Left for clock-to-output, logic, wire and setup            about 800
=========================================================  =======

The port budgets are 360 ps (north), 320 ps (west) and 500 ps (east) of external delay,
in and out, counted from the mean clock arrival. An east output therefore has about
330 ps from its flip-flop to the pin, and an east ready input about 300 ps to reach
the load enables of its output stage. A macro input needs about 63 ps of hold at the
fast corner (50 ps with the 10% derate, and the 8 ps uncertainty). The macros are
clocked with the flip-flops' mean arrival (section 6.1), and their input hold is met
by hold buffers. SLVT cells are at most 28% of instances.

Every pin must stay within the kit's slew limit of 320 ps. The router's timer reads
about half of the sign-off slew on long resistive nets, so the routed design is read
again in OpenROAD's timer on its extracted wires after the last repair. The driver of
every net within 10% of the limit (288 ps) is then replaced by a cell of its family with
at least twice its drive (flow/settings/drive.tcl). The kit-update ECO runs the same two
stages.

9 Sizes at RTL freeze
=====================

The RTL is frozen at the commit that adds this section, after the last changes that
reports and failing tests called for: inputs that land in a flip-flop first, a reset
on the retry memory's control registers, and the failed-bit block of M-2. A later RTL
change needs a reason from a report, a review or a failing test. It is made as an ECO
on the routed database, or, where it mends the function of every configuration, in the
RTL with a new layout of each. The sizes and the outline at freeze are given in the following table, from
the synthesis and floorplan of run r08.

==================  =======================  ==========================================
Item                Value                    Reason
==================  =======================  ==========================================
``REPAIR_DEPTH``    32                       about 43,000 logic cells without buffers
                                             (51,536 in sign-off's count, which keeps
                                             them), near the 48,000 estimate, so the
                                             planned depth stays
``SCAN_CHAINS``     36                       18,725 flip-flops, at most 600 a chain
Synthesis           51,680 cells, 18,725     the frozen RTL at the slow corner
                    registers, 14,368 um2
Scan cells, macros  15,841.9 um2             standard cells after the scan swap, and
                                             the eight macros
Core                201.744 x 151.200 um     52% utilization (51.93% on the core
                                             grid), 4:3, long edges north and south
Die                 207.360 x 155.520 um     4:3, margins 2.808 um east and west and
                                             2.160 um north and south
``die_area_um2``    32,248.6                 the die above
==================  =======================  ==========================================

The core is larger than the plan's estimate because the standard cells with scan
take about 10,400 um2, against the 6,200 um2 the plan assumed. The core and die of this
table are fixed figures of the flow (flow/settings/floorplan.tcl), so the outline no
longer follows the synthesized netlist. The netlist's utilization of the core is only
reported, and the floorplan check holds the base's to 52% within one point.

10 Kit update
=============

The late kit update bans cells and raises wire capacitance by 12% on M1 to M7. It is
taken as an ECO on the routed base database, with the frozen RTL and scripts left as
they are (eco/README.rst). The ECO's targets are those of the base, held by
signoff/mfs_eco.toml on the updated kit, with outline, pins and macros frozen and at
most 5% of the base's standard cells changed apart from the banned cells and their
replacements.

.. include:: eco_table.rst

11 Speed grade mfs_4800
=======================

11.1 Grade
----------

``mfs_4800`` is the DDR5-4800 grade of the block: the released RTL and testbench with
``clk_mc`` at 0.833 ns (1.2 GHz), so one line every two cycles is 38.4 GB/s. It is a
layout of its own on the updated kit (section 10), with no banned cell at any stage,
inside the released outline and with the released pins, so that the top can place
either grade in the same slot. The grade's design file, designs/mfs_4800.json, names
the same RTL and bench as design.json with the grade's period. The flow, its scripts
and the constraints serve both grades; the grade's differences are settings by stage
in flow/settings/mfs_4800/, and it is built in build/mfs_4800/ by
``make GRADE=mfs_4800``. Its sign-off configuration is signoff/mfs_4800.toml.

The differences from the base are listed in the following table.

===========================  ===============================  ===============================
Item                         Base                             Grade
===========================  ===============================  ===============================
``clk_mc``                   0.909 ns                         0.833 ns
Kit                          installed                        updated, from the start
RTL                          released                         released, with gated macro clocks
                                                              (designs/mfs_4800_rtl.patch)
Bench                        released                         the same
Outline, pins, macros        frozen at RTL freeze             the base's, held by sign-off
Macro M5 straps              0.216 um at 0.768 um a rail      0.12 um at 0.384 um a rail
Hold margin, global routes   8 ps                             just under 0
Macro clock buffers          beside the macro's clock pins    beside their tree net
Macro clocks                 free running                     gated at each port (11.8)
Port constraints             read once a stage                read again on wires (11.6)
Output delays in the stages  as read                          at sign-off's reference
                                                              arrival (11.6)
Paths out of reset step 1    the period                       at most 533 ps (11.7)
Maximum transition           Liberty's                        320 ps on every pin
Read issue latency           4 cycles, 3.64 ns                4 cycles, 3.33 ns
Pacing tick                  20 ns, 22 cycles                 20 ns, 24 cycles
===========================  ===============================  ===============================

Every function, latency and throughput figure is counted in cycles, so the bench
holds the grade to the same figures at its period. The pacing tick stays at 20 ns
(section 6.2), which is 24 cycles of the grade's clock; the pacing intervals are
counted in ticks and keep their time. No timing report of the grade called for a
change of the RTL. The grade's RTL differs from the base's only in its macro clocks
and in the macro reads that nothing uses (sections 11.8 and 11.9), which move no
transfer at any port by a cycle. Its design file names a copy of the RTL in
build/mfs_4800/rtl, which make writes from rtl/ and designs/mfs_4800_rtl.patch, so
that the base's RTL stays as released.

11.2 Budget
-----------

The cycle budget of the grade at the slow corner is shown in the following table,
from the grade's own clock tree (run r26).

=========================================================  =======
Item                                                       ps
=========================================================  =======
Period                                                     833
Setup uncertainty                                          27
OCV of the data path, 5% of about 700 ps                   about 35
OCV of the clocks, 5% of both latencies below their        about 24
common point, about 237 ps each
Left for clock-to-output, logic, wire and setup            about 747
=========================================================  =======

The clock figures are those of the grade's tree at SS (run r26): the flip-flops are
clocked 327 to 358 ps after the ``clk_mc`` pin, 337 ps on the mean, and the root buffer
and the first level below it, about 100 ps, are shared by every register of one half
of the die. A pair of registers in one half therefore has about 237 ps of each latency
below its common point, and a pair across the halves the whole of it, 34 ps of OCV
instead of 24. The clock part does not shrink with the period.

No margin is kept for a kit update, since the grade is built on the updated kit. The
port budgets are those of the base in picoseconds (section 8), since most of each is
the neighbour's wire and clock-to-output, which do not shrink with the clock. An east
output therefore has about 280 ps from its flip-flop to the pin, and an east ready
input about 225 ps to reach the load enables of its output stage.

11.3 Thresholds
---------------

The clock tree's buffers are LVT, as in the base. Synthesis reads the three
thresholds at the grade's period and prices the leakier twin of each cell as larger, and the
repair stages size and swap cells as timing asks. The grade ends with 10.4% SLVT,
12.1% LVT and 77.5% RVT cells among its 66,882 logic, flip-flop, buffer and
clock tree cells (run r26), against the limit of 28% SLVT; the base has 5.5% SLVT.

11.4 Clock tree
---------------

The grade's tree is built with the base's settings (section 6.1), but for the
macros' clocks. At the grade's wire capacitance one tree net took the buffers of
``u_rsv``, ``u_fmap0`` and ``u_fmap1``, up to 30 um away, and the slew at the
buffers' inputs, at the far ends of those wires, reached 65 ps at TT (release 1.1).
Each macro's buffer therefore stands beside the tree net that it hangs on and drives
the wire to its macro itself (``CTS_MACRO_BUFFER_AT_TREE``). From release 1.2 that
buffer drives the macro's clock gates, which stand beside the macro's pins (section
11.8).

The tree's insertion at SS is 322.2 ps at the flip-flops' mean, with the
register-group clock gates at 159.7 to 277.4 ps and the macro pins, behind their
gates, within 5.7 ps of the flip-flops' mean (run r31). The largest slew of the tree at
TT is 49.4 ps, at the root buffer's input, and no sink, the macro pins among them, is
over 36.3 ps. Release 1.1 clocked the macros up to 28.5 ps from the mean with 56.6 ps
of slew at TT (run r26). A shorter tree below the clock gates, about 80 ps, would
return under 10 ps of OCV on register paths and nothing on port paths, and was not
needed.

11.5 Supply grid
----------------

At 1.2 GHz the macros dissipate 3.3 mW for each 256x128 and 2.2 mW for each 64x64, and
the workload takes 84.7 mW at TT. On the base's grid the static drop on VSS reached
2.08% at ``u_rdat0`` (run r21). The macros' VSS pins are M4 stripes 0.096 um wide,
one every 1.536 um, which reach the grid only where a macro M5 strap crosses them, and
about 5 mV of the drop lay between the macro and the grid around it. The grade's
macro straps stand at half the base's pitch, 0.12 um wide at 0.384 um a rail, so the
length of M4 between two crossings and the number of stacks to M8 over each macro
are halved and doubled. The pitch and its half stay whole periods of the reserved M7
tracks. Wider straps at the base's pitch gained nothing (run r22). M5 elsewhere, M6,
M8 and M9 are those of the base. The drop of release 1.1 is 1.10% on VDD and 1.93% on
VSS at the worst bump offset (run r26). With the macro clocks gated, release 1.2 takes
47.2 mW on the workload at TT, and its drop on the same grid is 0.44% on VDD and
0.76% on VSS, at ``u_rtry`` (run r31).

11.6 Hold repair
----------------

An input port needs about 33 ps of hold at FF, most of it the 5% derate on the whole
clock latency, which the input delay's reference pin gets no credit for. The repair on
global routes, at the base's margin of 8 ps, also padded ends that met hold and gave
most mirror return bits a fifth hold buffer in their setup path. The grade repairs
hold there only where it fails, and keeps the clock tree stage's margin of 10 ps.

The port budgets take their reference pin at the mean clock arrival as the
constraints are read. The grade's stages read them again once they have wires, after
the tree and after each extraction, and then read their parasitics again, since the
constraints set the port loads anew. Read once, before any wire, the final stage
timed the input ports 5 to 13 ps apart from sign-off; read again, within 7 ps and
mostly on the safe side (run r30). Release 1.1 had kept 13 ps of setup in hand on
global routes and 8 ps on extracted wires for that difference; release 1.2 keeps the
base's 5 and 0 ps. Release 1.1 had 4,150 hold buffers, 2,875 of them on port paths
(run r26), against 5,819 with the base's hold margins (run r21).

An output delay counts from the clock at its reference pin. For a setup check the
router's timer takes the early arrival at that pin and credits the common clock
path, where sign-off's timer takes the late arrival and credits nothing, and the
other way round for hold, so the stages timed the outputs 35 to 55 ps more harshly
than sign-off (run r33). From release 1.2.1 the grade's stages set each output delay
again, once the constraints are read on wires, against the clock edge with the
reference pin's late arrival at SS folded into its ``-max`` value and its early
arrival at FF into its ``-min`` value (``OUTPUTS_AT_SIGNOFF_ARRIVAL``). On the same
parasitics the stage and sign-off then agree within 2.2 ps at every edge (run r34).
The router's own extraction holds 9.8% more net capacitance than sign-off's, which
OpenROAD's extraction of the same layout matches, and keeps the final stage up to
15 ps harsher than sign-off at the west ready input (run r34).

The grade's thinnest figures are setup at SS, +4.3 ps at the east write data ready
input in run r41, and hold at FF, +6.9 ps between two flip-flops. Hold is limited by
repairing it only where it fails, on global routes and on extracted wires. Taking every end under 5 ps to 6 ps on extracted wires gave +9.1 ps
for 1,346 more hold buffers and 14 to 29 ps of setup at the north and east inputs in
the stage (run r34), and is not done.

11.7 Reset step
---------------

The constraints hold every path out of reset step 1 to a maximum delay of the period
less 300 ps, 533 ps at 0.833 ns in the grade and 609 ps at 0.909 ns in the base and
the ECO (constraints/mfs_func.sdc, with ``RESET_RESOLUTION``, which each
configuration's make variables and sign-off mode set). A path that meets the bound
keeps at least 300 ps to resolve at SS, so six instances keep 1,000 years up to a tau
of 13.3 ps. The bound is a tightening exception of the functional mode alone, since
scan shift does not use step 1. Synthesis is not given the bound, since its five paths
have one gate and no wire there. Their length is the wire to the ready registers at
the east, west and north edges, which the layout stages see.

A path held by the bound is timed against the bound, so its slack alone is not the
resolution time. ``make reset-mtbf`` takes the slack under the bound plus the period
less the bound, which, with both clock latencies in the timing, is the path's setup
slack against the period. ``make reset-mtbf-readings`` times the paths both ways on
one layout and fails where they differ. The check fails under 1,000 years for six
instances, and ``make signoff`` runs it on the base, the ECO and the grade.

The failure rate of each configuration is given in the following table, from ``make
reset-mtbf`` on the layouts and sign-off timing of run r41. Tau, the window and the
assertion rate are as in section 6.3.

=========================  ===============  ===============  ===============  =========================
Item                       Base             ECO              Grade            Source
=========================  ===============  ===============  ===============  =========================
Clock period               909 ps           909 ps           833 ps           ``clk_mc``
Clock slew at step 1       23.3 ps          24.2 ps          28.6 ps          sign-off timing at SS
Load of step 1             5.40 fF          5.84 fF          4.92 fF          wire and pins
Clock to output            116.5 ps         119.7 ps         115.2 ps         Liberty at SS, slower edge
Window T_w                 28.4 ps          28.4 ps          28.4 ps          setup plus hold
Tau                        10.4 ps          10.4 ps          10.4 ps          INVx1_ASAP7_75t_R FO1, SS
Bound out of step 1        609 ps           609 ps           533 ps           constraints
Resolution time t_r        376.6 ps         349.3 ps         344.8 ps         least out of step 1
MTBF, one instance         4.9e9 years      3.6e8 years      2.1e8 years
MTBF, six instances        8.1e8 years      5.9e7 years      3.5e7 years
Tau for 1,000 years        16.7 ps          15.5 ps          15.3 ps          six instances
=========================  ===============  ===============  ===============  =========================

The least path of the base and the ECO ends at the write data ready register at the
north edge, and the grade's at the mirror return decoder's ready register at the east
edge.

11.8 Macro clock gates
----------------------

Each of the 13 macro clock pins of the grade has a clock gate of its own in its macro
wrapper, one on each 256x128 and one on each port of each 64x64. The macros' Liberty
charges 1.345 pJ on each clock edge whatever the enables, so a free-running clock pin
takes 3.2 mW at 1.2 GHz, and the 13 pins 42.0 mW. The register-group gates keep the
kit's ICGx1; the macro gates are swapped for ICGx5 by the clock tree stage, since ICGx1
drives the 25 fF of a macro clock pin at about 187 ps of slew at TT.

The macro pins keep their exact enables, and each gate takes an enable of its own
that depends on registers alone, so that the gate, whose clock arrives a gate delay
ahead of the macro's, never waits on a handshake of the same cycle. The enables are
listed in the following table.

==========================  ============  ==============================================
Macro port                  Pin enable    Gate enable
==========================  ============  ==============================================
``u_fmap0``, ``u_fmap1``    ``ce_in``     the same, which depends on registers alone
``u_rsv``                   ``ce_in``     the same
``u_rdat0-3`` write         ``wen_in``    the same
``u_rdat0-3`` read          ``ren_in``    the same
``u_rtry`` write            ``wen_in``    the same (``alloc_valid``, a register)
``u_rtry`` read             ``ren_in``    a line in either channel's queue, or a queued
                                          or lost tag: a superset of the read, whose
                                          choice waits on this cycle's beat handshakes
==========================  ============  ==============================================

The macros hold no scan flip-flop and are not part of the scan test, so the gates
have no test enable. In scan shift each gate follows its enable, whose registers the
chains load, so a macro is clocked only in the shift cycles in which the chains' data
opens its gate, and may then be written with that data; the block starts from a reset
after a scan test in any case. The map
clear after reset writes every row of the three 256x128 macros, whose enables are
high for those 256 cycles.

The clock tree stage takes each gate's clock pin off the tree in the macro pin's
place (``CTS_MACRO_GATES``), builds the tree, hangs the gates of each macro on a
buffer of their own at the tree net whose arrival puts the macro pins nearest the
flip-flops' mean, and stands each gate beside its macro pin. Section 6.1's rule for
the macros then holds at the macro pins behind the gates.

11.9 Macro reads without a use
------------------------------

The workload's access counts (doc/macro_access_4800.rst, ``make macro-access``) showed
three kinds of macro read whose data no register takes that the macro did not
already hold. Each is left out in the grade, as the following table shows.

=========================  ===============================  ====================================
Macro                      Read left out                    Reason it has no use
=========================  ===============================  ====================================
``u_fmap0``, ``u_fmap1``   a row read while the macro's     the output holds that row until the
                           output holds that row and no     macro's next access, and a write
                           write has reached the macro      leaves the row's old contents there
``u_rdat0-3``              the first row of an offered      the offer keeps its head entry, and
                           repair after the offer's first   patrol neither reads nor writes the
                           cycle                            rows while it stands
``u_rdat0-3``              a row read for a patrol beat     only the second copy's compare reads
                           that is not of the second copy   the rows
=========================  ===============================  ====================================

The grade's RTL differs from the base's in the files of the following table, and in
nothing else (designs/mfs_4800_rtl.patch).

=================  ===============================================================
File               Change
=================  ===============================================================
``mfs_map_ram``    a clock gate on the macro clock, with its enable as a port
``mfs_tp_ram``     a clock gate on each port's clock, with their enables as ports
``mfs_steer``      the rows held at the map outputs; the maps' chip enables skip
                   a held row and serve as their gates' enables
``mfs_patrol``     the progress macro's gate enable; the repair rows read for the
                   second copy's beats alone
``mfs_repq``       an offered repair reads its first row once; the repair rows'
                   enables serve as their gates' enables
``mfs_retry``      the retry table's write enable and the read superset as its
                   gates' enables
=================  ===============================================================

On the workload the maps' reads fall from 7,632 to 1 and the repair rows' from 9,516
to 853 (run r27). The expected clock pin power of the 13 pins falls from 42.0 mW free
running to 19.6 mW with gating at the released enables alone, and to 4.3 mW with the
reads left out.

