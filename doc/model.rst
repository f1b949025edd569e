.. ============================================================================
.. model.rst
.. Model checks of the ordering and replay rules
.. ============================================================================

==============================================
Model Checks of the Ordering and Replay Rules
==============================================

1 Models
========

The ordering rules of the block are model-checked in two Murphi models before
the repair queue, retry and patrol units are written. Both run at the smallest
size at which requests collide: one mirrored line (two in one scenario), two
copies, two demand reads in flight, two background reads and two repair
entries.

The message model (``model/mfs_messages.m``) treats each request, command and
return as one atomic step. The upstream port, the global order, the two channel
queues, both channels, patrol, resilver, the repair queue and the retry table
interleave freely. A channel keeps the order of commands to one line, runs
commands of different lines in any order and returns reads in any order.

The pipeline model (``model/mfs_pipeline.m``) advances the whole block on one
clock edge. It holds the intake, steering and cycle 3 registers of the read
pipeline, the per-channel output registers and queues with the empty-queue
bypass, the retry table, the background table, the compare register, the repair
queue with its reservation, the failed-map bits, the range register and the
offline bits. It has the stalls and bypasses of the specification and those of
section 4, and no others. A configuration write acts at the edge at which it
leaves the intake, and a write that sets an offline bit acts one edge after its
acceptance even while the intake is stalled, as the specification gives. A
channel may stop taking commands once a write that takes it offline has been
accepted.

In both models a demand write carries a new version number. The zeros of a
replaced copy and the poisoned codeword are two further data values. A stored
copy can take one single-bit or double-bit error, and a double-bit error gives
a return with no usable data. Software can replace a copy with zeros that carry
clean check bits.

2 Checks
========

The checks of both models are listed in the following table. Every check is
seen to fail at least once on a seeded bug (section 6).

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Check
     - Class
     - Failure
   * - repair landed over newer data
     - ownership
     - A repair enters a channel queue after a demand write to its line that
       entered the queues after the repair's source was read.
   * - repair wrote a worse copy
     - ownership
     - A repair carries data other than the latest write. A resilver repair
       with an uncorrectable source carries the poisoned codeword, which is
       allowed.
   * - repair written outside every range
     - ownership
     - A repair enters a queue after its range was removed.
   * - read queued to a copy marked failed
     - ownership
     - A mirrored demand read enters the queue of a copy whose failed bit was
       set by a configuration write accepted before it, or a reissue enters the
       queue of a copy whose failed bit is set.
   * - read queued to an offline channel
     - ownership
     - A read enters the queue of an offline channel. In the pipeline model a
       demand read that reaches an offline channel is lost instead (section
       4.2).
   * - read answered ok with wrong data
     - data
     - A read answered ok or corrected returns data other than the latest write
       accepted before it.
   * - read returned a later write's data
     - data
     - A read returns the data of a write accepted after it.
   * - read overtaken by a later write
     - order
     - A read's first attempt returns uncorrectable after a later write to its
       line has entered the queues. The write hold makes this unreachable.
   * - copies of a mirrored line disagree
     - order
     - Patrol reads two copies without an uncorrectable error and finds
       different data.
   * - return port blocked by a full repair queue
     - deadlock
     - A compare result finds no free repair entry.
   * - deadlock
     - deadlock
     - After the environment stops, the block reaches a state that cannot move
       and still holds work.
   * - unexpected read or return
     - message
     - A channel runs or returns a read that its retry row or background entry
       does not expect.

A few further assertions (queue overflow, resilver count underflow, a repair
queued to an offline channel) guard the models' own bookkeeping and are not
checks of the block.

The deadlock check lets the environment stop at any point. From then on no
request, fault or background issue is offered, the channels take every command
and return reads in order, and the checker reports any state that repeats
without being drained.

3 Scenarios and Results
=======================

Each model runs in four scenarios, which share the model file and differ in
the budgets of the environment. The results of ``make model-scenarios`` with
rumur 2025.02.02 on four threads are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 54 12 12

   * - Model
     - Scenario
     - Environment
     - States
     - Time (s)
   * - message
     - demand
     - one line, two writes, reads, one fault, patrol
     - 337,490
     - 3
   * - message
     - two lines
     - two lines in one granule, one write, one failed-bit write, one copy
       replacement, resilver, patrol
     - 2,299,762
     - 17
   * - message
     - failover
     - one line, one write, two failed-bit or offline-bit writes, one copy
       replacement, one fault, resilver, patrol
     - 11,470,696
     - 85
   * - message
     - range
     - one line, two writes in either window, one range removal or failed-bit
       write, one fault, resilver, patrol
     - 7,788,830
     - 58
   * - pipeline
     - demand
     - two writes, reads, one fault, patrol, two returns held per channel
     - 7,250,912
     - 125
   * - pipeline
     - map
     - one write, one failed-bit write, one copy replacement, one fault,
       resilver, no patrol
     - 330,164
     - 4
   * - pipeline
     - range
     - one write in either window, one range removal, one double-bit fault,
       patrol, one return held per channel
     - 1,278,792
     - 16
   * - pipeline
     - offline
     - one write, one offline-bit write, one double-bit fault, patrol, one
       return held per channel
     - 1,543,948
     - 19

Reads are unbounded in number in every scenario. The message model takes
163 s in all and the pipeline model 164 s. The machine is shared, and under
heavier load the message model took up to 228 s. The first message model run,
with two lines and every budget in one scenario, passed 190 million states in
12 minutes without finishing, which is why the budgets are split by scenario.

4 Rules Decided in the Models
=============================

The rules below were decided while the models were written, or were forced by
a counterexample. They complete the ordering rules of the specification. The
test that each needs in the testbench is given with it.

4.1 Message level
-----------------

#. **Returns never wait on a queue.** A demand return that is uncorrectable
   only marks its retry row for reissue. The reissue takes a later
   global-order slot, ahead of the intake and past a held write. If a return
   had to place its reissue at once, a primary return waiting on a full mirror
   queue and a mirror return waiting on a full primary queue would stop both
   channels. Test: uncorrectable returns on both channels while both command
   queues are held full, with a watchdog.
#. **The no-retry bit follows configuration writes.** Each read in flight keeps
   its channel and a no-retry bit in flip-flops. A ``MAP_DATA`` write that sets
   a copy's failed bit of a granule sets the no-retry bit of every read in
   flight of that granule whose reissue would go to that copy, and a ``CTRL``
   write that takes a channel offline sets it for every read in flight whose
   reissue would go to that channel. The bit captured in cycle 2 alone is stale
   after such a write (section 5, trace 1). The models hold one granule, so
   they cannot tell this rule from one that stops every reissue to the copy.
   Test: that trace, expecting a poisoned answer, and the same trace with the
   bit set in another granule, expecting the reissue to return the good copy.
#. **The write hold matches the channel line address without the window
   bit.** A window 1 write to a line whose range was just removed is held
   behind a mirrored read of that line, so the read's reissue still finds the
   old copy (section 5, trace 2). Test: that sequence, expecting the old data.
#. **A write answered with a decode error matches nothing.** It kills no repair
   and marks nothing stale or overtaken (section 5, trace 3). Test: that
   sequence, then a read of the resilvered copy.
#. **One repair entry serves a patrol pair.** The entry holds the data and a
   mask of the copies to write. A repair of both copies enters both queues in
   one slot, as a demand write does.
#. **Resilver accounting.** A resilver read made stale by a demand write counts
   as done, because the write reached both copies. A background flush makes
   the walker restart its granule. The failed bit clears only when the walker
   has issued the granule's last line and no line is outstanding. Test:
   resilver of a granule with the mirror command port held not ready, and a
   read of each line as soon as the failed bit clears.
#. **Offline channel.** When the offline bit takes effect, the channel's output
   register and queue are emptied, the returns it holds are dropped, its demand reads are treated as uncorrectable (reissued or
   poisoned), and its background reads are treated as returned and stale, so
   their repair entries are released. Their tags are free at once, because
   every later return from that channel is dropped. Test: offline in
   mid-traffic with reads outstanding on both channels and the offline
   channel's ports silent, with a watchdog and a check of every response id.
#. **No usable copy.** A mirrored read whose two copies are each failed or
   offline, and a window 0 read outside every range while the primary is
   offline, are answered poisoned without a channel access.
#. **The overtaken mark never decides.** With the write hold, no read returns
   uncorrectable after a later write to its line has entered the queues. The
   poisoned answer that the ordering rules give an overtaken read is therefore
   unreachable, and the overtaken mark can be kept as an assertion in the RTL.
#. **Range removal with a failed primary.** A window 0 access outside every
   range goes to the primary alone. A range whose granules have copy 0 marked
   failed therefore must not be removed before resilver has finished (section
   5, trace 4). The models assume software keeps this rule. Test: a read after
   removal goes to the primary even with copy 0's failed bit set.
#. **Copy replacement.** The models replace a copy only after its failed bit is
   set, when no read of that copy is in flight and before resilver starts. The
   specification must give this as the software sequence for a DIMM swap.

4.2 Cycle level
---------------

#. **Reads ahead of a configuration write.** A read accepted just before a
   configuration write is still in the steering stage when the write acts, and
   it is steered with the old map and offline bits. This is correct, because
   the read comes first in acceptance order, and the models judge it so.
#. **A read is lost when it reaches an offline channel.** The offline bit
   handles every read whose first attempt or reissue is already in a queue of
   that channel. A read that was steered to the channel and enters the queues
   after the bit is set is handled as uncorrectable at that point, reissued or
   answered poisoned, and is never discarded unanswered. Test: a read accepted
   one cycle before a ``CTRL`` write that takes its channel offline, with the
   read held in the cycle 3 register by a full queue.
#. **The offline pass skips reads not yet queued.** A read whose tag is
   allocated but which is still in the cycle 3 register is handled when it
   enters the queues, not before, or it is handled twice (section 5, trace 5).
   Test: as above, with the reissue of another read taking the slot in the
   cycle the offline bit is set.
#. **The no-retry bit covers the row written at the same edge.** A failed-bit
   write of the read's granule, or an offline write, that acts at the edge at
   which a read's retry row is written sets that row's no-retry bit too. Test:
   a read followed back to back by a ``MAP_DATA`` write that sets the other
   copy's failed bit of its granule, then an uncorrectable first return, which
   must be answered poisoned.
#. **An offline bit acts ahead of the order.** The offline bit must take effect
   while the write that sets it waits in the intake (section 5, trace 6). A
   scheduler may stop taking commands only after that write has been accepted.
   With a lost read handled as above, the offline part of the no-retry rule
   only saves a useless reissue, while the failed-bit part remains needed.
   Test: a channel whose ports stop right after the ``CTRL`` write is accepted,
   with a read outstanding on it and a write of the same line behind.
#. **One global-order slot a cycle.** The slot goes to a reissue first, then the
   cycle 3 request, then a repair write, then a background read. Repair writes
   and background reads take it only when the intake, steering and cycle 3
   registers hold no request, no reissue is pending and no flush acted at the
   edge before. A repair write also needs room in its target queues, and a
   background read needs its target queues empty, while an output register
   may still hold a command. A read answered poisoned without a channel access
   leaves at the steering register, so it takes no slot and holds back nothing
   after that register. So no background command enters in the cycle of a
   flush, because the configuration write is still in the intake, nor in the
   cycle after it. The pipeline model instead holds repair writes and
   background reads back while the target channel's output register or queue
   holds a demand command, and keeps a read answered poisoned in the cycle 3
   register for one cycle.
#. **Match in the slot cycle, from the cycle 3 register.** The intake is still
   empty in the cycle a write is accepted, so a patrol pair may enter the
   queues in that same cycle and is missed by a match made at acceptance
   (section 5, trace 7). Test: a write accepted in the cycle a patrol pair of
   its line enters the queues, with an error in one copy, after which both
   copies must hold the write's data.
#. **The match covers the compare result that moves in the same cycle.** A
   compare result leaves the compare register for the repair queue at the
   edge where the write takes the slot. The kill applies to it as well
   (section 5, trace 8). Test: a patrol pair whose compare register is full in
   the cycle the write enters the queues.
#. **One compare a cycle.** The compare register takes one complete background
   entry a cycle. Entries completed at the same edge wait in the background
   table, where the stale marks still reach them.
#. **Map port.** Map writes never overlap a map read or another map write. In
   the pipeline model resilver clears a failed bit only in a cycle in which no
   request moves from the intake into steering and no configuration write
   acts. The RTL writes a map bit (a ``MAP_DATA`` write, the resilver clear or
   the failed bit of a missed write) back in the cycle after its row read when
   no lookup takes the port, and otherwise holds it and forwards it to every
   lookup until a free cycle, so neither a ``MAP_DATA`` access nor the resilver
   clear stalls the request stream (specification 3.6). The failed bit of a
   missed write uses the port of the offline copy's macro, which reads do not
   look up.
#. **Tags.** The tag is allocated from the registered free state in cycle 2,
   and the row is written at that edge, so the write hold sees the read from
   its cycle 3 on. A tag freed at an edge is reused from the next cycle.

5 Counterexamples
=================

The traces below are shortened to the steps that matter. Cycle numbers are
those of the pipeline model, counted from the first step shown.

#. Stale no-retry bit (seeded in both models). A read of L goes to copy 0.
   A configuration write sets copy 1's failed bit, and copy 1 is replaced with
   zeros. The read returns uncorrectable and is reissued to copy 1, which
   returns the zeros with clean check bits.
#. Window bit in the hold match (seeded). A mirrored read of L goes to copy 0.
   The range is removed and a window 1 write of L enters the mirror queue. The
   read returns uncorrectable, and its reissue would return the window 1 data.
#. Decode-error write (found). Copy 1 is marked failed and replaced with zeros,
   and copy 0 of L holds a double-bit error. Resilver's repair of copy 1, a
   poisoned codeword because its source is uncorrectable, waits in the repair
   queue. A window 1 write of L inside the range is dropped with a decode
   error, but its match kills the repair, which resilver counts as done. The
   failed bit clears, and a read of L that finds copy 0 uncorrectable is
   reissued to copy 1, which returns the zeros as ok.
#. Range removal with a failed primary (found). Copy 0 is marked failed and
   replaced with zeros, and the range is removed. A window 0 read of L goes to
   the primary alone and returns zeros as ok.
#. Offline pass on a read not yet queued (found). A read of tag 1 is in the
   cycle 3 register, steered to channel 0, while the reissue of tag 0 holds the
   slot. At that edge a ``CTRL`` write sets channel 0 offline, and the offline
   pass reissues tag 1 to channel 1. In the next cycle the first attempt of
   tag 1 enters the queues and is handled again, so the return of the reissue
   from channel 1 is unexpected.
#. Offline bit at its place in the order (seeded). A read of L waits in
   channel 0's output register, a write of L is held behind it by the write
   hold, another read is in steering and the ``CTRL`` write that takes channel
   0 offline is in the intake. Channel 0 stops taking commands. The read never
   returns, the write is never released and the ``CTRL`` write never leaves the
   intake.
#. Match at acceptance (seeded). In cycle 0 a write of L is accepted and a
   patrol pair of L enters both queues, with copy 0 holding a double-bit error.
   The pair reads the old data in cycle 1 and returns in cycles 2 and 3. The
   write enters the queues in cycle 3 and finds nothing to kill, and the
   repair of copy 0 with the old data enters the queue in cycle 6.
#. Match misses the moving compare result (seeded). A patrol pair of L enters
   both queues in cycle 0 and returns in cycles 2 and 4, with copy 0 holding a
   single-bit error. A write of L accepted in cycle 3 takes the slot in
   cycle 6, the cycle in which the compare result moves into the repair queue.
   The match sees only the registered entries, and the repair of copy 0 with
   the old data lands after the write.

6 Seeded Bugs
=============

Each seeded bug is selected by the ``SEEDED_BUG`` constant, which the build
sets per run. ``make model-bugs`` runs every bug in the following table and
passes only when each is caught by the check shown.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - Bug
     - Model
     - Scenario
     - Caught by
   * - ``BUG_MATCH_AT_ACCEPT``
     - both
     - demand
     - repair landed over newer data
   * - ``BUG_MATCH_MISSES_MOVE``
     - pipeline
     - demand
     - repair landed over newer data
   * - ``BUG_NO_RESERVATION``
     - both
     - demand
     - return port blocked by a full repair queue
   * - ``BUG_NO_WRITE_HOLD``
     - both
     - demand
     - read overtaken by a later write
   * - ``BUG_REISSUE_PASSES_WRITE``
     - message
     - demand
     - read returned a later write's data
   * - ``BUG_PATROL_WRONG_SOURCE``
     - message
     - demand
     - repair wrote a worse copy
   * - ``BUG_RETRY_IGNORES_FAILED``
     - message
     - failover
     - read queued to a copy marked failed
   * - ``BUG_STALE_RETRY_BIT``
     - message
     - failover
     - read queued to a copy marked failed
   * - ``BUG_RETRY_BIT_AT_ISSUE``
     - pipeline
     - map
     - read queued to a copy marked failed
   * - ``BUG_SAME_EDGE_RETRY``
     - pipeline
     - map
     - read queued to a copy marked failed
   * - ``BUG_OFFLINE_RETRY_BIT``
     - message
     - failover
     - read queued to an offline channel
   * - ``BUG_PATROL_IN_FAILED``
     - message
     - failover
     - copies of a mirrored line disagree
   * - ``BUG_RESILVER_NO_POISON``
     - message
     - failover
     - read answered ok with wrong data
   * - ``BUG_READ_BOTH_FAILED``
     - message
     - failover
     - read queued to a copy marked failed
   * - ``BUG_OFFLINE_QUEUED``
     - both
     - failover, offline
     - deadlock
   * - ``BUG_EARLY_FAILED_CLEAR``
     - message
     - two lines
     - read answered ok with wrong data, or copies disagree
   * - ``BUG_NO_FLUSH``
     - message
     - range
     - repair written outside every range
   * - ``BUG_WINDOW_IN_HOLD_MATCH``
     - message
     - range
     - read overtaken by a later write
   * - ``BUG_OFFLINE_AT_ORDER``
     - pipeline
     - offline
     - deadlock
   * - ``BUG_LOST_READ_DROPPED``
     - pipeline
     - offline
     - deadlock
   * - ``BUG_OFFLINE_RETURNS``
     - pipeline
     - offline
     - unexpected return

With four threads the first violation found can differ between runs. A bug
that breaks two checks is listed with both.

7 Limits of the Models
======================

The models leave out the following, which the testbench covers.

* Data beats. A command carries its data, and a return is taken in one cycle.
* Latency of the retry table and repair data macros. Rows and entries are
  registers in the models.
* Back-pressure of the upstream response port. The return ports are always
  ready.
* More than one range or granule, configuration reads, adding a range,
  clearing an offline bit and window 1 reads. An offline bit is cleared only
  after the scheduler has drained, as the specification requires, because a
  return that the channel still holds would otherwise be taken as the answer
  to a new read with the same tag. The failed bits that the RTL sets for
  writes missed by an offline channel (specification 3.7) are therefore not
  modelled.
* Patrol pacing and its walk. Patrol may pick any line in any cycle that the
  rules allow. The patrol queued after a demand read error is left out.
* Triple-bit miscorrection, which decodes as corrected with wrong data.
* Resets and the ``clk_ref`` domain.
* In the pipeline model, the second line, the second intake entry, command
  back-pressure other than a full return list and a stopped channel,
  single-bit faults and more than one held return per channel in the range and
  offline scenarios, and patrol in the map scenario. The message model covers
  the second line, the faults and the returns.

8 Running the Models
====================

``make model`` builds and runs both models in every scenario and then every
seeded bug. ``make model-scenarios`` and ``make model-bugs`` run the two parts
alone. The Debian package ``rumur`` generates each checker, which is compiled
with ``-O2 -mcx16`` and runs on four threads. Each run writes its model
variant, checker and log under ``build/model``. A run that exceeds 300 s, or
whose checker cannot be generated or compiled, fails. The whole target takes
about eight minutes from an empty build folder, and it is not part of CI.
