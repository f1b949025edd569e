.. ============================================================================
.. verification.rst : testbench runs, cases and checks
.. ============================================================================

==================
mfs Verification
==================

The testbench (top mfs_tb) drives the block from its ports only. A reference
model checks every upstream response, every write that reaches a channel, and
the memory of both channels at rest. It is written from the specification and
the interface document.

1 Bench parts
=============

The bench is made of the following files.::



    tb/mfs_ecc.sv        (72,64) Hsiao codec of the specification, section 5, written
                         independently; error patterns (single, double, triple,
                         and a triple that the decoder miscorrects).
    tb/mfs_model.sv      reference model and scoreboard: memory of both channels,
                         the line each copy must hold, demand writes in flight,
                         configuration mirror, failed and progress maps, read
                         records and the outcome rules of the interface, section 6.
    tb/mfs_channel.sv    channel scheduler model (one per channel): random
                         cmd/wdat ready, order of commands to one line kept (a
                         read waits for earlier writes of its line), returns of
                         different tags in random order and latency, idle
                         cycles between return beats (random or fixed), errors
                         injected at rates or on chosen lines, DIMM swap, reset by
                         rst_mc_n, drained while its channel is offline; its
                         command port can be held from the edge that takes a
                         chosen write, with write data taken ahead meanwhile
                         (up to nine lines, interface section 3.2).
    tb/mfs_upstream.sv   upstream driver and response checker: random valid gaps
                         and up_rsp_ready, a fixed number of idle cycles ahead of a
                         chosen request, write beats before, with or after their
                         request, response assembly and transfer rules.
    tb/mfs_sequence.sv   request helpers, random traffic and the test cases.
    tb/mfs_tb.sv         clocks, resets, design, port models, reset and four-state
                         checks, figure observers, watchdog and verdict.

2 Checks made in every run
==========================


- Every read response: identifier known, two consecutive beats with one id and
  status, last on the second; configuration reads and reserved operations one
  beat. Data of an ok or corrected read equals the line at the read's
  acceptance in a copy it could be served from (writes before it in acceptance
  order, none after). Status explained by the copies returned to it (clean,
  corrected, uncorrectable, offline or failed after steering). Decode errors
  exactly where the address map, section 2, and the register table say, with
  zero data. Configuration reads equal the model's register values, with
  unused bits zero.
- Every channel write: each codeword clean or poisoned (syndrome 0x03);
  demand writes reach each copy in acceptance order; any other write is a
  repair whose data is the last data written, or was read after the last
  demand write that copy has received (a repair never lands over newer data);
  no repair outside every enabled range.
- Every channel read: a demand tag only for a line with a demand read steered
  to that copy; background reads only with patrol or resilver enabled, inside
  a range, never of a failed copy (nor of a copy whose failed bit was set more
  than 64 cycles before, whatever the configuration did since), never while a
  channel is offline; no tag reused while outstanding.
- Missed writes: a mirrored demand write that a copy misses, because its
  channel was offline when the write was steered, or because its command or a
  beat was not taken by the edge at which the ``CTRL`` write that takes the
  channel offline was accepted, sets that copy's failed bit of its granule.
  A repair write that the channel drops as it goes offline (still in the
  block's queue, or taken at one of those two edges) sets the bit in the same
  way. The bit reads 1 once the channel is back online, and from then on
  demand reads, reissues and background reads leave that copy of the granule
  alone. A repair is never made from a copy that missed a write of its line.
- Transfer rules: valid held and payload stable until taken on up_rsp, cmd and
  wdat (offline channels excepted, interface section 1); write beats only for
  taken write commands, last on the second; return port held ready while
  offline. The command and write data valid outputs of a channel taken offline
  are low from the third edge after the ``CTRL`` write's acceptance, and the
  channel model drops what it takes at the two edges before that.
- Output timing: every output changes only in the time step of a rising
  ``clk_mc`` edge. ``scan_out`` is left out, because in the stitched netlist a
  chain that holds the ``clk_ref`` registers drives it on ``clk_ref`` edges (the
  RTL ties it to 0).
- Reset: readies low from the second edge after rst_mc_n falls and valids from
  the third (checked at the third and fourth edges onwards), up_req_ready low
  for 256 edges after the release and high by edge 300, no control output
  unknown once reset has acted.
- At rest: every demand write reached its copies, and each copy of each
  touched line holds its expected codeword.
- Watchdog: a run longer than its cycle limit, or 6000 cycles without an
  upstream transfer while work is queued, fails with a state dump. A run
  stops after 20 errors; +max_errors=N raises that limit for diagnosis.

3 Runs
======

The cases of each run are listed below. The runs themselves, with their seeds, are
the ``bench.plusargs`` of design.json. The DDR5-4800 grade's design file,
designs/mfs_4800.json, names the same RTL, bench and runs with ``clk_mc`` at 0.833 ns;
the sign-off adds the period to each run, and every bound of the bench is counted in
cycles, so the grade is held to the same figures (CI's ``grade-bench`` step and the
grade's sign-off, run r26).::



    +test=workload +seed=1
        workload_setup, workload_read_issue, workload_writes, workload_reads,
        workload_mixed. Range of granules 0-7, copy 1 failed in granules 6-7,
        PACE 0 (patrol every tick, resilver every idle slot), patrol and resilver
        on. Prints FIGURE read_issue_cycles, the largest count of the read issue
        probe (section 3.1) over 40 isolated reads and the mixed phase, FIGURE
        write_cycles_per_line (1,500 writes back to back), FIGURE
        read_cycles_per_line (1,500 reads, return latency 20-60); both rates are
        taken over lines 200 to 1,200, so the window holds neither the start nor
        the drain. Then 2,000 cycles of mixed traffic with back-pressure. Activity
        run for power. Covers DR-2 and the specification's read pipeline (section
        3.2) and throughput. +background=N (1 patrol, 2 resilver) is a diagnostic
        knob, not a run.
    +test=random +seed=1, +test=random +seed=2
        random_traffic: 15,000 cycles of reads, writes, configuration accesses,
        reserved operations and decode errors, hot lines, random back-pressure on
        every port, random latency and reordering, transient single/double/triple
        errors (10, 3, 1 per thousand returns) and persistent errors on hot lines,
        patrol on. Interface section 6 rows: write then read, read then write,
        two writes, uncorrectable retry, background read against demand write.
        The read issue probe runs throughout and fails the run on a read over
        4 cycles without a documented reason.
    +test=random_failover +seed=1
        random_failover: random traffic with three offline periods of a random
        channel (its scheduler stalled or half ready), then a swap of copy 1 with
        its granules marked failed and a resilver from a pointer near the end of
        granule 0, whose walk starts at the granule's first line and meets the
        hot lines. Writes missed while offline fail their copy's granules.
        Read issue probe as in random. Specification sections 3.4 and 3.7.
    +test=directed_order +seed=1
        return_beat_gaps        returns on both channels with 1 to 4 idle cycles
                                between their two beats, steered to copy 1 then
                                copy 0, one at a time and back to back: all ok.
        read_tags_above_32      32 reads held on channel 0 fill tags 0 to 31; 16
                                more must still reach channel 0 within 400 cycles.
        dr01_kill_at_entry      DR-1: a demand write swept over 32 offsets around
                                a patrol pair and 16 around a resilver read of its
                                line; both copies hold the demand write.
        m04_kill_moving_compare M-4: a patrol pair with a single-bit error in
                                copy 0 and a fixed return latency; a demand write
                                swept over 24 offsets after the pair's issue, so
                                that it enters the queues in the cycle the
                                compare result moves to the repair queue; both
                                copies hold the demand write.
        dr03_retry_old_data     DR-3 with the later rule: the write waits while
                                the read may still be retried (checked at the
                                channels), the retried read returns the old data
                                from the other copy, ok; a later read sees the write.
        read_write_uncorrectable  read, write, read, write with an uncorrectable
                                first copy; then with the other copy failed
                                (poisoned, write still lands).
        dr11_decode_write       DR-11: window 1 write in a range has its beats
                                taken and dropped, later write intact; decode
                                error reads, reserved operation, missing and
                                read-only registers; CNT_DECODE, IRQ bit 3, up_irq.
        config_kills_background configuration writes (range removed, failed map
                                written, CTRL written) while a patrol read is in
                                flight: no repair of that line.
        order_config_and_demand configuration write then request sees it,
                                MAP_DATA then read steered by the new bit,
                                configuration read after write, writes and reads
                                of three lines under back-pressure.
        counters_and_events     one corrected, one retried and one poisoned read:
                                counters 0x18-0x20, IRQ_STATUS bits 0-2, up_irq
                                with IRQ_ENABLE, RW1C clear, counter clear, map 3.
        ranges_and_registers    overlapping ranges, limit 32768, range disabled
                                under another, register read-back of 0x00-0x21
                                and masks of the pointer, PACE and MAP_ADDR fields.
        retry_collisions        3,000 cycles of reads and writes of twelve lines
                                with 40% of channel 0 returns uncorrectable: retries
                                meet held writes all the time.
        channel_turns           six rounds of one read on a single channel,
                                then a read on each channel held and released
                                at one edge (return latency 4): the pair is
                                answered with the other channel's line first
                                (interface, section 6).
        read_behind_write       a read accepted right behind a write whose
                                beats were taken ahead, block idle: the write's
                                commands and the read's are valid 4 cycles after
                                their acceptance, in four variants.
        read_behind_map_data    a read right behind a MAP_DATA write or read,
                                a PACE write and a read of CTRL: within 4
                                cycles, and steered with the new bit.
        read_hold_end           a clean or corrected read of a line (return
                                latency 12, up_rsp free), then a write of the
                                line and a read of another line right behind
                                it, swept over 16 cycles around the return
                                (write accepted 13 to 28 cycles after the
                                read). A held write's commands on both
                                channels must be valid exactly 2 cycles before
                                the read's first response beat, which follows
                                its last return beat by 7 cycles, and a free
                                write's 4 cycles after its acceptance. The read
                                behind is within 4 cycles and measured by the
                                probe, or left out as behind a held write. At
                                least two rounds must be held, two free, and
                                one held by exactly one cycle.
        decode_error_write_encoder  a window 1 write in a range (decode
                                error), a write 1, 2 or 3 cycles behind it and
                                a read right behind that write, both channels
                                online. The write's commands must be valid at
                                cycle 6, 6 and 7 (4 after its acceptance, or 2
                                after the edge at which the decode error's
                                command would have been), and the read's at 7,
                                7 and 8. The first read is left out by the
                                probe as behind the encoder.
        full_queue_read_issue   channel 0's scheduler not ready while 8, 9 or
                                10 mirrored reads go to copy 0 one a cycle,
                                then a window 1 read of channel 1. The read of
                                channel 1 must be valid 4 cycles after its
                                acceptance behind 8 or 9 reads, and behind 10
                                it must wait and be left out by the probe as
                                held by a channel (its command came after 21
                                cycles, channel 0 being released 16 cycles
                                after the last acceptance).
        progress_map_data       MAP_DATA writes of the resilver progress map
                                (map 2): a 1 at granule 2000 and a 0 at 2003,
                                each right behind its MAP_ADDR write; a 1 at
                                2250 four idle cycles behind its MAP_ADDR
                                write, which follows a MAP_DATA write of 0; 1,
                                0, 1 back to back at 3001, then a 1 at 3002 in
                                the same row; a 1 at 2010 with a read right
                                behind it and then two reads back to back, all
                                1. Once the writes have left the block, each
                                bit and ten bits around them in their rows
                                (1999 to 2011, 2249, 2251, 3000, 3003) read
                                back as written, and again after all six are
                                written 0.
    +test=directed_failover +seed=1
        dr04_swap_failed_map    DR-4: copy 1 swapped (zeros) and failed: an
                                uncorrectable copy 0 read is poisoned, a clean one
                                ok; patrol over the failed granule reads and
                                writes nothing.
        resilver_clear_order    copy 0 swapped and failed, then one resilver
                                walk of the whole granule from a pointer near
                                its end (about 150,000 cycles), shared by the
                                next two cases: one of the last lines has its
                                source return held, the others return out of
                                order; the failed bit and IRQ bit 5 stay clear
                                while it is outstanding; a demand write to it;
                                after the clear every read steered to copy 0
                                returns the resilvered data.
        dr06_resilver_poison    DR-6: the line with an uncorrectable source has
                                a poisoned codeword in copy 0 and reads
                                poisoned; progress bit, STATUS bit 2, IRQ bit 5.
        resilver_start_granule  lines below the pointer's line (the first two,
                                line 100 and the one just below) were copied
                                before the clear and read ok from copy 0.
        offline_good_copy       24 reads held on channel 0, three lines written
                                behind them, when it goes offline: the reads are
                                retried on copy 1 with the old data, the writes
                                follow; with channel 0 stalled, writes and reads
                                complete on copy 1; an offline unmirrored read is
                                poisoned and its write dropped. Then copy 0 failed
                                and reads held on channel 1 when it goes offline:
                                answered poisoned, as are reads steered to it later.
        m01_decode_write_resilver  M-1: resilver of copy 1 (zeros) with copy 0 of
                                the granule's first line uncorrectable; a window
                                1 write of that line (decode error) while its
                                source read is held, and at 20 offsets after the
                                return; copy 1 gets the poisoned codeword; the
                                walk is stopped, the failed bit cleared, and the
                                line reads poisoned.
        m02_failed_bit_in_flight  M-2: copy 1's failed bit set while a read of an
                                uncorrectable copy 0 is held at the channel:
                                answered poisoned, copy 1 (zeros) never read.
        m02_failed_bit_at_steering  M-2: the MAP_DATA write that sets copy 1's
                                failed bit placed 1 to 8 cycles behind a read of
                                an uncorrectable copy 0: answered poisoned, never
                                reissued to copy 1.
        m05_offline_unqueued_read  M-5: a read accepted right before the CTRL
                                write that takes channel 0 offline, swept over 24
                                offsets behind an uncorrectable read whose reissue
                                takes a slot near that cycle, with the command
                                port free and stalled behind 12 reads: every read
                                answered once and ok, no tag reused on channel 1.
        offline_pulse_other_copy  a read of copy 1 steered while channel 0 was
                                offline; channel 0 back online and taken offline
                                again before the uncorrectable return: poisoned,
                                copy 0 never read. The same for a read of copy 0
                                and channel 1 (specification 3.7).
        online_behind_read      copy 0 failed and channel 1 offline: a read is
                                answered poisoned although the CTRL write that
                                brings channel 1 back is right behind it.
        copy1_offline_edge      a read of copy 1 steered while channel 0 was
                                offline, with channel 0 back online before the
                                uncorrectable return: poisoned, copy 0 never
                                read. Then copy 0 failed and channel 0 taken
                                offline at 32 offsets around the uncorrectable
                                return of a copy 1 read, from about 20 cycles
                                before its last beat to 12 after, with the
                                primary command port free and then stalled:
                                poisoned, copy 0 never read (specification 3.2
                                and 3.7).
        both_copies_failed      both failed bits: read poisoned without any
                                channel read; writes still reach both copies.
        offline_missed_reissue  a write reaches copy 0 only while channel 1 is
                                offline: copy 1's failed bit reads 1 once it is
                                back, and an uncorrectable copy 0 is poisoned.
        offline_missed_patrol   the same with channel 0 offline: patrol skips
                                the granule and the read returns the later data.
        offline_missed_queued   a write's command, then its data, held at the
                                mirror port while channel 1 goes offline and
                                released at 10 offsets around that edge: copy 1
                                failed exactly when the write was not taken.
        failed_bit_other_granule  copy 1's failed bit set for another granule
                                while an uncorrectable copy 0 read is out, at 6
                                offsets: reissued to copy 1 and answered ok.
        copy0_online_before_return  a read of copy 0 steered while channel 1 was
                                offline and held at channel 0; channel 1 back
                                online, then the uncorrectable return released
                                1 to 19 cycles later: poisoned, copy 1 never
                                read (specification 3.2).
        offline_missed_each_place  channel 1 taken offline while one mirrored
                                write waits at the mirror port (command port
                                stalled, then write data port). One write to
                                channel 1 per round, so 16 rounds meet every
                                place of the tracking of writes not yet taken;
                                the granules of the second pass are the
                                complements of the first (0x2A50 to 0x2A5F and
                                0x55A0 to 0x55AF): copy 1's failed bit of
                                exactly that granule reads 1.
        missed_bit_meets_map_data  one channel offline, a mirrored write that
                                misses its copy, and a MAP_DATA write of the
                                other copy's bit of the same granule 0 to 11
                                cycles behind it, for each channel: the missed
                                copy's failed bit reads 1 once the channel is
                                back.
        offline_missed_repair_copy1  copy 1 swapped and failed in granules 310
                                and 311, resilver from the first line of 310.
                                The mirror command port stalls from the edge
                                that takes the repair of line 32,763, while its
                                write data port runs ahead, so the last four
                                repairs wait in the queue when the failed bit
                                clears (checked 0, with IRQ bit 5). CTRL 0x26
                                is accepted and the port is released at that
                                edge, CTRL 0x00 120 cycles later: copy 1's bit
                                reads 1, and reads of lines 32,764 to 32,767
                                with an uncorrectable copy 0 are poisoned and
                                never reach copy 1.
        offline_missed_repair_copy0  the same with copy 0 as target (granules
                                300 and 301, CTRL 0x12): the bit reads 1, and
                                reads of the four lines with an uncorrectable
                                copy 1 are poisoned and never reach copy 0.
        offline_missed_read_issue  channel 1 offline, block idle: a write to a
                                granule whose copy 1 bit is clear, its beats
                                taken 0 to 3 cycles ahead, then 0 to 5
                                configuration reads and a read of another
                                granule (24 rounds). Every read's command is
                                valid within 4 cycles and measured by the read
                                issue probe. At least one round must have the
                                beats at the two edges before the write and
                                three reads between.
        offline_missed_alternating  channel 1 offline: 32 writes to new
                                granules of one map row alternate with 32
                                reads, the beats of all writes sent ahead.
                                Every read's command must be valid within 4
                                cycles.
        offline_missed_alternating_rows  the same with each write in a new map
                                row (granules 128 apart): every read within
                                4 cycles.
        offline_missed_merged_map_write  channel 1 offline, 12 rounds: a write
                                to granule g, 1 to 3 reads, a write to g+1
                                whose bit is merged into the held map row
                                while reads hold the port, 2 to 5 reads, and a
                                MAP_DATA write of copy 1's bit of g. Both bits
                                of every round read 1 once the channel is back.

        The eight cases below share one setup: granules 1024 to 1535 (map rows
        8 to 11) mirrored, both schedulers and up_rsp always ready, every
        write's two beats taken ahead of its request, the CTRL value written
        and the block idle. Cycles count from the first request's acceptance,
        and the exact cases fail if a request is accepted at another cycle.

        offline_row_writes_read_issue  channel 1 offline: writes of lines
                                0x02000064, 0x02400065 and 0x02800066 (rows
                                8, 9, 10) at cycles 0, 2 and 4, reads of
                                0x02C28003 to 0x02C28005 (granule 1413) at 5,
                                6 and 7. Every read's command within 4 cycles.
        offline_mixed_rows_read_issue  write, read, read, write, write, read,
                                write, read, read, one a cycle, the writes in
                                rows 8, 9, 10 and 8, run with both channels
                                online and then with channel 1 offline. No
                                read may be later offline than online, and the
                                probe holds both runs to 4 cycles.
        offline_random_rows_channel1  60 bursts of a MAP_ADDR write and 12
                                random requests with 0 to 3 idle cycles
                                between them: mirrored writes in a random row
                                of 8 to 11 (at most four a burst, the
                                intake's eight beat places), reads,
                                configuration reads of CTRL, PACE and ID, and
                                MAP_DATA reads and writes (5% each), channel
                                1 offline. MAP_ADDR selects the offline copy's
                                bit of one of its missed granules, and
                                MAP_DATA writes set it. The probe holds every
                                read to 4 cycles and must measure half of
                                them. Copy 1's missed granules are kept to
                                offsets 0 to 49 of each row.
        offline_random_rows_channel0  the same with channel 0 offline and
                                copy 0's missed granules at offsets 70 to 119.
        offline_pair_rate_channel1  1,500 mirrored writes and 1,500 reads
                                alternating as fast as the block takes them,
                                each write in the row after the previous one,
                                channel 1 offline, return latency fixed at 24.
                                Fails above 2.0 cycles a write and read pair
                                (read acceptances), and above 2.0 cycles a line
                                for the write and read commands on channel 0
                                or the read responses, all over pairs 200 to
                                1,200. The probe holds every read to 4 cycles.
        offline_pair_rate_channel0  the same with channel 0 offline.
        offline_map_data_read_issue  channel 1 offline, MAP_ADDR at copy 1's
                                bit of granule 1530: a write that misses copy 1
                                (rows 8 to 10 in turn), a MAP_DATA read 1 to 7
                                cycles after it and a read of granule 1413
                                right behind the access, then the same with a
                                MAP_DATA write, 256 idle cycles between rounds.
                                Each read's command must come after exactly 4
                                cycles, except 5 behind a read accepted 4
                                cycles after the write, and 6 and 5 behind a
                                write accepted 4 and 5 cycles after it. The
                                probe must pass every read.
        offline_mark_behind_held_map_write  channel 1 offline, MAP_ADDR at
                                copy 0's bit of granule 1340: a write that
                                misses copy 1 at cycle 0, a MAP_DATA write of
                                1 at cycle 1, 2 or 3, and 2 to 6 reads of
                                granule 1413 one a cycle right behind it (15
                                rounds). The reads' lookups hold the MAP_DATA
                                write's row write, and the missed write's bit,
                                which arrives meanwhile, must wait for a cycle
                                without a read. Every read's command must come
                                after exactly 4 cycles, and both bits must
                                read 1 after each round, when the copy 0 bit
                                is cleared again.
        progress_mark_behind_map_data  copy 0's failed bit of granule 14
                                set, resilver of copy 0 with its last
                                source return held; progress bits of
                                granules 200 and 201 (row 1) set. Once the
                                held read is issued, MAP_DATA reads of
                                granule 200's progress bit stream in runs of
                                ten, one idle cycle between runs and four
                                after every fourth, until up_irq shows the
                                granule finished (644 requests at seed 1).
                                Once the repair of the last line is seen on
                                channel 0, the last request ahead of the
                                next four idle cycles is a MAP_DATA write of
                                1 to granule 200's bit. Granule 14's
                                progress bit must then read 1, the bits of
                                granules 13, 15, 72 and 73 in its row 0
                                read 0, and granules 200 and 201 still 1.
                                The stream is laid out so that the walk's
                                read-modify-write of its progress row meets
                                it: at seed 1 its read falls in a one-cycle
                                gap and its write on the next read twice,
                                and the write's cycle holds its read back
                                once more. The ports do not show this; the
                                broken copies bench_progress_mark_read,
                                bench_progress_mark_write and
                                bench_progress_pending (section 5)
                                show it.
    +test=directed_patrol +seed=1
        patrol_clean_clean_equal ... patrol_uncorrectable_uncorrectable
                                one case per row of the patrol outcome table
                                (specification section 3.3): writes to each copy,
                                repaired data, CNT_MISMATCH, CNT_PATROL,
                                CNT_REPAIR, IRQ bit 4.
        dr05_triple_miscorrect  DR-5: a triple error miscorrected in copy 0 (a
                                demand read returns it as corrected); patrol
                                repairs copy 0 from copy 1 and never writes copy 1.
        patrol_demand_queue     a corrected demand read queues a patrol of its
                                line, which repairs it.
        patrol_queue_full       every repair entry held by resilver reads; ten
                                demand errors overflow the four-entry queue; IRQ
                                bit 6.
        patrol_many_lines       120 lines with single or double errors in one
                                copy, patrolled at full pace with return latency
                                5-120: every line repaired (entries reused).
        patrol_wrap             the walker wraps from the end of the highest
                                range to the lowest base and skips the gap, also
                                with the lowest base in range 0 and the higher one
                                in range 1.
    +test=directed_repair_queue +seed=1
        dr10_full_repair_queue  DR-10 at the design's REPAIR_DEPTH (read from ID,
                                parameters are not overridden): held background
                                returns fill every entry (checked equal to the
                                depth, never above it, tags 64 + entry), full
                                demand traffic for 3,000 cycles with a degrading
                                copy 1, then every background read made its repair
                                (at least three times the depth checked).
        offline_frees_entries   held patrol pairs fill every entry, one channel
                                goes offline and the other returns its reads;
                                back online, held pairs fill every entry again,
                                so the offline channel's entries were freed. Once
                                for each channel.
        held_write_kills_entry  held patrol pairs own every repair entry, copy 1
                                of each line with a single-bit error; a demand
                                write to each line waits 3 to 10 cycles at the
                                head of the order for its beats: every entry is
                                killed, no repair lands, both copies hold the
                                demand data.
    +test=reset_mc +seed=1
        dr07_reset_midtraffic   DR-7: rst_mc_n in mid-traffic with returns and
                                write beats outstanding (port models reset too),
                                three times; reads in the first cycle after the
                                release; registers zero and maps cleared.
        dr08_reset_phase        DR-8: rst_mc_n falling 0.05 to 0.85 of a period
                                before an edge with traffic on every port.
        reset_port_order        reset with a transfer pending on every port:
                                readies then valids low (the reset checks above).
        rst_mc_minimum          rst_mc_n for exactly 8 edges in traffic.
        reset_between_beats     rst_mc_n while a return waits 40 cycles between
                                its beats, as the third and as the fourth return
                                since the previous reset, on each channel; then
                                reads one at a time with 4 idle cycles between
                                the beats of each return, all answered ok.
    +test=reset_ref +seed=1
        rst_ref_midtraffic      rst_ref_n alone in traffic: at most one patrol
                                pair while low, traffic unaffected, an access at
                                the release, pacing back to one line a tick.
        pacing_intervals        PACE 1, 2, 3 and 5 on an idle block: the first
                                patrol pair between PACE - 1 ticks and PACE
                                ticks plus 16 cycles after the CTRL write, and
                                five gaps of exactly PACE ticks; then rst_ref_n
                                at 4 clk_ref cycles during a walk at PACE 3: at
                                most one pair while low, exact gaps after.
        rst_ref_minimum         rst_ref_n for exactly 4 clk_ref cycles.
        rst_tick_phase_ref      rst_ref_n asserted and released at each of 24
                                clk_mc cycles after a clk_ref edge (covers every
                                cycle of a tick's transfer), pacing checked each time.
        rst_tick_phase_mc       the same for rst_mc_n (8 edges long, released at
                                each of the 24 offsets), map clear and pacing.
    +test=reset_random +seed=1
        rst_random_start        six rounds of random configuration, errors and
                                traffic for a random time, then rst_mc_n, rst_ref_n
                                or both, at minimum or random length and random
                                phase; registers, maps and traffic checked after.
        rst_both_minimum        both resets at minimum length, together and
                                staggered in both orders.

    Each pacing check above counts 6 to 10 patrol pairs in 8 ticks at PACE 0
    and holds every gap between pairs on the primary channel to one tick, 22.0
    cycles of clk_mc: 21 to 23 cycles, since a tick is seen at the next clk_mc
    edge and a pair can wait one cycle for its slot. At PACE N the gap is N
    ticks with the same margin. The first gap after a CTRL write, a
    PATROL_PTR write or a reset is left out, because the walker's first line
    takes a few cycles longer (up to 12 were seen). The specification gives
    no latency from a tick to its pair, so the bench bounds only the first
    pair after a CTRL write, by 16 cycles.

    +period_ns=0.909 is added last by sign-off; clk_ref runs at 10 ns with a phase
    drawn from the seed. Every run but directed_failover takes 0.04 to 0.4 s of
    processor time in Verilator on the full RTL, measured on a loaded machine.
    directed_failover runs 506,000 cycles, of which three resilver walks of a
    whole granule take about 145,000 each (6 s in the simulator).

3.1 Read issue probe
--------------------

The probe in mfs_tb follows every demand read from the edge at which it is
accepted to the first edge at which its command is valid on a channel, the
count that the specification's pipeline table (section 3.2) bounds by 4. A
first command is told apart from a reissue by its tag, and is matched to the
oldest waiting read of its line that steering can send to that channel. Demand
writes are followed the same way. A read within 4 cycles is measured. A read
that takes longer is left out only for a reason that the specification gives
for a longer issue, as the ports show it, and is counted under that reason. The
reasons and how the probe finds them are listed in the following table.

==================================================  ==================================================
Reason                                              Seen at the ports
==================================================  ==================================================
no demand tag free                                  64 earlier demand reads not yet answered when
                                                    the read was accepted
channel not ready or offline                        its channel presented other commands at every
                                                    edge from the read's fourth cycle on and stalled
                                                    since it was last idle, or an offline bit was set
                                                    from 32 cycles before the read's acceptance on,
                                                    or a read ahead of another channel was not yet out
                                                    at an edge from 2 cycles before the acceptance to
                                                    the read's fourth cycle while 8 earlier reads and
                                                    writes of that channel were not yet out either
                                                    (its command queue full)
write held for a read of its line                   a write ahead, with an earlier read of its line
                                                    whose hold (below) ended 3 or more cycles after
                                                    the write's acceptance and 2 or more after the
                                                    read's, or had not ended
write waiting for its beats                         a write ahead whose second beat was taken after
                                                    its request and 2 cycles before the acceptance or
                                                    later
write waiting for write data room                   a write ahead, not yet out or out only after the
                                                    acceptance, with its command or write data port
                                                    stalled from 2 cycles before the acceptance on
reissue ahead                                       an uncorrectable first return not yet reissued or
                                                    answered, or a reissue out from 2 cycles before
                                                    the acceptance on
offline bit cleared ahead                           a ``CTRL`` write that cleared an offline bit
                                                    within 64 cycles before the acceptance
reset                                               the read was lost to ``rst_mc_n``
write waiting for the encoder                       a write ahead that came out after the acceptance,
                                                    later than 4 cycles after its own acceptance and
                                                    two cycles after the write before it, since the
                                                    encoder takes one write every two cycles. A write
                                                    without a command (a decode error, or both copies
                                                    offline) comes out, for this count, 4 cycles after
                                                    its acceptance or 2 after the write before it,
                                                    whichever is later
MAP_DATA access waiting for a missed write's bit    a ``MAP_DATA`` access ahead, accepted while a
                                                    channel is offline, that waited in the intake for
                                                    the failed bit of a missed write (below), with the
                                                    read's command valid no later than 4 cycles after
                                                    the access left
response port busy                                  ``up_rsp`` stalled within 4 cycles of the
                                                    acceptance, or valid in every cycle from 2
                                                    cycles before it on, so that immediate
                                                    responses (specification 3.2) fill their
                                                    queue and hold the intake
answered without a channel access                   the read had no command
==================================================  ==================================================

A request ahead that was late for one of these reasons and came out only after
the read's acceptance passes its reason on, since the read waited in the
backlog behind it. A reason of a read waiting in the other channel's queue is
not passed on, unless that queue was full (the table above), because the read
then waits at the head of the order.

A ``MAP_DATA`` access ahead has no command, so the probe replays the offline
copy's map port from the ports over the 48 cycles before the read, following the
map logic of specification 3.7. Each missed write's bit enters the mark register
in the cycle after the write's command. It is then either merged into a held row
of the same map row, or its row is read in that cycle and written in the next,
which waits while another row write is open or another row is held. A row write
that meets a ``MAP_DATA`` lookup in its cycle is held, and a held row is written
back in the next cycle without a lookup. A ``MAP_DATA`` access has its turn in
the cycle after its acceptance, or after the access ahead of it left. It waits
while a bit is in the mark register or merged into a held row, and a
``MAP_DATA`` write also while a row write or held row of another bit is open.
Writes of the failed maps by patrol and resilver are not replayed, since they
hold while a channel is offline, and neither are ``MAP_DATA`` writes of the
online copy's map, whose row write can meet a read's lookup. With one missed
write and the access accepted 4 cycles after it, the read right behind waits 1
cycle behind a ``MAP_DATA`` read and 2 behind a ``MAP_DATA`` write, which
offline_map_data_read_issue checks to the cycle.

The hold of a later write by an earlier read of its line (specification 3.1) ends
as follows in the probe.

==========================================  ==================================================
First attempt                               Hold ends
==========================================  ==================================================
clean or corrected                          3 cycles before the read's first response beat is
                                            valid on ``up_rsp``
uncorrectable, reissued                     at the reissue's command on the other channel
answered without a reissue                  at the read's last response beat
==========================================  ==================================================

The retry table decides a line only once both beats are checked and a response
slot has taken it, and the decision is 3 cycles ahead of the first response beat
in every case. With ``up_rsp`` free this is 4 cycles after the last return beat,
and a held write's commands are valid 6 cycles after that beat. A write is
checked against the hold in its fourth cycle, so the hold delays it only if it
ends 3 cycles or more after the write's acceptance. The reissue and poisoned ends
lie at or after the block's own, so they can only excuse too much.

The reasons are judged from the ports and can excuse a read that would have been
late for another cause. The response port reason is the broadest: in random seed
1 it leaves out 708 reads against 1,394 measured, since random traffic keeps
``up_rsp`` busy most of the time. A write ahead that misses an offline copy is no
reason by itself, because the requirements allow none. It delays only a
``MAP_DATA`` access, and the requests behind that access. Every run prints its
counts.

The workload measures in its isolated-read and mixed phases and prints the
largest count as FIGURE read_issue_cycles; it fails only if fewer than 10
isolated reads were measured. The random runs measure all their traffic, note
the reads measured, the largest count and the reads left out by reason, and
fail on every measured read over 4 cycles ("read issue: read id ... after 5
cycles, more than 4 (requests ahead: ...)") and when fewer than 100 reads were
measured. The cases read_behind_write and read_behind_map_data fail the same
way, and also when the probe leaves one of their reads out.

4 Four-state run
================


+test=xcheck, case dr09_four_state_reset, run in the simulator's four-state
mode from an unknown start: reset, traffic, a second reset, traffic, memory
check. The check itself sits in mfs_tb and runs in every test: from the
fourth edge of the first reset on, no valid, ready or up_irq output may be
unknown, nor the control fields of a valid output. ``make xcheck`` runs it in the
team's four-state simulator (tools/tools.mk), with the project's model of the kit's
clock gate cell (tb/models/). It covers DR-9. The check was seen to fail on an
early version of the top whose ``up_irq`` register had no reset ("a control output
is unknown after reset").

5 Checks against broken RTL
===========================

The checks below were each seen to fail on a broken copy of the RTL in
tests/cases/. ``make bench-cases`` applies each patch to a
copy of rtl/ under build/, runs the run that the patch names in the four-state
simulator, and fails unless the run ends in BENCH FAIL with the expected
message; CI runs it. The cases are listed in the following table.

===============================  ==============================  =======================================
Patch                            Fault                           Result
===============================  ==============================  =======================================
bench_channel_turns.patch        the retry table takes the       directed_order fails in channel_turns
                                 mirror channel's line first     ("channel 1 answered first after a line
                                 whenever both channels wait     of channel 1")
bench_pace_interval.patch        patrol visits every PACE + 1    reset_ref fails in pacing_intervals
                                 ticks (PACE 0 unchanged)        ("4 patrol pairs at PACE 1"); the bench
                                                                 before these checks passed all 12 runs
bench_output_edge.patch          response output register        workload fails at the first edge ("an
                                 clocked on the falling edge     output changed 0.455 ns after the rising
                                                                 edge of clk_mc")
bench_read_issue.patch           a demand write enters the       directed_order fails in read_behind_write
                                 channel queues a cycle after    ("read issue: read id ... after 5 cycles,
                                 it reaches the head of the      more than 4"); the random runs fail on
                                 order                           it too
bench_read_hold_end.patch        the retry table holds a write   directed_order fails in read_hold_end
                                 of a line one cycle after the   ("write accepted 13 cycles after the
                                 first attempt of a read of it   read ... command valid on channel 0
                                 has ended                       after 12 cycles, expected 11"), and the
                                                                 probe fails the read behind it ("read
                                                                 issue: read id ... after 5 cycles");
                                                                 the random runs pass on it
bench_offline_map_port.patch     reads look up both maps and     directed_failover fails in
                                 share one map address with      offline_row_writes_read_issue ("read 2
                                 the failed bits of missed       behind writes that miss copy 1 in rows
                                 writes                          8 to 10: command valid after 6
                                                                 cycles"), and in every other case of
                                                                 the offline setup and
                                                                 offline_missed_alternating_rows (run
                                                                 with up to 100 errors, so that it
                                                                 reaches the first)
bench_encoder_blind_write.patch  the encoder takes a write       directed_order fails in
                                 without a command for three     decode_error_write_encoder ("write 1
                                 cycles                          behind a decode error: command valid
                                                                 at cycle 7, not 6"), and the probe
                                                                 fails the read behind it ("after 6
                                                                 cycles, more than 4"); random seed 8,
                                                                 whose failure led to the case, takes
                                                                 another course on it and passes
bench_map_data_mark_wait.patch   a ``MAP_DATA`` access waits     directed_failover fails in
                                 one cycle after a missed        offline_map_data_read_issue ("read
                                 write's bit has left the        behind a MAP_DATA read 4 cycles after
                                 mark register                   a missed write: command valid after 6
                                                                 cycles, not 5"), the probe fails the
                                                                 same read ("after 6 cycles, more than
                                                                 4"), and both random offline cases
                                                                 fail in the probe
bench_queue_full.patch           each channel command queue      directed_order fails in
                                 takes one command fewer         full_queue_read_issue ("read of
                                                                 channel 1 behind 9 reads of a stopped
                                                                 channel 0: command valid after 21
                                                                 cycles, not 4"), and the probe fails
                                                                 the same read
bench_mark_clash.patch           a missed write's bit takes      directed_failover fails in
                                 the map port from a read's      offline_mark_behind_held_map_write
                                 lookup while a map write is     ("read 2 of 3, MAP_DATA write at cycle
                                 held                            1 behind a missed write: command valid
                                                                 after 5 cycles, not 4"), and the probe
                                                                 fails the same read ("after 5 cycles,
                                                                 more than 4")
bench_progress_write_load.patch  the progress macro's write      directed_order fails in
                                 takes its granule and bit       progress_map_data ("progress bit of
                                 from registers that load in     granule 2000 read 0 after MAP_DATA
                                 cycles without a progress       writes, expected 1"), and
                                 access, not in the access's     directed_failover in
                                 own cycle                       progress_mark_behind_map_data; the
                                                                 other ten runs pass on it
bench_progress_mark_read.patch   the walk's progress read is     directed_failover fails in
                                 not held back by a MAP_DATA     progress_mark_behind_map_data
                                 access of the progress map      ("progress bit of granule 72, in the
                                                                 row of the walk's granule 14, set by
                                                                 the walk"); directed_order passes on
                                                                 it
bench_progress_pending.patch     the walk's progress read is     directed_failover fails in
                                 not held back by a MAP_DATA     progress_mark_behind_map_data
                                 write of the progress map in    ("progress bit of granule 72, in the
                                 the cycle before                row of the walk's granule 14, set by
                                                                 the walk"); directed_order passes on
                                                                 it
bench_progress_mark_write.patch  the walk's progress write       directed_failover fails in
                                 counts as done while a          progress_mark_behind_map_data
                                 MAP_DATA access of the          ("progress bit of granule 14 not set
                                 progress map holds the macro    after its walk ended under MAP_DATA
                                                                 reads"); directed_order passes on it
bench_progress_forward.patch     a MAP_DATA read of the          directed_order fails in
                                 progress map forwards its       progress_map_data ("progress bit of
                                 request's data bit to a read    granule 2010 read 0 in read 2 of two
                                 right behind it                 back to back"), and directed_failover
                                                                 in progress_mark_behind_map_data
===============================  ==============================  =======================================

6 Mutants
=========

Sign-off draws 30 mutants over all modules and 20 in control logic. The draw
comes from each expression's text, so it changes with the RTL. On the current
RTL the bench catches 24 of 30, against a bar of 26, and 20 of 20 in control
logic (sign-off's mutant check on commit dbc3540, run r41, and again in run r42
on commit 83a4470). Mutant 25 is proved equivalent by the sign-off. The bar is
missed and listed in signoff/pending as a row of the sign-off tool: the check
gives each mutant's equivalence proof 20 s of CPU whatever the configuration's
patience (3, and 10 in a trial), and on this design each such proof of a
sequential change (mutants 14, 15, 16, 17 and 27) ended with an empty log, so
mutants that change no output count as survivors. The project's proofs of
section 6.1 stand in for mutants 16, 17 and 27.

The cases of section 3 that were written for survivors are listed
in the following table, with the numbers of the draw in which each was found:
the draw of run r37's RTL, and mutants 16 and 30 of the current draw (c16, c30). Each was rebuilt
by hand in a copy of the RTL, and the run that holds its case fails on the
mutant and passes on the unchanged RTL, in the simulator.

======  ==================================  ====================================  ============================================
Mutant  Change                              Case and run                          First error on the mutant
======  ==================================  ====================================  ============================================
4       the line match of repair entry 16   held_write_kills_entry,               "channel 1 write of line 002401a0 ... is
        is not held while the head of the   directed_repair_queue                 neither a demand write nor a repair from
        order stays                                                               current data"
22      the map write wait applies to       missed_bit_meets_map_data,            "offset 4: copy 0's failed bit of granule
        ``MAP_DATA`` reads instead of       directed_failover                     84 is clear after a MAP_DATA write of copy
        writes                                                                    1's bit"
23      bit 11 of the granule in place 5    offline_missed_each_place,            "pass 0 round 15: copy 1's failed bit of
        of the mirror channel's tracking    directed_failover                     granule 00002a5f is clear after channel 1
        of writes stuck at 0                                                      missed a write of it"
27      the same-bit test of the map write  missed_bit_meets_map_data,            as mutant 22, at offsets 4 and 5 of
        wait takes the ``MAP_DATA`` write   directed_failover                     channel 0
        as one of copy 0
108     the copy choice ignores channel 1   copy0_online_before_return,           "channel 1 read of line 0021000a tag 0 has
        offline (control logic)             directed_failover                     no demand read steered there"
c16     ``MAP_DATA`` accesses stop waiting  offline_missed_merged_map_write,      "round 9: copy 1's failed bit of granule
        for merged bits a cycle after the   directed_failover                     637 reads 0 after a write missed it"
        merge (``~drain_now`` stuck at 0)
c30     a missed write's bit takes the map  offline_mark_behind_held_map_write,   the probe's "read issue: read id ... after
        port from a read while a map write  directed_failover                     5 cycles, more than 4", then "read 2 of 3,
        is held (``~mark_clash |                                                  MAP_DATA write at cycle 1 behind a missed
        mk_urgent`` stuck at 1)                                                   write: command valid after 5 cycles, not 4"
======  ==================================  ====================================  ============================================

Mutant 4 only shows when a demand write waits at the head of the order after
the cycle in which its line was matched, so held_write_kills_entry holds the
beats back, and it fills every entry, because the change is in entry 16 alone.
Mutants 22 and 27 lose the failed bit of a missed write when a ``MAP_DATA``
write of another bit takes the map port in the cycle after the mark, so that
case sweeps the ``MAP_DATA`` write over 12 cycles behind the write. Mutant 23
changes one bit of one of 16 places, which the case reaches by sending one
write to channel 1 per round. The round that fails depends on the writes that
channel 1 took before the case (round 15 in the simulator, 14 in Verilator).
Mutant 108 reissues to copy 1 a read that was
steered to copy 0 while channel 1 was offline, once the channel is back
(specification 3.2). Mutant c16, mutant 16 of the current draw, lets a ``MAP_DATA`` write of the
held row's bit replace that row while missed-write bits merged into it are not
yet written, so those bits are lost; the case holds the map port with reads
between the writes and the ``MAP_DATA`` write. Mutant c30 lets the bit of a missed
write take the map port in a cycle in which a read looks up the copy of the held map
write, so the read stays a cycle longer in the intake. Reads never look up the map of
the offline copy that the bit belongs to, so only a held write can make the clash. The
case holds a ``MAP_DATA`` write of copy 0 with a read in every cycle while the bit
arrives.

The six mutants that survive in the current draw are listed in the following
table with the reason that no port shows them.

======  ======================================  ==============================================
Mutant  Change                                  Why no port shows it
======  ======================================  ==============================================
8       clock of the gate of entry 1 in the     The entry loads at the falling edge, half a
        primary return buffer inverted          cycle early, from flip-flops that hold the same
                                                value until the next rising edge. It is read
                                                only while it holds a beat, and the return
                                                credit (at most four beats in the syndrome
                                                stage and the buffer) never lets a beat be
                                                written into a full entry. Only timing sees
                                                the earlier load.
14      read enable of repair data macro 1      Every read whose data is used was enabled
        stuck at 1                              already. The extra reads change only the
                                                write data payload of both channels while
                                                ``*_wdat_valid`` is low, from a reset until
                                                the first write beat after it, where the
                                                interface leaves the payload undefined
                                                (section 1).
15      pacing synchronizer output inverted     A tick is a change of the synchronized bit, and
                                                inverting the bit keeps every change. Proved to
                                                change no output after a reset (section 6.1).
16      a map row with merged bits of           Each copy's map has its own port, and a bit
        missed writes stops counting as         belongs to a copy whose channel is offline,
        merged a cycle after the merge          whose map no read looks up. A ``MAP_DATA``
        (``~drain_now`` stuck at 0)             access waits while the row counts as merged,
                                                so in the cycle after the merge nothing else
                                                wants that port, and the row is always
                                                written in that cycle. The term that keeps
                                                the row merged until then is redundant.
                                                Proved under the inputs that the rest of
                                                the block gives (section 6.1,
                                                c16_pend_merged).
17      a response slot never marks itself      Proved to change no output after a reset
        started                                 (section 6.1, m16_slot_start). The sign-off
                                                sets it aside by its rule in the grade, but
                                                not in the base.
27      reset value of the patrol compare       Every use of the entry number waits for its
        stage's entry number                    valid bit, which is reset, and the number is
                                                loaded at the edge that sets that bit. The
                                                write row of the repair data macros follows it
                                                while their write enable is low. Proved
                                                (section 6.1).
======  ======================================  ==============================================

On the RTL of run r37 each of these (then numbered 8, 14, 15 and 26) and the
response slot's mutant were also rebuilt by hand, and all 12 runs were run on
each with every port of mfs traced at every ``clk_mc`` edge
(scripts/port_trace.sv) and compared with the unchanged RTL; this was not
repeated on the current RTL. Every port was equal at every edge of every run but
for mutant 14. For mutant 14 only ``pri_wdat_data`` and
``mir_wdat_data`` differ, at 429 edges of reset_mc and 1,790 of reset_random,
and always while their valid is low. The comparison was made outside the bench
and is not kept in the repository.

Outside a reset, the write data payload of a channel whose valid is low follows
the encoder's register, which loads only with a beat. It therefore shows the code
of the last beat encoded, also that of a write to the other channel or of a write
that is dropped (for example a window 1 write inside a range). The payload while
valid is low cannot be stated from the ports, and after a reset it is not defined
at all, so no check of it was added and mutant 14 stays. Mutant 8 moves a load
within the cycle, which static timing sees and a simulation without delays does
not.

With the cases of section 3 the draw stands at 24 of 30 and 20 of 20 in control
logic. Mutant 16 survives since each copy's map got its own port (specification
3.7), and no test can reach it.

6.1 Proofs of the survivors
---------------------------

``make survivor-proofs`` (scripts/survivor_proof.py, cases in
tests/survivors.toml) rebuilds a mutant in a copy of its module and proves that
it changes no output of that module in any cycle after a reset. The script
writes an unchanged and a changed copy of the module, and a harness that drives
both with the same inputs, forces the reset in the first cycle and asserts in
every later cycle that each output of the two copies is equal. ABC's sequential
equivalence engine (``dprove``: bounded model checking, register
correspondence, induction, interpolation and property-directed reachability)
then proves the assertions or finds a trace. The model is the RTL without
delays, from a start of zeros:

- Each clock gate is the enable of the registers that it clocks (enable or test
  mode), which loads the same values at each rising edge.
- Each memory macro is cut out: its inputs are outputs of the module, compared
  like the others, and its read data is a free input shared by both copies, so a
  proof holds for any memory contents.
- Every other input, later resets among them, is free in every cycle. An output
  may be compared only while a named output of the unchanged copy is high, with
  the reason in the case.
- A case may assume properties of the module's inputs that the rest of the block
  guarantees, over several cycles through registers of the harness that read the
  unchanged copy's outputs, and may change both copies alike where the model
  would be too deep for the engine. Each assumption and change stands in the case
  with its reason.

The cases are named after the draw in which they were written: case
m16_slot_start is the current draw's mutant 17, m24_in_entry_reset its
mutant 27, and c16_pend_merged its mutant 16. The outcomes on the current RTL are
listed in the following table.

======  ====================  ===================  ===========  ==========================================
Mutant  Module                Case                 Outcome      Condition of the case
======  ====================  ===================  ===========  ==========================================
15      mfs_patrol behind     m15_pace_inverted    equivalent   one synchronizer shared by both copies;
        the pacing                                              the changed copy reads its output inverted
        synchronizer
16      mfs_steer             c16_pend_merged      equivalent   ``test_mode`` low; a mark's copy offline,
                                                                with ``mark_busy`` high; ``offline`` falls
                                                                only at the edge after a ``CTRL`` write
                                                                that brings a channel back leaves the
                                                                intake, or after a reset; the map clear
                                                                one cycle long in both copies
17      mfs_rsp               m16_slot_start       equivalent   none
27      mfs_patrol            m24_in_entry_reset   equivalent   the repair data memory's write row and
                                                                data compared only with its write enable
                                                                (``row_write``), which is the only time
                                                                the memory takes them
======  ====================  ===================  ===========  ==========================================

Case c16_pend_merged states the reason of each condition. The map clear after a
reset takes 256 cycles; a first version of the case with the full clear was still
undecided after 19 minutes. While the clear runs no request leaves the intake and
no mark or maintenance access takes a map port, so a copy whose clear takes one
cycle reaches every state that the RTL has after its clear. The same change
without the assumptions (case c16_pend_merged_free) must find a trace, and finds
one at cycle 6. A version without the ``test_mode`` assumption also found one at
cycle 6, in which every clock gate is open and the held map write's copy is
reloaded in the cycle of the merge. The assumptions are the block's invariants as
read from its RTL; the bench does not check them.

Case m16_slot_start changes all four response slots. The same change in any one
slot alone was also proved equivalent, in four proofs outside
tests/survivors.toml. For mutant 15 the reset is the condition: from a start of
zeros without a reset, the changed copy counts its first toggle as a change, so
a later tick can come one toggle early. The cases m00_start_bad,
m02_line_channel_bad and m19_hold_write_bad, changes that the bench catches,
must find a trace (all eight cases of tests/survivors.toml ran on the current
RTL with the expected outcome, in 4 minutes at 4 jobs), and
``make survivor-proofs-bad`` sees the script fail on a
mutant that the bench catches when it is expected to be equivalent, and on a
change whose text is not in the RTL (tests/cases/survivors_bad.toml).

Mutant 8 differs at the return buffer's outputs between the falling and the
next rising edge, which a model of rising edges cannot hold; the argument is
that no register samples the buffer while the entry is being written. Mutant 14
changes a read enable of a cut memory, so its copy differs at once at the cut;
at the block's ports it changes only the payload that the interface leaves
undefined (above).

7 Mutants of the DDR5-4800 grade
================================

The grade's RTL is the base's with gated macro clocks and without the macro reads
that nothing uses (specification, sections 11.8 and 11.9), so sign-off draws the
grade's mutants from its own RTL. The draw comes from each expression's text, so
it holds the base's changes but for the ones that the grade's RTL moved. On the
current RTL the grade's draw is caught at 25 of 30 and 20 of 20 in control logic
(sign-off's mutant check on commit dbc3540, run r41). Mutant 25 is proved
equivalent and mutant 17 set aside by the sign-off, and the survivors are the
base's 8, 14, 15, 16 and 27.

On the RTL of run r37 the changes of mutants 4, 22, 23, 27 and 108 of that draw,
in code that the grade's patch leaves as it is, were rebuilt in a copy of the
grade's RTL (rtl/ with designs/mfs_4800_rtl.patch), and each run failed there at
0.833 ns with the error of section 6. Mutants 8, 15 and 27 stay for the reasons
of section 6. In the grade, mutant 14 (the read
enable of ``u_rdat1`` stuck at 1) no longer changes even the undefined payload:
the macro's read clock gate has the read enable itself as its enable, so the
macro is clocked only in the cycles in which that enable was high already, and
reads exactly as before. ``make grade-ports-mutant`` rebuilds the mutant from
tests/grade_m14.patch in a copy of the grade's RTL and compares every port of all
12 runs with the base's; a trace of the mutant against the unchanged grade's RTL,
made for this section, found every port equal at every edge of all 12 runs. That
is a comparison on the bench's runs, not a proof.

Cases c16_pend_merged and c16_pend_merged_free were also run on the grade's RTL
(``--rtl build/mfs_4800/rtl``), with the outcomes they have on the base's.

None of the grade's survivors can reach a port. With 25 of 30 the grade misses
the bar of 26, and the base with 24 of 30 too, on the tool's row of
signoff/pending (section 6).

A further check that the bench does not make is ``make grade-ports``, in CI, which
runs all 12 runs on the base's and the grade's RTL and compares every output and
every valid and ready input at every ``clk_mc`` edge. Its bad case, an ``up_irq`` one
cycle late (tests/cases/grade_ports_bad.patch), passes all 12 runs of the bench and
is caught in 10 of them by the comparison.

8 Not covered by the bench
==========================


- DR-10 at REPAIR_DEPTH 16: the bench may not override parameters, so it runs
  at the design's depth.
- DR-12 to DR-16 are timing, layout and grid findings, covered by sign-off.
- STATUS bits 0 and 1 (patrol and resilver active) are not checked; their
  exact timing is not specified.
- Counter saturation at 2^32 - 1 is not reached.
- The progress map's MAP_DATA path was probed by hand with fifteen one-line faults
  in mfs_patrol and mfs_steer (resilver's read and write of its progress row
  against MAP_DATA accesses, the write-pending flag, the write registers, the row
  address, the write data, and the read-forward path), each run in the four-state
  simulator. On the bench before the two progress cases twelve of them passed all
  12 runs. With the cases, run in directed_order and directed_failover, thirteen
  fail, and four of these are kept as broken copies in tests/cases/ beside the
  fault of ``pm_valid`` inverted in the write registers' load (section 5). Two
  pass: the read bit taken at the granule's index in ``MAP_ADDR`` instead of the
  registered index, and the write row taken from ``MAP_ADDR`` instead of the
  registered row. Both registers load in the access's own cycle and are used in
  the next. ``MAP_ADDR`` could differ in the next cycle only if a ``MAP_ADDR``
  write left the intake in the access's cycle, where the intake holds the access
  itself, so both faults give the same values in every cycle. They are argued, not
  proved.
