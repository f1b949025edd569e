.. ============================================================================
.. interface.rst : ports, registers and outcomes of mfs
.. ============================================================================

=================
mfs Interface
=================

1 Overview
==========

``mfs`` connects the upstream request fabric (north edge) with the primary channel
scheduler (west edge, prefix ``pri_``) and the mirror channel scheduler (east edge,
prefix ``mir_``) of one DDR5-4400 channel pair. Every data port is valid/ready. A
transfer happens on a rising edge of ``clk_mc`` at which both valid and ready are
high. Every output, ready included, is driven from a flip-flop. A valid output stays
high, and its payload stays unchanged, until the transfer is taken. The one exception
is a channel taken offline (``CTRL`` bits 4 and 5), whose command and write data valid
outputs are low after the second ``clk_mc`` edge that follows the acceptance of the
``CTRL`` write, without a transfer. While a valid output is low, its payload is not
defined.

The upstream port and both channel schedulers are in the ``clk_mc`` reset domain, so
they are reset by ``rst_mc_n`` together with the block.

2 Ports
=======

2.1 Upstream (north)
--------------------

The upstream request, write data and response channels are listed in the following
table.

=================  ====  =====  ==========================================================
Port               Dir   Width  Description
=================  ====  =====  ==========================================================
``up_req_valid``   in    1      request valid
``up_req_ready``   out   1      request ready
``up_req_op``      in    3      operation, see table 2.4
``up_req_addr``    in    31     line address (bit 30 window, bits 29:0 channel line), or
                                register number in bits 7:0 for a configuration access
``up_req_id``      in    8      request identifier, returned with the response
``up_req_data``    in    64     configuration write data
``up_wdat_valid``  in    1      write data valid
``up_wdat_ready``  out   1      write data ready
``up_wdat_last``   in    1      second beat of a line
``up_wdat_data``   in    256    write data beat
``up_rsp_valid``   out   1      response valid
``up_rsp_ready``   in    1      response ready
``up_rsp_last``    out   1      last beat of a response
``up_rsp_data``    out   256    read data beat, or register value in bits 63:0 with
                                bits 255:64 zero
``up_rsp_id``      out   8      identifier of the request
``up_rsp_status``  out   2      response status, see table 2.5
``up_irq``         out   1      interrupt, level, see register ``IRQ_STATUS``
=================  ====  =====  ==========================================================

2.2 Channels (west and east)
----------------------------

Each channel has a command port, a write data port and a return port. The ``mir_``
ports are identical to the ``pri_`` ports in the following table.

==================  ====  =====  =========================================================
Port                Dir   Width  Description
==================  ====  =====  =========================================================
``pri_cmd_valid``   out   1      command valid
``pri_cmd_ready``   in    1      command ready
``pri_cmd_write``   out   1      1 for a write, 0 for a read
``pri_cmd_addr``    out   30     channel line address
``pri_cmd_tag``     out   7      read tag, 0 for a write
``pri_wdat_valid``  out   1      write data valid
``pri_wdat_ready``  in    1      write data ready
``pri_wdat_last``   out   1      second beat of a line
``pri_wdat_data``   out   288    four (72,64) codewords, see section 4
``pri_ret_valid``   in    1      return valid
``pri_ret_ready``   out   1      return ready
``pri_ret_last``    in    1      second beat of a return
``pri_ret_data``    in    288    four codewords
``pri_ret_tag``     in    7      tag of the read command
==================  ====  =====  =========================================================

2.3 Clocks, resets and test (south)
-----------------------------------

The clock, reset and test ports are listed in the following table. ``SCAN_CHAINS`` is
fixed at first synthesis and recorded in doc/specification.rst.

==============  ====  ===========  ===========================================================
Port            Dir   Width        Description
==============  ====  ===========  ===========================================================
``clk_mc``      in    1            functional clock, 1.1 GHz (0.909 ns)
``clk_ref``     in    1            pacing reference clock, 100 MHz, asynchronous to ``clk_mc``
``rst_mc_n``    in    1            reset of the ``clk_mc`` domain, active low, asynchronous
``rst_ref_n``   in    1            reset of the ``clk_ref`` domain, active low, asynchronous
``scan_en``     in    1            scan shift enable, 0 in functional mode
``test_mode``   in    1            test mode, holds every clock gate open, 0 in functional mode
``scan_in``     in    SCAN_CHAINS  scan chain inputs
``scan_out``    out   SCAN_CHAINS  scan chain outputs, 0 in the RTL
==============  ====  ===========  ===========================================================

2.4 Operations
--------------

The request operations are coded as the following table gives. Every other code is
answered with a one-beat decode error response.

=====  ===================  =======================================  ====================
Code   Operation            Beats taken on ``up_wdat``               Response
=====  ===================  =======================================  ====================
0      read                 none                                     two beats
1      write                two                                      none (posted)
2      configuration write  none, data in ``up_req_data``            none (posted)
3      configuration read   none                                     one beat
=====  ===================  =======================================  ====================

2.5 Response status
-------------------

The response status is coded as the following table gives. The status is the same on
both beats of a read response.

=====  =============  ==================================================================
Code   Status         Meaning
=====  =============  ==================================================================
0      ok             data read with no error
1      corrected      a single-bit error was corrected in at least one codeword
2      poisoned       no copy could supply the data; the data beats are not defined
3      decode error   the address or register does not exist, or the operation is
                      reserved; the data beats are zero
=====  =============  ==================================================================

3 Transfer rules
================

3.1 Upstream
------------

A write is one request with ``up_req_op`` = 1 and exactly two ``up_wdat`` beats, the
second with ``up_wdat_last`` high. The beats may arrive before, with or after their
request, and the beats of successive writes are taken in the order of the writes. A
beat with ``up_wdat_last`` at the wrong position is a protocol error of the upstream
and is not checked. Beat 0 carries bytes 0 to 31 of the line and beat 1 bytes 32 to 63.

A read response is two beats with the same ``up_rsp_id``, the second with
``up_rsp_last`` high. They are consecutive beats of ``up_rsp``, and idle cycles may lie
between them. A configuration read response and any response to a reserved
operation is one beat with ``up_rsp_last`` high. Responses to different requests may
be returned in any order. The upstream must keep each ``up_req_id`` unique among its
outstanding reads.

3.2 Channels
------------

Each write command has exactly two beats on the write data port, and the beats of
successive writes follow the order of their commands. Only the order within each port
is kept. The beats may be taken before, with or after their command, and while the
command port stalls the write data port may run ahead of it by up to nine lines
(18 beats). The scheduler must keep the order of commands to one line.

A read return is two beats with the command's tag, the second with ``*_ret_last``
high. They are consecutive beats of that port, and idle cycles may lie between them.
Returns of different tags may arrive in any order. Tags 0 to 63 are demand reads and
tags 64 to 127 belong to patrol and resilver. A channel scheduler never returns a tag
that has no read outstanding.

When its channel is taken offline, a scheduler returns nothing for the reads it holds.
It completes every write whose command and both beats it took by the edge at which the
``CTRL`` write was accepted, and may drop the writes it takes at the two ``clk_mc`` edges
after it, which count as held. The block treats a mirrored demand write or a repair
write whose command or beat was held as not reached, and sets that copy's failed bit of
the write's granule (specification 3.7).

4 Codeword format
=================

Each 288-bit channel beat holds four (72,64) SEC-DED codewords. Codeword *k*
(*k* = 0 to 3) occupies bits 72k+71:72k. Its bits 63:0 are data bits 64k+63:64k of the
256-bit beat and its bits 71:64 are the eight check bits. The code is the Hsiao
(72,64) code whose check matrix is given in doc/specification.rst, section 5. A
poisoned codeword is the correct codeword with check bits 0 and 1 inverted, which
every decoder reports as uncorrectable.

5 Configuration registers
=========================

Registers are 64 bits wide and addressed by ``up_req_addr[7:0]`` of a configuration
access. Bits 30:8 of the address must be zero. A configuration read with bits 30:8 set
is answered with a decode error. Such a write, and a configuration write to a read-only
or missing register, is dropped, counted as a decode error and reported in
``IRQ_STATUS``. Unused bits read as zero. The registers are listed in the following
table.

========  =================  ======  =======================================================
Number    Name               Access  Contents
========  =================  ======  =======================================================
0x00      ``ID``             RO      63:32 0x4D465300, 15:8 version 1, 7:0 ``REPAIR_DEPTH``
0x01      ``CTRL``           RW      0 patrol enable, 1 resilver enable, 2 resilver target
                                     copy, 4 channel 0 offline, 5 channel 1 offline
0x02      ``PACE``           RW      15:0 patrol interval in ticks, 31:16 resilver interval
                                     in ticks (0 means every idle slot)
0x03      ``PATROL_PTR``     RW      29:0 next line the patrol walker visits. A written
                                     line outside every enabled range reads as the first
                                     line of the next range above it, or of the lowest
                                     base past the highest range, and the reset value
                                     reads as the lowest base once a range is enabled.
                                     The move follows a search of the ranges and is seen
                                     by a read performed 11 cycles or more after the
                                     ``PATROL_PTR`` or ``RANGE`` write
0x04      ``RESILVER_PTR``   RW      29:0 next line the resilver walker copies. A walk
                                     starts at the first line of the pointer's granule
0x05      ``STATUS``         RO      0 patrol active, set while ``CTRL`` bit 0 is set and
                                     an enabled range with its base below its limit
                                     exists to walk (a change of the ranges shows after
                                     the same search as ``PATROL_PTR``).
                                     1 resilver active, set from the start of a resilver
                                     walk until it is done or ``CTRL`` bit 1 clears.
                                     2 resilver done, set from the end of a walk until
                                     the next walk starts.
                                     3 map clear after reset done
0x06      ``IRQ_STATUS``     RW1C    one bit per event, table 5.2
0x07      ``IRQ_ENABLE``     RW      one bit per event, table 5.2
0x08-0F   ``RANGE0-7``       RW      14:0 base granule, 31:16 limit granule (exclusive,
                                     at most 32768), 32 enable
0x10      ``MAP_ADDR``       RW      14:0 granule, 17:16 map (0 failed map of copy 0, 1 failed
                                     map of copy 1, 2 resilver progress, 3 reads
                                     0 and ignores writes)
0x11      ``MAP_DATA``       RW      0 the map bit that ``MAP_ADDR`` selects
0x18-20   counters           RO      31:0 event count, saturating; a write clears it
========  =================  ======  =======================================================

5.1 Counters
------------

The counters are listed in the following table. A write to a counter clears it and is
not a decode error.

========  ======================  ==========================================================
Number    Name                    Counts
========  ======================  ==========================================================
0x18      ``CNT_CORRECTED``       demand returns with a corrected codeword and none
                                  uncorrectable
0x19      ``CNT_UNCORRECTABLE``   demand returns with an uncorrectable codeword. Reads
                                  that a channel taken offline handles as uncorrectable
                                  are not counted here, only in ``CNT_RETRY`` when they
                                  are reissued
0x1A      ``CNT_RETRY``           demand reads reissued to the other copy
0x1B      ``CNT_POISONED``        responses answered poisoned
0x1C      ``CNT_DECODE``          requests answered with a decode error, and writes
                                  dropped as decode errors (configuration writes and
                                  window 1 writes inside an enabled range), one each.
                                  A write dropped for an offline channel is not counted
0x1D      ``CNT_PATROL``          patrol pairs compared
0x1E      ``CNT_MISMATCH``        patrol pairs reported (specification 3.3)
0x1F      ``CNT_REPAIR``          repair entries that entered a channel queue, one for
                                  each entry, whether it writes one copy or both
0x20      ``CNT_STALE``           demand writes that discarded background reads or repairs
========  ======================  ==========================================================

5.2 Interrupt events
--------------------

``up_irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set. Writing 1
to a bit of ``IRQ_STATUS`` clears it. The events are listed in the following table.

=====  ========================================================================
Bit    Event
=====  ========================================================================
0      a demand return had a corrected codeword and none uncorrectable
1      a demand return had an uncorrectable codeword (as ``CNT_UNCORRECTABLE``)
2      a response was answered poisoned
3      a decode error (as ``CNT_DECODE``)
4      a patrol pair mismatched or was uncorrectable in both copies
5      a resilver granule finished
6      a patrol request from a demand read error was dropped (queue full)
=====  ========================================================================

6 Outcomes where requests meet
==============================

Requests are accepted on ``up_req`` in one order, the acceptance order. The outcome of
every case in which two requests or activities meet on one line or one resource is
given in the following table.

============================================  ===========================================================
Case                                          Outcome
============================================  ===========================================================
demand write, then demand read of its line    the read returns the write's data
demand read, then demand write of its line    the read returns the data from before the write, from
                                              either copy; the write waits ahead of the channel queues
                                              until the read can no longer need a reissue
demand read uncorrectable in one copy         reissued to the other copy with the same tag. It is
                                              answered poisoned instead when the read is not mirrored,
                                              when the other copy's failed bit of the read's granule was
                                              set when the read was steered or is set by a ``MAP_DATA``
                                              write before the reissue enters that channel's queue, or
                                              when the other channel is offline or was offline when the
                                              read was steered. A bit set at the edge at which the
                                              reissue enters the queue also makes the read answered
                                              poisoned. A bit set after that edge does not stop the
                                              reissue, and the read is answered from the reissue's
                                              return. A channel taken offline while the reissue is out
                                              makes the read answered poisoned
two writes to one line                        the later write's data remains in both copies
mirrored demand write and a channel taken     the write misses that copy when the channel is offline at
offline                                       the write's steering or queue entry, or when the scheduler
                                              has not taken its command and both beats by the edge at
                                              which the ``CTRL`` write is accepted, which can happen to a
                                              write accepted before it. The copy's failed bit of the write's
                                              granule is then set before a ``CTRL`` write that brings
                                              the channel back takes effect, and that ``CTRL`` write
                                              waits in the intake, with the requests behind it, until
                                              it is. A ``MAP_DATA`` read of the bit may still return 0
                                              while the channel is offline, and returns 1 once it is
                                              back. Reads then avoid the copy in that granule, patrol
                                              skips the granule and resilver rebuilds it
patrol or resilver read, demand write         the background read is marked stale and makes no repair;
of its line                                   a repair not yet in a channel queue is killed; the demand
                                              write's data remains in both copies
repair write against a later demand write     the repair has entered the channel queue before the demand
                                              write, or is killed; a repair never lands over newer data
configuration write, then any request         the request sees the new configuration
any request, then configuration write         the request is handled with the old configuration
range disabled or changed while patrol or     no line outside every enabled range is written; patrol
resilver is under way                         and resilver work in flight is discarded
``MAP_DATA`` write, then a read of that       the read is steered with the new bit
granule
resilver end of granule, then a read          the read is steered with the cleared failed bit; every line
                                              of the granule has reached its channel queue before
configuration read against traffic            answered with the register value at its acceptance
                                              position; its response order against read responses is free
returns of both channels at one time          each read response is two consecutive beats. Demand lines
                                              of both channels that wait for their decision in one cycle
                                              are taken in turn, so neither channel waits behind more than
                                              one line of the other. Two reads whose return beats are taken
                                              on both channels at the same edges are decided with the line
                                              of the channel that did not return the previous demand line
                                              first (the mirror channel's after a reset); with ``up_rsp``
                                              idle and ready their responses leave in that order. Any other
                                              order of responses, and of the reissues that follow from them,
                                              is free
demand read to a line with both failed        answered poisoned without a channel access
bits set
access to an offline channel outside any      a read is answered poisoned, a write is dropped
range
window 1 access inside an enabled range       a read is answered with decode error, a write's two beats
                                              are taken and dropped
============================================  ===========================================================

7 Resets
========

The effect of each reset seen at the ports is given in the following table. Lengths
are counted in cycles of the named clock while the reset input is low.

===================  ==========  ======================================================================
Reset                Minimum     Effect at the ports
===================  ==========  ======================================================================
``rst_mc_n`` alone   8 clk_mc    every ready output is low from the second or third ``clk_mc`` edge
                                 after the reset input falls, and every valid output from the third or
                                 fourth, until the release; all traffic, repair and patrol state is
                                 lost; after the release the three maps are cleared in 256 cycles,
                                 with ``up_req_ready`` low, and the first pacing tick is discarded
``rst_ref_n`` alone  4 clk_ref   pacing stops while the reset is low; traffic continues; one extra
                                 tick can be counted at the assertion
both                 8 clk_mc    as ``rst_mc_n`` alone, with pacing restarted
                     and 4
                     clk_ref
===================  ==========  ======================================================================

The configuration registers return to zero on ``rst_mc_n``, except ``ID``. The channel
schedulers and the upstream are reset by ``rst_mc_n`` too, so no return or write beat
of a request from before the reset reaches the block after it.
