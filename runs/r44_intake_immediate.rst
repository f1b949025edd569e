.. ============================================================================
.. r44_intake_immediate.rst : immediate responses against the intake, counted
.. ============================================================================

======================================================
r44 Immediate Responses and the Intake, Counted in RTL
======================================================

1 Runs
======

The RTL is that of commit 38e113e, unchanged since commit 6c34887 (run r41). Every run
is in the four-state simulator, with a monitor bound beside the bench. The state
monitor counts, in each cycle out of reset, the entries of the response unit's
immediate queue, the head and back registers of the steering stage's immediate queue,
whether range decode holds a read or a request answered immediately, and whether the
immediate path holds the intake. The port trace logs requests, ``up_rsp`` beats and
channel commands. The monitors and the two stream runs below were run from a copy of
the bench outside the repository and are not committed. Excerpt:
runs/excerpts/r44_intake_immediate.txt.

- State monitor: the 11 tests of the bench at seeds 1 and 2 on the base's RTL, and at
  seed 1 on the grade's RTL (designs/mfs_4800_rtl.patch) at 0.833 ns, and stream runs
  A and B on both.
- Stream run A, with both channels ready, returns 3 to 5 cycles after the command and
  ``up_rsp_ready`` high, requests back to back: ten reads, five ``PACE`` reads and
  three reads; sixteen reads, eight ``PACE`` reads and three reads; twelve reads, zero
  to eight ``PACE`` reads and four reads; and 60 mixed streams of 40 requests (60%
  reads, 30% configuration reads, 10% decode-error reads), a third of them again with
  ``up_rsp_ready`` low for 1 to 12 cycles. The port trace ran on it too, and on the
  first two streams with returns 1 to 5 cycles after the command.
- Stream run B: with ``up_rsp_ready`` low, six reads outstanding on channel 0 with no
  copy to reissue to are given up by a ``CTRL`` write that takes the channel offline,
  followed by zero to nine configuration writes, then zero, two or six ``PACE`` reads
  and four or six reads.

2 Cause and fix
===============

Specification 3.2 gave the intake's wait only for a stalled ``up_rsp`` (five immediate
responses waiting, six to stop it), and the README repeated it. The response unit
gives ``up_rsp`` to read responses and immediate responses in turn, so while read
responses are always waiting an immediate response leaves once every three cycles, and
the immediate queue fills as it does under a stall. In the stream of ten reads, five
``PACE`` reads and three reads with returns 1 cycle after the command, ``up_rsp``
carries a beat in every cycle and never stalls, and the three reads behind the
``PACE`` reads reach their commands 6, 7 and 5 cycles after acceptance. The old counts
also held the response that a stalled port shows.

The steering stage holds the intake while its two registers, the request in range
decode and the response unit's queue leave no room. Counted as the responses that wait
until their last beat is valid on ``up_rsp``, from the cycle after their range decode,
the rule is the following, and it held in every cycle of every run.

==================  =====================================================
Responses waiting   Intake
==================  =====================================================
3 or fewer          free
4                   held while range decode holds a read or a request
                    answered immediately
5                   held
==================  =====================================================

Reads that the retry unit answers poisoned with no return (a read given up on a
channel taken offline, or a waiting reissue whose copy went offline or failed) enter
the same queue, beside the stream's. They hold the intake as the others do. In one
stream of run B only two ``PACE`` reads were sent, and the intake was held in 71
cycles with three given-up reads and the two ``PACE`` responses waiting. Reads
answered poisoned after an uncorrectable return are read responses and do not enter
the queue (mfs_retry, read from the RTL). The response unit takes a response while it
holds two or fewer, so it holds four only when a given-up read and a response from the
stream enter it in the same cycle. Then the counts are five and six, as seen in 301
cycles of run B.

Specification 3.2, the README's list of limits and the reason ``response port busy`` of
doc/verification.rst, section 3.1, now give the rule. No RTL, test or layout changed.

3 Result
========

==============================================  ==============  ==============
State                                           Base            Grade
==============================================  ==============  ==============
Cycles compared                                 1,592,507       812,709
States of the immediate path seen               23              23
States against the rule                         0               0
Cycles with four in the response unit           301             301
==============================================  ==============  ==============

CI of commit 7c527fb, ``bash .ci/run`` in a clean clone with an empty HOME, at 8
threads and alone on the machine, passed 15 of 15 steps in 15 min 56 s. A first attempt
with the whole environment cleared failed its flow steps, since the flow's install path
(FLOW_HOME) was unset, and it is not counted.

The count from the port trace (acceptance order, range decode cycle and the cycle of
the last beat on ``up_rsp``) equals the state monitor's in all 14,632 cycles of run A.
The rule's comparison was seen to fail on a state with its hold flipped.

4 Not checked
=============

- The reissue that waited until its copy went offline or failed was read from the RTL
  (``fetch_poisoned`` in mfs_retry); no run produced one.
- A read's delay is not a function of the count at its acceptance alone, since it
  depends on the requests around it. In run A, reads accepted with five immediate
  requests ahead whose responses had not begun took from 4 to 10 cycles.
- The monitor and the streams are not part of the bench, so CI does not repeat this
  run.
