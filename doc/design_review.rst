Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Every
fault below was shown with a failing case and the design was changed. A
second round of cases on the same plan followed (rows C1 to C4). The fixes
changed the architecture, so the specification as changed was reviewed again
in the same way by a reviewer who had only the requirements and the
specification (rows D1 to D15). The mapper structure written for its area redesign was
reviewed in the same way (rows M1 to M12). Rows M13 to M16 are faults found
while its position copy and packer bank were changed, rows M17 to M19
were found when the changed specification was reviewed, rows M20 and
M21 are the early tick that the specification had left open, and row M22
is a fetch rate fault found by a unit test at the largest admissible load.
Rows F1 to F15 are faults of the release 1.0 candidate found by reasoning
about the known issues and by the routed runs. Rows F16 to F27 are faults
of that candidate seen through the pins of the whole design, or in its RTL
and documents. The table keeps each fault, its fix and the
test or run that covers it. The status column says whether that test or run
exists and has passed at the commit given in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - At 92.6% ingress load, containers that complete together queue in the
       line framer. With first-free-slot service a 50 Mb/s container that
       waits 25 slots arrives 35 bytes late, so its sampled fill leaves the
       band and a long enough burst overflows or underflows the page.
     - serious
     - The line framer sends each container's wait in the wait word, and the
       converter releases every container a fixed 853 core cycles after it
       was ready, so the sample no longer depends on the queue (see
       Release). The ingress budget assumes waits of at most ``DMAX`` = 40
       slots.
     - Statistics run ``full`` with freely drifting phases and measured
       waits. Statistics run ``aligned`` beyond the assumption, with the
       excursion and the recovery of every service.
     - passed (stats full and aligned)
   * - R2
     - 480 services at 8 Mb/s that are re-centered together cross a word
       boundary in the same frame, which needs 480 store reads in 200 core
       cycles. One shared table of all read positions would also need about
       500 read-modify-writes per frame.
     - serious
     - Each mapper owns its group's read positions and keeps a prefetch of
       several words per service, refilled in any free read cycle, most
       urgent first, with early reads retried.
     - Top-level case: 480 equal-rate services added for one frame at full
       load, no fetch missed, every stream equal to the model.
     - passed (top-level r2 on c2ac8d6 with the position validity rule, 480
       admissions, every stream equal to the model)
   * - R3
     - 128 services at 2.0625 bytes per frame sum to exactly a 264-byte share
       and were admitted. At +100 ppm they need 264.026 bytes per frame, so
       the deficit grows and the pages overflow after about 0.8 s.
     - serious
     - Admission uses ``F_nom + (F_nom >> 12)`` per service (244 ppm above
       nominal) plus ``M_carry`` bytes per group.
     - Model unit test of the refused case. Statistics run ``admission``
       with a group at its limit and every source at +100 ppm. Top-level
       case: an add beyond the limit is refused and no stream changes.
     - passed (model tests and top-level admit on c2ac8d6 with the position
       validity rule; stats admission passed before)
   * - R4
     - With fixed 264-byte shares, two 50 Mb/s re-rates in one group are
       refused at 3.997 Gb/s in total, and moving a service to another group
       needs a delete.
     - serious
     - Shares are host registers in words, changed at an announced
       multiframe boundary, with a sum of at most 132 words.
     - Top-level case: a share moves between groups and a service is
       re-rated under traffic, every other stream equal to the model.
     - passed (top-level move, 28 of 28 classes on 294c2c3 and on a0cdf57,
       ``runs/tb-top-cases.md``)
   * - R5
     - In holdover R_s advances while the write position is frozen. After
       2^31 bytes (344 s at 50 Mb/s) the modular fill changes sign, old
       bytes go out as payload and new containers are dropped as stale.
     - serious
     - A dry page moves ``W_s`` with ``R_s``, the byte test is against
       ``W_s``, and the stale and window tests are made against ``R_s``.
     - Model unit tests and statistics run ``holdover`` with timestamps
       near 2^31 and 2^32. Top-level case with the same start values.
     - model tests passed on c2ac8d6 with the position validity rule, stats
       holdover before; top-level case not built
   * - R6
     - A timestamp that is not a multiple of 8 (TS = 4 + 120k) makes two
       containers share a store word, so a whole-word write destroys unread
       bytes.
     - moderate
     - TS must be a multiple of 8 and a violation is a header error,
       counted as an alignment error.
     - Top-level case with a misaligned timestamp, dropped and counted, no
       other stream disturbed.
     - passed (top-level r6 on 6ef0d78 and 41895e4)
   * - R7
     - The held frequency included the last proportional term, so holdover
       ran biased by the final phase error.
     - moderate
     - Holdover runs at ``clamp(F_nom + (I >>> 8))``.
     - Model unit test of holdover entry with a non-zero last error.
       Top-level holdover case compared with the model.
     - passed (model test and top-level short on c2ac8d6 with the position
       validity rule)
   * - R8
     - The package data gives balls and banks but not the board's lane order
       or P/N swaps, so the egress side could not apply them.
     - moderate
     - The pin list is the board's frozen list with its lane order and
       swaps. Ingress learns them from the lane markers, egress applies them
       from the pin table, and the receiver checks the egress markers.
     - Pin check against the package data. Top-level testbench with the
       board order and swaps on both sides.
     - passed (pin check, top-level r8 on 6ef0d78 and 41895e4 with the pin
       table check)
   * - C1
     - 80 services at 50 Mb/s have clocks up to 200 ppm apart, so their
       phases drift through each other within 0.1 s and bursts beyond the
       assumed limit of 4 containers are routine. A 15-slot backlog moves a
       sample by 21 bytes, which with the 14.5-byte fetch step exceeds the
       32-byte band.
     - serious
     - As R1: the wait word and the fixed release delay remove the queueing
       delay from the sample, and the page budget is sized for ``DMAX``.
     - Statistics run ``full`` with freely drifting phases.
     - passed (stats full)
   * - C2
     - A 50 Mb/s service in holdover with F 1 ppm fast gains 6.25 bytes per
       second. After about 30 s R_s is past every new container, which is
       then stale and out of window at once. Applying the stale rule first
       drops every container and the service never relocks.
     - serious
     - In holdover and acquiring every good container re-centers. When
       active, four stale containers in a row whose timestamps advance by
       120 re-center on the fourth.
     - Model unit tests of both rules. Statistics run ``holdover`` with a
       30 s outage at 1 ppm fast.
     - passed (model tests on c2ac8d6 with the position validity rule, stats
       holdover before)
   * - C3
     - A service number is deleted and added for another customer. The
       first container re-centers R_s 44 bytes before its TS, and those
       positions still hold the former customer's bytes with good check
       bits, so they go out as valid payload.
     - serious
     - Every store word carries the service's epoch, which a re-center, an
       add and a delete increment. A word of another epoch is replaced, and
       a re-center discards the prefetched words.
     - Model unit test and statistics run ``recenter``. Top-level case:
       delete and re-add with another payload seed.
     - passed (model test and top-level readd on c2ac8d6 with the position
       validity rule; stats recenter passed before)
   * - C4
     - The host reads a status register of the rx domain after the ingress
       clock has stopped. The handshake needs an acknowledge clocked by
       rx_sclk, so the register bus hangs, and no service can be added or
       deleted until the clock returns.
     - serious
     - An access that is not acknowledged within 256 ctrl cycles, or whose
       target domain is in reset, ends with an error status, and both ends
       of the handshake are reinitialized before the next access.
     - Host unit testbench: a read of a stopped domain ends with a timeout
       status and the next access works. Top-level case with the ingress
       clock stopped.
     - passed (host unit test, top-level c4 on 6ef0d78 and 41895e4)
   * - D1
     - Two core resets in a row leave every page with words of epoch 1. When the source has moved on by about 68 containers, the laps match as well, so the 44 bytes before a re-centered container go out as valid payload.
     - serious
     - After a core reset the store pool writes every word with a check pattern that decodes as uncorrectable before any port accepts a transfer.
     - Top-level case: two core resets with a 68-container gap, the 44 bytes read as replacement.
     - passed (top-level d1 on c2ac8d6 with the position validity rule, the 44
       bytes sent as 0xFF)
   * - D2
     - An active 50 Mb/s service with a long timeout loses 67 containers in a row. The words before the next container were written exactly 32 laps earlier under the same epoch and pass the validity test.
     - serious
     - A gap of more than 64 containers re-centers.
     - Model unit test of the gap rule. Ingress unit test.
     - model unit tests passed on c2ac8d6 with the position validity rule;
       ingress unit test passed before
   * - D3
     - A share cut and an add in one multiframe are each checked against the state in force and both admitted, so the group runs at 912.5 bytes per frame in a 912-byte segment and overruns in four frames out of ten. A ctrl reset also cleared the admission tables.
     - serious
     - Admission is checked against the state after every pending command with the smaller share and the larger load, and the shadow tables are kept through a ctrl reset.
     - Host unit test: the two commands in one multiframe, the second refused.
     - host unit test passed
   * - D4
     - An add reaches the core while the loop domain is in reset. The core re-centers the service while the loop keeps it idle, so the descriptor and the counts disagree.
     - moderate
     - Commands reach both domains or neither, are refused with a reset status while either is in reset, and service configuration survives any single-domain reset.
     - Host unit test: an add during a loop reset is refused and both domains agree.
     - host unit test passed
   * - D5
     - A wait-word CRC error gives a container that waited 40 slots the default wait of 8, so it is released 683 cycles late, about 6 written bytes are replaced and the sample is 45 bytes off.
     - moderate
     - A lost wait word releases the container at once without a phase sample.
     - Ingress unit test and top-level case with a corrupted wait word.
     - ingress unit test and stats faults case passed
   * - D6
     - With a short release delay a container can fall due after its service's visit in the arrival frame and wait a whole frame, spreading the sampled fill by two counts (24 bytes at 50 Mb/s).
     - moderate
     - The release frame is the first visit at or after the due cycle, computed from the service index.
     - Model unit test of release_frame. Statistics run full.
     - model test passed on c2ac8d6 with the position validity rule; stats
       full passed before
   * - D7
     - A 40 us tx reset freezes R_s while containers arrive, so each is dropped for overflow, and the service stays down for its whole timeout.
     - moderate
     - A tx reset puts every service into holdover, and four overflows in a row re-center. The frame count resumes where it stopped.
     - Top-level reset case for tx.
     - passed (top-level resets, 29 of 29 classes, on c2ac8d6 with the
       position validity rule)
   * - D8
     - During a loop reset, sending base counts only can exceed a share that was admitted at F_nom, cutting bytes at the segment end.
     - moderate
     - While no counts arrive, the mapper sends B - 1 for every non-idle service, and the state after the reset is stated.
     - Top-level reset case for loop.
     - passed (top-level resets on c2ac8d6 with the position validity rule:
       loopframes, fills and streams pass)
   * - D9
     - When the forwarded clock stops, rx_locked freezes high, so services reach holdover one by one at their own timeouts.
     - moderate
     - A clock flagged lost asserts the rx reset, and rx_locked in the core domain follows the rx reset directly.
     - Top-level case with the ingress clock stopped: every service in holdover within 100 us.
     - host and LVDS unit tests passed
   * - D10
     - A header CRC error hides a base-count change, and the receiver misparses a group's segment for 600 us without knowing. Frames sent during a core reset had undefined JC codes.
     - moderate
     - The share channel carries a checksum of the group's base counts, and a frame-not-valid flag marks frames without payload.
     - Receiver model check in the top-level testbench.
     - top-level short receiver checks passed on c2ac8d6 with the position
       validity rule
   * - D11
     - The event list could not describe resets or setpoint changes, so the model could not reproduce frames during and after a reset.
     - moderate
     - Events for domain resets, setpoint changes, arrival frames and releases without a sample.
     - Top-level reset cases compared with the model.
     - passed (model tests and top-level resets, 29 of 29 classes, on c2ac8d6
       with the position validity rule)
   * - D12
     - A request caught by a stopping clock is carried out when the clock returns, and its acknowledge is taken for the next access.
     - minor
     - A sequence bit on request and acknowledge, and the target end held in reset while its clock is flagged lost.
     - Host unit test: clock gated mid-handshake.
     - host unit test of a stopped clock passed
   * - D13
     - The change from acquiring to active was undefined, and a release pending at loss of lock could send its sample after the holdover event.
     - minor
     - A re-center makes the service active, and a holdover cancels a pending normal release.
     - Model unit tests of both rules.
     - model tests passed on c2ac8d6 with the position validity rule
   * - D14
     - An 8-bit counter increment could not carry a lost count of several hundred containers.
     - minor
     - No fix needed after D2: a gap of more than 64 containers re-centers, so a lost count fits in 8 bits.
     - Ingress unit test with 64 lost containers.
     - ingress unit test passed
   * - D15
     - F_nom up to 56 Mb/s left only 4 bytes of overflow margin instead of the 13 derived at 50 Mb/s.
     - minor
     - F_nom is limited to 12.5 bytes per frame.
     - Host unit test of the range check.
     - model test passed on c2ac8d6 with the position validity rule
   * - M1
     - With 19 DP16KD per mapper the die needs 195 (mappers 76, store 64,
       loop engines 20, timestampers 16, counters 12, host 4, delineation
       3) against a limit of 176, so each mapper may have 14 at most, and
       the mapper's own budget is 8.
     - serious
     - Partly fixed. The read position copy is in distributed RAM and one
       packer bank sits behind a write queue of 64 words, so the mapper
       takes 16 and the die 183. The two-bank ring that would have given
       the last 2 was rejected (M15), so 14 is not reached.
     - Out-of-context synthesis of the mapper: 16 DP16KD on dc4327c
       (``runs/mapper-ram.md``).
     - open
   * - M2
     - No LUT figure was given. The die limit of 70% leaves about 5,700 LUT
       positions per mapper, and the budget is 5,000.
     - serious
     - Not fixed. The specification now gives the measured LUT positions of
       each part. The mapper took 9,134 out of context, 307 more than
       before the tagless store word, mostly for the ring generations and
       the registered head entry. The position copy and the packer queue
       add 953 more (10,087 on dc4327c).
     - ``scripts/area_by_unit.py`` on the out-of-context netlist
       (``runs/mapper-ram.md``).
     - open
   * - M3
     - The bound of 17 DP16KD rests on reading three ring words per visit.
       Keeping the partly sent word with the position word needs only two,
       one of an even and one of an odd word number, so a four-word ring
       fits two banks of 2 DP16KD.
     - moderate
     - Weighed in the specification, not taken in this change. The carried
       word is frozen at the commit, so a word that is read early in the
       visit that packs its first bytes could no longer be read again for
       its other bytes, and the re-read logic and the late-word bypass
       would have to be rebuilt around it.
     - none
     - open
   * - M4
     - Front and back each keep the share. The owner and how the copies
       stay equal across a reset of one domain were not stated.
     - minor
     - The front's copy sets the arbiter's share and the back's copy the
       end of the packed segment, both from frame n0. Both are
       configuration kept through a reset of their domain, and a command
       reaches both domains or neither (D4).
     - Host unit test of D4; top-level short case (shares check).
     - specification fixed; top-level short passed on c2ac8d6 with the
       position validity rule, host unit test passed before
   * - M5
     - After a dry-page move W_s is not a multiple of 8, so a gap of lost
       containers can start inside a word (R = 1076, gap [1076, 1120)). A
       test of the word's first byte would take word [1072, 1080) as
       valid and send four bytes of the former lap.
     - serious
     - The RTL already marks a word invalid when any of its bytes lies in
       the range. The specification now says so and no longer claims that
       a gap is at least 120 bytes long.
     - Mapper unit test (lost container of service 5); top-level short case
       (step lose).
     - specification fixed; top-level short passed on c2ac8d6 with the
       position validity rule; the dry-page gap has no test of its own
   * - M6
     - A discard only reset the ring counts. A word read while the page ran
       dry more than 8 KB ahead of A_s, marked good by a wrapped compare,
       stays in its slot with the tag of the new window's first word, and
       a late fresh read would let it be packed.
     - serious
     - Every ring slot keeps the 4-bit ring generation of the service at
       the issue of its read, the position word holds the generation, and
       every discard advances it. A word of another generation is never
       present.
     - Mapper unit test and top-level cases pass with the change; no test
       builds the late read after a discard.
     - fixed, failing case not built
   * - M7
     - Pending releases survive a core reset, so the first visit after it
       releases a container posted before it and sends its fill.
     - serious
     - Rejected. The post and sweep records read as zero until written
       after the reset (flag rows with a valid bit each, and the count of
       visited services), and an add or a delete catches the read count up
       with the write count. The specification now states it.
     - Mapper unit test (resets); top-level resets case.
     - passed (mapper unit test; top-level resets, 29 of 29 classes, on
       c2ac8d6 with the position validity rule)
   * - M8
     - The ring counts have two readers, the fetch commit and stage one, but
       were costed with one read port, which would leave stage one 72 cycles
       per frame.
     - moderate
     - Accepted as a cost. Synthesis keeps one copy per read address, so
       both readers have a port every cycle. The specification lists the
       copies and their cost.
     - Out-of-context netlist (distributed RAM count).
     - specification fixed
   * - M9
     - The mapper's block RAMs exceed the share that the die has for them.
     - serious
     - As M1, with the arithmetic of M1 recorded.
     - As M1.
     - open
   * - M10
     - The ring word has no place for the uncorrectable status, so a word
       that is good by the written end but read as uncorrectable would be
       packed.
     - moderate
     - Rejected for the RTL, which stores an uncorrectable read with its lap
       bits inverted like a read that is not good. The specification now
       says so.
     - Mapper unit test (uncorrectable word of service 7).
     - passed
   * - M11
     - "Moves with W_s" can be read as keeping the distances fixed, which
       would slide a gap over released bytes.
     - minor
     - The specification now says that every move of W_s adds its step to
       both distances, saturated at 511.
     - Mapper unit test and top-level short case (lost containers).
     - specification fixed; top-level short passed on c2ac8d6 with the
       position validity rule
   * - M12
     - The service command table ("epoch incremented"), the core row of the
       reset table ("its epoch to 0", validity through the store clear) and
       the unit table ("epochs") still rely on epochs.
     - minor
     - Partly rejected. The timestamper keeps its epoch for its snapshot
       register (its unit testbench observes it), so "epoch incremented" and
       "epoch to 0" stay true, and no unit uses the epoch for validity. The
       reason given in the core row of the reset table now points to the
       positions instead of the store clear.
     - none
     - specification fixed
   * - M13
     - With one packer bank the drain writes up to 63 queued words after
       the last push, 3 cycles past the next tick at worst. A queue reset by
       the hold would let a core reset in those cycles drop the last words
       of the frame in flight, which the framer still sends whole.
     - serious
     - The queue is reset only while the hold and the read reset are both
       asserted. The read reset comes after the frame in flight has been
       read, and a read reset alone (tx reset) does not stop the drain.
     - Top-level resets case and mapper unit test (resets); no test resets
       the core while the drain runs.
     - passed (top-level resets 29 of 29 and unit test on dc4327c), failing
       case not built
   * - M14
     - A drain that took the new buffer at a start would write the last
       words of the frame before into the buffer being packed.
     - moderate
     - The drain keeps its own buffer and word number and changes buffer
       only after the last word queued before the start. The packer flags
       in simulation a start while words still enter the queue and a framer
       read of a word not yet written.
     - Both checks were seen to fail on scratch copies; no test makes a
       start with a non-empty queue.
     - fixed, failing case not built
   * - M15
     - The two-bank ring takes window word 0 from a copy in the position
       word. After a discard the copy is empty, and the word's ring slot
       lies in the bank of window word 2. With S of 120 or less a visit
       after a re-center can need valid bytes of words 0 and 2, so one of
       them would be sent as replacement bytes.
     - serious
     - Rejected. The two-bank ring is not built and the mapper stays at 16
       DP16KD. The specification weighs a ring of three banks of word
       numbers modulo 3 instead, not built.
     - none
     - open
   * - M16
     - The specification estimated 380 LUT positions each for the position
       copy and the packer queue, leaving out their read selects.
     - minor
     - The specification gives the measured cost, 548 and 523 positions.
     - Out-of-context synthesis (``runs/mapper-ram.md``).
     - specification fixed
   * - M17
     - The reset rules contradicted each other: the hold reset "every queue
       pointer" and the packer's queue write count, while the packer queue
       was said to reset only on the hold and the read reset together. With
       share 132, the first 68 services idle and the rest near 12.5 bytes,
       about 30 words still wait in the queue after the finish. A hold that
       cleared the queue would leave those region words of the frame that
       the framer reads next with the words of two frames before.
     - serious
     - The hold list names the fetch and event queue pointers only. The
       packer queue's pointers, its write count and the drain state reset
       on the hold and the read reset together, and the frame in flight is
       the last frame whose finish came before the hold. The RTL already
       reset the pointers that way. Its write count took the hold, which
       could drop the last words in the cycle after the finish, and now
       takes the queue's reset.
     - Mapper unit test hold_drain: the hold alone at cycle 146 of a frame,
       after the finish, and the region of the next frame compared word by
       word. With the queue reset by the hold, 29 region words of that
       frame are wrong (frame words 69 on). The cycle right after the
       finish has no test.
     - passed (unit test, 121 of 121; top-level short, r2, r6, r8, c4,
       resets, epochs and d1)
   * - M18
     - The queue depth took at least k - 1 drained words after k pushes,
       which is false when the first push completes no word. Counts 7, then
       15 for 69 pushes leave 63 words waiting, not 62.
     - minor
     - The specification counts from the push that completes the first
       word: ``floor((15m + 7) / 8)`` words against ``m - 1`` drained, a
       peak of 63, so the 64 places leave one to spare.
     - A search over burst patterns with the queue's timing gives 63
       (``runs/mapper-ram.md``).
     - specification fixed
   * - M19
     - The LUT figures mixed two syntheses: 9,134 + 548 + 523 is not the
       10,087 given, and the bank select was counted on one side only.
     - minor
     - The specification names the ``-nowidelut`` steps (8,945, 9,493,
       10,016) and the ``ooc.sh`` totals (9,134, 10,087) apart, and gives
       the queue's cost net of the bank select in both tables.
     - Out-of-context synthesis (``runs/mapper-ram.md``).
     - specification fixed
   * - M20
     - A tx reset restarts the frame timer, so the first tick after it can
       come while the sweep packs the buffer that the framer then reads.
       The region was taken as soon as the finish set its ready flag, while
       up to 63 of its words could still wait in the packer queue. With an
       early tick at cycle 50 of the frame and the load of hold_drain, 21
       region words of the early frame went out with the words of two
       frames before.
     - serious
     - Each buffer has a drained flag, cleared at the start and set when
       the drain writes the frame's last word or the queue is idle after
       the finish. A region word is taken only with both flags set. The JC
       words and the word count keep the ready flag, so normal operation
       is unchanged.
     - Mapper unit test early_tick: the tick of the next frame at cycle 50
       of the frame, the early frame read from cycle 10 and again from
       cycle 200, each word compared with its reference or the not-ready
       value. The simulation check of the packer follows the read to
       ``fr_data``.
     - passed (unit test, 136 of 136; top-level short, resets, heldhold,
       c4, r2 and full)
   * - M21
     - The back starts no sweep on an early tick, so the frame after the
       early frame is not packed, and the framer reads it from the buffer
       packed two ticks before, whose ready, drained, checksum and
       descriptor flags are still set. With the load and early tick of
       early_tick, 46 of 48 region words of that frame came from an older
       frame, and its checksum was that of the older frame.
     - serious
     - A start into the same buffer as the start before shows the skipped
       sweep, because the buffer follows the frame's parity. Such a start
       also clears the other buffer's ready flag in the packer and its
       checksum and descriptor flag in the back, so the frame leaves as
       not ready.
     - Mapper unit test early_tick_next: words 0 to 47, the checksum and
       the descriptor of the frame after the early frame read as not
       ready. Planted faults M053 and M054.
     - passed (unit test, 191 of 191; every top-level case)
   * - M22
     - The fetch engine took one queue entry in two cycles, 100 per frame.
       A group at its largest admissible load (84 services at 12.5 bytes
       per frame, share 132) queues about 157 per frame, so the normal
       queue stayed full and dropped pushes. An entry that waited through
       its service's next commit applied its skip to the moved window, and
       a valid word was sent as replacement bytes.
     - serious
     - Stage one holds three entries, and the count read serves place 1
       while place 0 holds its own counts, so the engine takes an entry in
       every cycle (``runs/mapper-peak.md``).
     - Mapper unit tests queue_peak with every service fed and fetch_limit
       at the largest admissible load, both also reading registers 0x005
       and 0x00D as zero. Planted faults M055 and M056.
     - passed (unit test, 206 of 206; every top-level case)
   * - F1
     - A fetch queue entry with words to skip that waits through its
       service's next commit applies its skip to the window as moved by
       that commit, so a valid word is left unread and sent as
       replacement bytes.
     - serious
     - The queues count their entries queued before each of the last two
       sweep turns. An entry with a skip that is two turns old, or one turn
       old behind the commit point of the current sweep, is retired unread;
       the newer commit has queued its own entries (``doc/spec.rst``,
       Fetch).
     - Mapper unit test fetch_backlog, which holds stage one full and the
       store grant back; it failed on 7f9acf3 and passes. Planted faults
       M070 to M074.
     - passed (unit test, 296 of 296)
   * - F2
     - A fetch backlog of more than a frame is not visible to the host.
     - minor
     - Mapper core-side registers 0x011 (count) and 0x012 (sticky flag).
     - fetch_backlog reads both; top-level case full expects 0 and r2,
       where 480 services start in one frame, expects both non-zero.
     - passed (unit test; full, r2)
   * - F3
     - A ctrl reset from the pin or from a loss of PLL A lock during a
       batch leaves the entry in flight taken by core, loop or both without
       the shadow recording it.
     - serious
     - A record of the entry in flight that the reset does not clear. At
       the reset it becomes a cancel owed to both sides, the entry reads
       result 4 and STATUS bit 16 is set.
     - Host unit test cut_case (failed on 7f9acf3) and top-level case
       batchreset (23 of 28 on 7f9acf3). Planted faults M075 to M079.
     - passed (host bench 378 of 378, batchreset 28 of 28)
   * - F4
     - After a ctrl reset the host cannot see that a cancel is still owed,
       because STATUS bit 14 reads 0.
     - minor
     - STATUS bit 15 reads the owed cancel from the state that the reset
       keeps.
     - cut_case, batchreset, latecancel (class latecancel).
     - passed
   * - F5
     - A cancel that a side takes after n0 cannot be followed by the model,
       because the command was in force on that side for part of a
       multiframe.
     - serious
     - The late-cancel rule per side (``doc/spec.rst``, Service commands);
       the model takes a command for one side, and the testbench posts each
       side's commands as that side takes them.
     - Model unit tests and case model_latecancel; top-level case
       latecancel.
     - passed (latecancel 25 of 25 on 0b776eb, after the model gave B, the
       descriptor and the checksum to the core side)
   * - F6
     - A counter read waits without bound behind an unbroken run of events
       on one input once its queue of displaced events is full.
     - minor
     - The mapper input is used only by reads of id 5. The specification
       gives the bound that the counter RAM's two ports allow and derives
       why the converter never fills the queue (Clock monitors and
       counters).
     - Counters unit test unbroken_run; planted faults M080 to M082. The
       bound from the select alone (``make -C tb/unit/counters strict``)
       fails as a listed miss.
     - passed with the bound of the specification
   * - F7
     - A bridge request seen after a pause of rx_sclk shorter than the
       monitor window is carried out late, after the access has ended with
       a timeout.
     - serious
     - A heartbeat of each domain clock; 32 ctrl cycles without a change
       hold the domain end of the bridge in reset.
     - Unit test tb_bridge_pause (22 failures on 7f9acf3); planted faults
       M083 and M084; top-level case c4 expects the reset status.
     - passed
   * - F8
     - ``rx_lock_level`` is a decode of the aligner state and reaches a
       synchronizer through a LUT.
     - minor
     - A flop of its own, with a simulation check against the decode.
     - cdc target sources; planted fault M085.
     - passed
   * - F9
     - The frame timer's toggle enable is decoded from a counter that the tx
       reset clears asynchronously.
     - minor
     - The advance is a flop without reset, taken one cycle early.
     - Unit test tb_frame_timer; planted fault M086.
     - passed
   * - F10
     - One reset leaf drives every tx pin's output register across the
       right edge (-0.387 ns on seed 5 of a9fa66a).
     - minor
     - A reset leaf per pin, released in the cycle of the other tx leaves.
     - Egress bench, first-cycle bench, routed seeds of the release.
     - no failing path of the class on seed 6 of a4ed8f3 and of 300aad7;
       the sweep is not complete (``runs/release-1.0.md``)
   * - F11
     - The framer's FIFO RAM read lies inside the pacer's head flags
       (-0.12 ns on 6433e4b).
     - minor
     - A registered FIFO read and flags from registers, with a simulation
       check at every word start.
     - Pacer assertion; planted faults M087 to M089; routed seeds.
     - no failing path of the class on seed 6 of a4ed8f3 and of 300aad7;
       the sweep is not complete (``runs/release-1.0.md``)
   * - F12
     - The fetch's stage-two flag loop misses on some seeds (-0.418 ns on
       seed 2 of a9fa66a).
     - minor
     - The flags are chosen from three registered sets by registered take
       and bypass bits.
     - Out of context +2.7 and +3.0 ns at 133 MHz; routed seeds.
     - no failing path of the class on seed 6 of a4ed8f3 and of 300aad7;
       the sweep is not complete (``runs/release-1.0.md``)
   * - F13
     - A timestamper's store address and data stay set for a cycle after a
       core reset that lands in a write.
     - minor
     - None needed, one request holds all groups; a simulation check stops
       the run if a group that is not held writes while any group is held.
     - Check seen firing on a planted late release of one group.
     - passed
   * - F14
     - The netlist model's INITVAL layout of a block RAM was never checked.
     - minor
     - ``make -C tb/netlist initval`` compares every word of two RAMs with
       the RTL.
     - ``initval-fault`` plants two wrong layouts, both caught.
     - passed
   * - F15
     - A core reset in the multiframe that announces pending commands loses
       the announcements whose descriptor slots fall in the frames of the
       store clear, so the far end keeps the old B.
     - serious
     - None yet.
     - None; batchreset starts after that multiframe.
     - open
   * - F16
     - A command that the processor sends again after a core reset lost its
       acknowledge toggles the mapper back's sequence bit back, so the add is
       announced by its JC code but never packed, and every later service of
       the segment is shifted.
     - serious
     - The sequence bit is set to the inverse of the service's done bit at
       capture, as in the timestamper and the loop engine.
     - Top-level case resend; mapper unit test resend.
     - passed
   * - F17
     - A tx reset from SOFT_RESET bit 3 cuts the frame in flight about 17
       words in, and a receiver reads code 0 for the services after the cut.
     - serious
     - The bit is synchronized to tx_sclk and taken at the next frame start.
       That frame is sent as zeros and the reset follows 16 cycles later, so
       frames up to nb-1 are whole.
     - Egress bench, ten write points across a frame; top-level case
       txwhole, whose receiver rejects a cut frame.
     - passed
   * - F18
     - An rx reset or a loss of frame lock leaves an acquiring service
       acquiring in the timestamper, the loop engine and the descriptor.
     - minor
     - The walk pass after the lock falls moves acquiring services to
       holdover too. A service added later stays acquiring, and the holdover
       counter counts entries from active only.
     - Timestamper unit test; top-level case acquiring; model unit test.
     - passed
   * - F19
     - A push with commit refused for a full queue still commits the batch.
     - minor
     - A push with commit is taken or refused whole.
     - Host bench, refused push with commit at a full queue and before the
       processor is ready.
     - passed
   * - F20
     - lvds_rx counts a frame-lane error in every frame, because the frame
       lane locks on a false match from its reset history after the skews
       are applied.
     - minor
     - The frame lane accepts a match only when the next two bytes are at
       the rest-of-frame level, and its window is taken again once it
       settles.
     - lvds_rx bench, board order at -100, 0 and +100 ppm through power-up,
       rx resets and realigns; the top-level counter read of 0x0B.
     - passed
   * - F21
     - The ctrl reset request is a decode of the command processor's state
       and can glitch into the ref synchronizer in mid-batch.
     - serious
     - The request is a ctrl flop.
     - cdc target sources, extended to ``clock_reset`` and
       ``host_interface``; sources-fault.
     - passed
   * - F22
     - A ctrl reset sets SETPOINT back to its default, which moves every
       loop's fill.
     - serious
     - SETPOINT is kept over a ctrl reset.
     - Host bench, setpoint kept over a ctrl reset.
     - passed
   * - F23
     - The documents gave a reset release of five cycles after the request;
       the RTL releases after three.
     - minor
     - The documents state three cycles, and the crossing bounds were
       derived again.
     - The routed crossing check of the release build.
     - passed on the committed seed 5 of 508603b in its release build
       (``runs/release-1.0.md``, run 4)
   * - F24
     - The cancel of a delete or a re-rate, a re-rate to the B in force, is
       held by the mapper back as a pending command of its own and announced
       with B_next equal to B_cur. The cancel of a share is announced the
       same way.
     - minor
     - A re-rate to the B in force is not announced, as the delete of an
       idle service already was, and a share command for the share in force
       leaves no change pending in the mapper back and the framer.
     - Top-level case cancelnote; mapper unit test and egress bench.
     - passed on a24cfc2 (cancelnote in its release build, the unit
       benches in CI)
   * - F25
     - A SOFT_RESET bit 3 request cleared before the next frame start on
       the lanes resets nothing, because the level is taken only at that
       start.
     - serious
     - The request is kept in a tx flop until a frame start takes it or the
       reset passes at once.
     - Egress bench, short request; top-level case txshort, twenty short
       requests across a frame.
     - passed on a24cfc2 (txshort in its release build, the bench in CI)
   * - F26
     - A tx reset released soon after a tick starts the next frame 16 cycles
       later, less than a frame after the last tick, while the loop engines
       still scan for that tick, so the counts of the frames after it reach
       the mapper late or in part.
     - serious
     - After a tx reset the frame timer waits until a frame has passed since
       the last tick before it counts on.
     - Frame timer bench; top-level case txshort, codes and payload of
       every frame after each reset.
     - passed on a24cfc2 (txshort in its release build, the bench in CI)
   * - F27
     - The store clear starts at the core reset release and ends 81.92
       frames later, so a release in the first 16 cycles after a tick ends
       the hold of the traffic units a frame early and frame ne+81 is sent
       valid. With the frame grid kept across a short tx reset, a board
       reset lands there.
     - minor
     - The traffic units and the framer's frame validity also wait for the
       82nd core tick since the release.
     - Top-level cases batchreset and corephase.
     - passed on a24cfc2 in its release build
