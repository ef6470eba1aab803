Converter specification
=======================

The converter takes OSU containers from the line framer on eight LVDS lanes,
writes each container's payload into its service's page of an elastic store,
and sends every service on the fgOTN sub-slot bus at its own recovered rate.
Each service has a digital PLL. A container's source timestamp, compared with
the local read position, gives one phase sample. A PI loop filter turns the
samples into a frequency word F, and a first-order sigma-delta modulator turns
F into the number of bytes the service sends in each 2 us sub-slot frame.

The egress side, the store read side and the loop engines run from the board's
25 MHz reference. The ingress side runs from the line framer's forwarded clock,
which is free against the reference.

This document is the reference for the RTL, the bit-exact model in ``model/``
and the testbenches. Ports, pins and registers are in ``interface.rst``.

Services, groups and units
--------------------------

There are 512 services, numbered 0 to 511. Service ``s`` belongs to engine
group ``g = s >> 7`` and has index ``i = s & 127`` inside its group. Each group
has its own timestamper, loop engine and mapper, which work on that group's
services only.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``lvds_rx``
     - 1 (8 lanes)
     - rx_sclk
     - IDDRX2F gearing, bit and word alignment, lane order, polarity and skew
       from the lane markers, frame lock, rx-to-core word FIFO
   * - ``container_delineator``
     - 2
     - core
     - even and odd container slots, HEC check, CID lookup, merge in slot order
   * - ``store_pool``
     - 1
     - core
     - 512 pages of 256 bytes, one write and one read port, SECDED
   * - ``arrival_timestamper``
     - 4
     - core
     - acceptance tests, store writes, epochs, release times, holdover
   * - ``loop_engine``
     - 4
     - loop
     - PI loop filter, one service per cycle
   * - ``justification_mapper``
     - 4
     - loop front, core back
     - modulator and capacity arbiter (loop), read and write positions,
       release, prefetch and packing (core)
   * - ``egress_framer``, ``lvds_tx``
     - 1 (8 lanes)
     - core, tx_sclk
     - frame assembly, core-to-tx FIFO, lane order and polarity, ODDRX2F
   * - ``service_counters``
     - 1
     - core
     - per-service event counters
   * - ``host_interface``
     - 1
     - ctrl
     - QSPI target, registers, service commands, tables, clock monitors
   * - ``clock_reset``
     - 1
     - all
     - PLLs, edge clocks, dividers, per-domain resets

Clocks and frame timing
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - rx_eclk
     - 300 MHz
     - forwarded ingress clock, ECLKSYNCB
   * - rx_sclk
     - 150 MHz
     - CLKDIVF of rx_eclk
   * - tx_eclk
     - 300 MHz
     - PLL A from the 25 MHz reference
   * - tx_sclk
     - 150 MHz
     - CLKDIVF of tx_eclk
   * - core
     - 100 MHz
     - PLL A
   * - loop
     - 80 MHz
     - PLL B
   * - ctrl
     - 50 MHz
     - PLL A
   * - ref
     - 25 MHz
     - board reference

An egress frame lasts exactly 2 us of the reference: 50 ref cycles, 300
tx_sclk cycles, 200 core cycles and 160 loop cycles. The tx side generates the
frame tick and passes it to the core and loop domains by toggle synchronizers.
In this document a frame index ``n`` always means an egress frame number, and
"core frame m" and "loop frame L" mean the period between two synchronized
frame ticks in that domain, numbered after the egress frame that the tx side
starts at that tick.

The pipeline for egress frame ``n`` is:

.. list-table::
   :header-rows: 1

   * - Loop frame
     - Core frame
     - Step
   * - n-3
     -
     - the modulator computes the wanted count of frame n
   * - n-2
     -
     - the arbiter fixes the count of frame n and sends it to the mapper
   * -
     - n-1
     - the mapper releases due containers, updates R_s and packs frame n
   * -
     - n
     - the framer sends frame n

Ingress bus
-----------

Lanes and frame
~~~~~~~~~~~~~~~

Eight data lanes run at 600 Mb/s DDR with a 300 MHz forwarded clock, centred
in the data eye, and a frame lane of the same rate. Bytes are sent MSB first.
A frame lasts 2 us of the line framer's clock and carries 150 words of 64
bits. Byte ``k`` of a word (bits ``8k+7`` to ``8k``) is sent on logical lane
``k``. The frame lane is high for the eight bit times of word 0 and low for
the rest of the frame.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0
     - lane markers, byte k = ``MK(k) = 0xF0 | k``
   * - 1
     - wait word
   * - 2 to 145
     - nine container slots of 16 words, slot j at word ``2 + 16j``
   * - 146 to 149
     - idle, every byte 0x00

Because the byte before the marker is always 0x00 (word 149 of the previous
frame) and the marker starts with four ones, the 16-bit pattern
``0x00, 0xF0|k`` matches at exactly one bit offset. An inverted lane shows
``0xFF, 0x0F & ~k``, which is how polarity is found. A lane is aligned after
its marker is seen at the same offset in three frames in a row, 1200 bit times
apart, and is lost after three frames in a row without it. After an rx reset
the byte ahead of the first marker was sent during the reset, so the bits held
from the reset count as the idle byte of either polarity, and a marker that
arrives with the first data after the release is taken in that frame.

Wait word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6j+5 to 6j (j = 0 to 8)
     - ``wait[j]``, how long the container in slot j waited in the line
       framer, in slots, saturating at 63
   * - 55 to 54
     - frame count modulo 4
   * - 63 to 56
     - CRC-8 (polynomial 0x07, initial value 0x00) over bytes 0 to 6 in
       ascending order, each MSB first

A slot lasts 16 words, 2/150*16 us = 213.3 ns. The wait of a container is the
time from the moment it was complete and ready in the line framer to the
start of its slot. When the CRC-8 fails, every container of that frame takes
the wait ``WAIT_DEFAULT`` = 8 and the frame is counted. A wait word that the
converter does not receive is treated in the same way but not counted. This
happens to the frame in which the core hold (the core reset and the store
clear after it) ends, or frame lock returns, after word 1 of that frame.

Container
~~~~~~~~~

The first word of a slot is the container header and the other 15 words carry
120 payload bytes. Payload byte ``b`` (0 to 119) is byte ``b & 7`` of payload
word ``b >> 3``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11 to 0
     - CID
     - line-side connection identifier
   * - 15 to 12
     - type
     - 0 idle, 1 data, others reserved
   * - 47 to 16
     - TS
     - source timestamp, the service's byte position of payload byte 0,
       modulo 2^32
   * - 63 to 48
     - HEC
     - CRC-16 (polynomial 0x1021, initial value 0xFFFF, no reflection, no
       final XOR) over header bytes 0 to 5 in ascending order, each MSB first

A header is good when its HEC matches, its type is 1, TS is a multiple of 8
and the CID maps to an active service. Idle containers (type 0 with a good
HEC) are discarded without counting. Every other failure drops the container
and is counted per delineator port as a HEC error, a type error, an
alignment error (TS not a multiple of 8) or an unknown CID, in that order of
precedence.

Two containers of one service differ in TS by a multiple of 120. The position
of payload byte ``b`` is ``TS + b``. Because TS is a multiple of 8, a
container covers 15 whole store words.

Burst assumption
~~~~~~~~~~~~~~~~

The payload capacity is 9 containers per frame, 1080 bytes or 4.32 Gb/s. At
4.0 Gb/s and +100 ppm the bus is 92.6% loaded, so containers queue in the
line framer. The converter removes the queueing delay from the phase samples
with the wait word (see Release). The ingress interface budget assumes that
no container waits more than ``DMAX`` = 40 slots (8.5 us). This is an assumed
figure. A container that waits longer is released on arrival and its sample is
late by the excess.

Freely drifting phases keep the waits below DMAX. Services whose phases meet
can each queue a container at the same moment, for example after a restart of
the line framer, and services on a common rate grid meet again at its period
(0.96 s for rates on a 1 kb/s grid, and subsets of them at fractions of it).
In any interval each service completes at most one container more than its
rate gives, and the slots serve more than the load, so the queue never holds
more containers than there are services and a wait cannot exceed 535 slots
with 512 services. The queue then drains at the spare slot rate, 0.67 slots
per frame at full load, which takes up to about 770 frames.
The page absorbs part of the excess (see Release delay), and the loop brings
every service back into its band without host action.

Egress bus
----------

The egress bus uses the same lane rate, bit order, word-to-lane mapping,
forwarded clock and frame lane as the ingress bus. Frame ``n`` starts every
2 us of the reference and carries 1200 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 7
     - lane markers ``MK(k)``
   * - 8 to 15
     - frame header word
   * - 16 to 143
     - justification control (JC) block
   * - 144 to 1199
     - payload area, 1056 bytes

Frame header word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - frame number n modulo 2^16
   * - 31 to 16
     - service descriptor of service ``n & 511``
   * - 47 to 32
     - share channel of group ``n & 3``
   * - 63 to 48
     - CRC-16 as for the HEC, over bytes 8 to 13

A multiframe is 512 frames and starts when ``n & 511`` is 0.

.. list-table:: Service descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 4 to 0
     - B_cur, the base count in force
   * - 9 to 5
     - B_next, the base count from the next multiframe on
   * - 11 to 10
     - state: 0 idle, 1 active, 2 holdover, 3 acquiring
   * - 12
     - change of B or state pending at the next multiframe boundary
   * - 14 to 13
     - zero
   * - 15
     - frame not valid: bits 14 to 0 and the share channel are 0, the JC
       block carries code 1 for every service (0x55) and the payload is
       0x00. Every service skips this frame, so the descriptor of the
       service it would have carried is next seen a multiframe later

.. list-table:: Share channel
   :header-rows: 1

   * - Bits
     - Field
   * - 7 to 0
     - share in force, in words of 8 bytes
   * - 14 to 8
     - checksum, the sum modulo 128 of B_cur of the group's 128 services in
       force for this frame
   * - 15
     - change of share pending; the next share is then in bits 7 to 0 and the
       share in force is the one last announced without the flag

A change decided during multiframe M is announced with the pending flag for
all of multiframe M+1 and takes effect at the first frame of multiframe M+2.
A command that changes nothing in the header is not announced. That is a
re-rate to the B in force, a delete of an idle service and a share command
for the share in force. A cancel sent while the cancelled command is still
pending is always one of these, so the descriptor and the share channel read
as if that command had never been sent. A later cancel takes effect at once
and is not announced either.
A receiver that missed a descriptor through a header CRC error sees it within
four frames, because the group's checksum no longer matches its own table.

JC block and payload
~~~~~~~~~~~~~~~~~~~~

The JC code of service s is in byte ``16 + (s >> 2)``, bits ``2(s&3)+1`` to
``2(s&3)``. The code is ``j + 1``, where the service sends ``C_s = B_s + j``
bytes and ``j`` is -1, 0, +1 or +2. An idle service has ``B_s = 0``, code 1
and no bytes.

Group g owns a segment of ``G_g`` words (``8 G_g`` bytes) of the payload area.
Segment 0 starts at byte 144 and segment g+1 follows segment g. Inside a
segment the group's services follow each other in index order, each with
its ``C_s`` bytes, and idle bytes (0x00) fill the rest of the segment. Bytes
after the last segment are idle. The sum of the four shares is at most 132
words.

A service's sub-slot stream is the sequence of (n, C_s, bytes). The bytes are
the service's positions ``R_s(n-1)`` to ``R_s(n-1) + C_s(n) - 1`` (see Store),
each either the byte written at that position or the replacement byte 0xFF.

Store
-----

Page ``s`` holds service s. The byte at position ``p`` is byte ``p & 7`` of
store word ``{s, p[7:3]}``. A store word has 72 bits and carries no tag of
the service or of the position.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 0
     - data bytes
   * - 70 to 64
     - SECDED check bits c0 to c6
   * - 71
     - overall parity

The check bits form an extended Hamming code over the 64 data bits.
Codeword positions 1 to 71 hold the check bits c0 to c6 at positions 1, 2, 4,
8, 16, 32 and 64, and the data bits 0 to 63 at the other positions in
ascending order. Check bit ci is the XOR of the data bits whose position has
bit i set. Bit 71 is the XOR of all bits 70 to 0 of the stored word. Stored bit
64+i holds ci. This is the former 81-bit code with its nine tag bits at zero
and left out, so a word and its check bits are unchanged.

A read corrects one bad bit and counts it. A read with two bad bits is treated
as not written (replacement) and counted. The counts are of reads, so a word
that is read again is counted again.

Whether a word read for position p holds the service's byte of p is decided
by the mapper from positions it owns, as given under Mapper structure (Word
validity). A word that fails that test has its bytes replaced.

Positions
~~~~~~~~~

All positions are 32-bit byte counts modulo 2^32, compared through their
signed 32-bit difference.

.. list-table::
   :header-rows: 1

   * - Name
     - Owner
     - Meaning
   * - ``A_s``
     - timestamper
     - end of the newest accepted container
   * - ``W_s``
     - mapper
     - end of the newest released container
   * - ``R_s``
     - mapper
     - next byte to send

``R_s(m)`` is R_s during core frame m before the mapper's visit, which is the
position of the first byte of frame m+1. At its visit in core frame m the
mapper first handles a due release, then moves ``R_s += C_s(m+1)``, then sets
``W_s = R_s`` if R_s has passed W_s (dry page).

A byte at position p sent in frame n is replacement when ``p - W_s >= 0`` at
the visit that packs it (W_s after that visit's release and before its
dry-page move), or when its word is not valid.

Fill and phase error
~~~~~~~~~~~~~~~~~~~~

A container's fill is ``fill = TS + 120 - R_s(m)`` at its release in core
frame m, and its phase error is ``e = fill - S`` where S is the setpoint
register (164 by default, derived under Sizes and margins). The fill bound of the requirements is read at
release: in steady state ``|fill - S| <= 16``.

Arrival and release
-------------------

Acceptance
~~~~~~~~~~

The timestamper handles each good container of its group in arrival order.
It reads ``R_s`` (the value before or after the mapper's visit in the current
core frame, whichever the read meets) and computes ``d = TS - A_s`` and
``f = TS + 120 - R_s``. The first rule that applies decides.

.. list-table::
   :header-rows: 1

   * - Service state
     - Condition
     - Action
   * - idle
     - any
     - drop, counted in the timestamper's 0x020, not as an unknown CID
   * - acquiring, holdover or active
     - rx_locked is low, or the last core frame tick is 255 or more core
       cycles old (the tick stops while tx is in reset)
     - drop, held counter. Every service that was not idle when rx_locked
       fell is in holdover then, and a service added meanwhile stays
       acquiring
   * - acquiring or holdover
     - any
     - re-center
   * - active
     - ``f <= 0`` (stale), and this is the fourth stale container in a run
       whose timestamps each advance by 120 on the one before
     - re-center
   * - active
     - ``f <= 0`` (stale)
     - drop, stale counter, extend the stale run or start a new one
   * - active
     - ``d < 0`` (duplicate)
     - drop, stale counter, clear the stale run
   * - active
     - ``f > 256``, and this is the fourth overflow container in a run whose
       timestamps each advance by 120 on the one before
     - re-center
   * - active
     - ``f > 256``
     - drop, overflow counter, extend the overflow run or start a new one
   * - active
     - ``f < 120``
     - re-center
   * - active
     - ``d > 7680`` (more than 64 containers lost)
     - re-center
   * - active
     - otherwise
     - accept; ``d > 0`` counts ``d / 120`` lost containers

A re-center makes the service active. The timestamper still counts the
re-centers, adds and deletes of each service modulo 16 (its epoch, shown in
the snapshot register), but no unit uses that count for the validity of a
store word. A stale drop leaves the overflow run alone and an overflow drop leaves the stale run alone. Accepting or
re-centering writes the 15 payload words, sets ``A_s = TS + 120``, clears both
runs and schedules the release.

A gap of more than 64 containers re-centers, so the lost count of an accepted
container always fits the 8-bit counter increment.

Release
~~~~~~~

The mapper visits index i of its group in every core frame, no earlier than
core cycle i after the frame tick. A container of index i that is posted to
the mapper in core frame ``m_arr`` at core cycle ``c`` with wait ``w`` is
released at the first visit at or after ``c + DLY[min(w, DMAX)]``, in core
frame

``m_rel = m_arr + max(0, ceil((c + DLY[min(w, DMAX)] - i) / 200))``

where ``DLY[w] = round((DMAX - w) * 64 / 3)`` core cycles (64/3 core cycles per
slot). A service has at most one pending release. A container accepted while
another is pending forces the pending one to be released at the next visit,
and a holdover cancels a pending release of a normal container (its W_s is
still set).

The cycle c is the timestamper's count of core cycles since the last frame
tick, 0 in the cycle of the tick. It runs 0 to 199 while the tick is regular.
When the tick comes late or stops (tx reset), c counts on past 199, m_arr
stays the frame of the last tick, and the formula is applied with that c as
it is. The count stops at 255, where the acceptance table drops every
container as held, so an accepted container has c of 254 or less. The count
has no reset and keeps its value through a core reset and the store clear
that follows. A core hold that ends while the tick is stopped therefore finds
the count at 255, and its containers are held drops until the next tick.

Between the read of R_s at arrival and the release, R_s is updated at most
five times, because the release visit handles the release before its own
update.

When the wait word of the container's frame failed its CRC or was not
received (see Wait word), the wait is not known. A normal container is then
released at once (``DLY = 0``) without a phase sample, which can never
underflow, and only W_s moves. A re-centering
container of such a frame takes the wait ``WAIT_DEFAULT``, because it must
still set R_s.

At the release visit the mapper computes the fill with the setpoint in force
at that visit and sends a phase sample ``(s, e)`` to the loop domain. A re-centering release first sets
``R_s = TS + 120 - S``, ``W_s = TS + 120``, discards the service's prefetched
words and sends ``e = 0``. A normal release sets ``W_s = TS + 120``.

Holdover
~~~~~~~~

A service enters holdover when:

- the ingress frame lock is lost or the rx domain is in reset (every service
  that is active or acquiring when rx_locked falls),
- the tx domain is in reset, which stops the frame tick (every active
  service),
- no container has been accepted for the timeout of its profile, counted in
  frames (an active service).

A service added while rx_locked is low stays acquiring, and so does an
acquiring service while the tick is stopped. The holdover counter (id 6)
counts entries from the active state only, so the holdover of an acquiring
service is posted to the mapper and the loop engine but not counted.

The timestamper's walk in core frame c puts an active service into holdover
when ``c - c_last >= T_p``, where T_p is the timeout of the profile in force
and a timeout of 0 is off. ``c_last`` is the core frame of the last accepted
or re-centering container, or the frame of the walk step that applied the service's latest
add or re-rate if that is later. A re-rate is applied by the walk of core
frame n0-1, which sets ``c_last = n0 - 1`` and the new profile, and that step
never times the service out. Without the restart, a slow service raised to a
profile with a short timeout would enter holdover at once. A re-rate applied
late, after a core reset, restarts the count in the step that applies it.
The count matters only for an active service, and a core reset makes every
service acquiring, so after that reset the count starts again at the
re-centering container.

``rx_locked`` in the core domain is low while the rx reset is asserted. A
stopped ingress clock is flagged lost by the clock monitor, which asserts the
rx reset, so every service reaches holdover within one monitor window even
though the rx logic has no clock.

In holdover the loop engine sets ``F = clamp(F_nom + (I >>> 8))`` once and
holds it, and the mapper goes on sending C_s bytes per frame, which become
replacement bytes once ``R_s`` passes ``W_s``. Because the dry page moves
``W_s`` with ``R_s``, positions never wrap apart however long the outage.
The first good container after holdover re-centers the page and the loop
continues from the held F with ``e = 0``.

Loop filter
-----------

The loop engine visits each of its 128 services once per loop frame, in index
order. A visit updates the filter only when an event has arrived since the
last visit. Each service holds one pending event, and a newer event of any
kind replaces an older one, which is counted as overrun. Newer means later in
the order in which the events left the mapper. An event released in core
frame m is used by a visit of loop frame m, m+1 or m+2 only; at a later
visit (``L - m`` above 2, modulo 2^16) it is dropped, which happens to the
events that wait in the mapper during a loop reset. An event that the visit
taking it would drop for its age is dropped on arrival, so it never replaces
a pending event. Such events and those dropped at the visit are counted in
loop register 0x011. A sample runs the filter in
every state but idle. In holdover F stays held only because no samples
arrive. Because e is saturated to 16 bits before the
products, each product needs only a 32 x 17 multiplier and gives the same
result as the full 32 x 32 product. The engine saturates e as it enters the
event FIFO and keeps only those 16 bits, beside m in the event memory, so its
trace also carries e saturated. The mapper sends e saturated already.

.. list-table::
   :header-rows: 1

   * - Name
     - Format
     - Meaning
   * - ``F_nom``
     - unsigned 32, Q4.28 bytes per frame
     - nominal rate, set by the host
   * - ``F``
     - unsigned 32, Q4.28
     - frequency word
   * - ``I``
     - signed 32, units of 2^-36 byte per frame
     - integral term
   * - ``e``
     - signed 32, bytes
     - phase error, saturated to -32768 to 32767
   * - ``Kp``, ``Ki``
     - signed 32, units of 2^-36 byte per frame per byte
     - gains of the service's profile

With a new sample:

.. code-block:: text

   pk   = Kp * e                     signed 64
   ik   = Ki * e                     signed 64
   hold = (ik > 0 and F >= F_hi) or (ik < 0 and F <= F_lo)
   I    = hold ? I : sat32(I + ik)   saturate to -2^31 .. 2^31-1
   u    = F_nom + ((I + pk) >>> 8)   signed 64, >>> rounds towards minus infinity
   F    = min(max(u, F_lo), F_hi)
   F_lo = F_nom - (F_nom >> 9)
   F_hi = F_nom + (F_nom >> 9)

The clamp keeps F within about 1953 ppm of F_nom, so with
``B = (F_nom + 2^27) >> 28`` the integer part of F is B-1 or B and every code
j stays in -1 to +2.

The hold is a conditional integration against wind-up. The F in the hold
test is the frequency word in force at the visit of loop frame n-3 that
forms the count of frame n, before its filter runs. That is the F of frame
n-1, or F_nom when the visit's own add or re-rate, or a loop reset since,
has set it. F_lo and F_hi are those of the F_nom in force after that
command. Both comparisons are on whole unsigned values, so F_hi is not
wrapped to 32 bits. The test uses that F and the signs of Ki and e only, so
it does not wait for the new u. A sample with ``ik = 0`` and the entry into
holdover (``e = 0``) leave I unchanged in any case. The engine stores with
each state word whether its F sits at F_lo and at F_hi. Since F is F_nom plus
a step clamped to ``+-(F_nom >> 9)``, F sits at F_lo exactly when the step is
the lower bound, and at F_hi exactly when the step is the upper bound and
``F_nom + (F_nom >> 9)`` stays below 2^32, so both flags come from the clamp.

We hold the integral, rather than re-center the page at a re-rate, because
the wind-up follows any phase step that drives F to the clamp, a late
release for example, and not only a re-rate. At low rates the clamp limits
the slew of the phase to F_nom/512, about 0.00073 bytes per frame at
1.5 Mb/s, so a phase step of tens of bytes keeps F at the clamp for tens of
thousands of frames. A free integral grows meanwhile and later carries the
fill through S by as much again. With the hold, I keeps the value it had
when F reached the clamp, and it moves again as soon as e changes sign. A
back-calculation term would need a third gain and product per profile. In
steady state F stays far inside the clamp, so the hold does not act there.

Settling after a loop reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A loop reset sets ``I = 0``, so the held frequency ``F_nom + (I >>> 8)``
starts up to 100 ppm from the source and is pulled in by the integral path.
With ``N = 120 / F`` frames per sample, ``a = N Kp 2^-36`` and
``b = N Ki 2^-36``, the loop is linear with the characteristic polynomial
``z^2 - (2 - a - b) z + (1 - a)``, and its integral path follows a frequency
step like the step response of that loop. N is largest at the lower rate edge
of a profile, where the loop is therefore slowest.

The table gives the frames after the loop reset from which the held
frequency stays within 20 ppm of the source. Each time is the linear
response from 100 ppm down to 10 ppm at the lower rate edge, rounded up to
5,000 frames. The other 10 ppm cover the offset and wander of the held
frequency in steady state, which stays within 9.1 ppm at full load.

.. list-table::
   :header-rows: 1

   * - Profile
     - Rates, Mb/s
     - Frames
     - Time, ms
   * - 0
     - 1.50 to 2.33
     - 170,000
     - 340
   * - 1
     - 2.33 to 3.60
     - 120,000
     - 240
   * - 2
     - 3.60 to 5.59
     - 85,000
     - 170
   * - 3
     - 5.59 to 8.66
     - 65,000
     - 130
   * - 4
     - 8.66 to 13.42
     - 55,000
     - 110
   * - 5
     - 13.42 to 20.81
     - 45,000
     - 90
   * - 6
     - 20.81 to 32.26
     - 40,000
     - 80
   * - 7
     - 32.26 to 50.00
     - 35,000
     - 70

A re-center, such as the one after a core reset, discards the phase error
that pulls the integral in, so the time counts again from the re-center.
Note that the pull-in below about 20 ppm is slow at low rates, because e has
a resolution of one byte. At 2 Mb/s an offset of 18 ppm needs about 100,000
frames to move the fill by one byte.

Modulator and capacity arbiter
------------------------------

Each service has a pending sum P (unsigned, Q5.28), the wanted count
``c = P >> 28`` and a deferrable flag ``c >= B and c > 0``. At the visit in loop frame L:

1. The count of frame L+2 is fixed: ``g = c - defer``, ``acc = P - g*2^28``,
   ``j = g - B``.
2. The loop filter runs.
3. ``P = acc + F`` and the new c and deferrable flag are stored for frame L+3.

``acc`` stays in [0, 2): a granted count leaves the fraction, a deferred one
keeps one byte more.

The arbiter makes the group's counts fit its share. During loop frame L-1 it
sums, over the group's active services, the wanted counts ``T``, the number of
deferrable services ``D_all`` and the number of deferrable services with an
index below ``r = (L+2) & 127``. The excess is ``x = T - 8 G_g``. At frame L,
scanning indices from r upwards and wrapping, the first ``max(x, 0)``
deferrable services are deferred. When ``x > D_all`` every deferrable service
is deferred, the frame is counted as a segment overrun, and the mapper stops
packing at the end of the segment. Every service's R_s still advances by its
count, the bytes beyond the end of the segment are not sent, and the receiver
reads a segment only up to its share.

At an add the accumulator starts at ``acc = bitrev7(i) * 2^21``, the index
bit-reversed, so that services of equal rate carry in different frames.

Mapper structure
----------------

Each group has one mapper. Its front runs in the loop domain and holds the
modulator and the capacity arbiter. Its back runs in the core domain and
holds the release handling, the positions, the packing sweep, the store
prefetch and the packer. The counts cross from front to back through a
dual-clock FIFO of 16 words, and the back sends its events to the loop engine
through the loop engine's own FIFO.

The back writes each count into its table in the cycle it leaves the FIFO,
and registers the count's frame, arrival bit and valid bit, with the
loop-down level, before the arrived flags take them. The flags therefore
complete one core cycle later than the table. The counts of frame n leave
the front in loop frame n-2, the last at about 148 loop cycles after the
loop tick (scan, four engine stages, nine filter stages, write-back and six
front stages after index 127), which is about 185 core cycles, and cross in
about four more. The sweep of core frame n-1 reads the flags three cycles
after its tick, about 203 core cycles after the tick of frame n-2, so the
extra cycle leaves a margin of about 12 core cycles. A frame whose last
count comes later is sent without counts.

Word validity
~~~~~~~~~~~~~

The store word has no tag, so the mapper decides from positions whether a
word holds the service's current bytes. The unit of the test is the store
word. A word read for positions p to p+7 is valid at the visit that packs it
when all of the following hold:

- none of its bytes lies in the service's invalid range ``[L_s, H_s)``;
- no re-centering release of the service is pending;
- the ring word was read in the service's current ring generation;
- the read was issued after the store write of that word, by the written end
  below, and was not uncorrectable.

A byte of a valid word is still replaced when ``p - W_s >= 0`` (see
Positions).

The invalid range is kept as two distances below ``W_s``, each saturated at
511. A release sets it as in the table below, and every later move of W_s
(a release or a dry-page move) adds its step to both distances, so the
range stays at the same positions.

.. list-table::
   :header-rows: 1

   * - Event
     - ``L_s``
     - ``H_s``
   * - re-centering release of TS
     - below every position (the floor)
     - ``TS``
   * - normal release or release without a sample, ``TS - W_s > 0``
     - ``W_s`` before the release
     - ``TS``
   * - add, first visit after a core reset
     - below every position
     - ``W_s = 0``

TS and H_s are multiples of 8, but L_s is not when a dry-page move has set
W_s to R_s, which is why a word with any byte in the range is invalid.

One range is enough. The window ``[R_s, W_s)`` is never longer than 256
bytes, because a container is accepted only with ``f <= 256`` and R_s only
grows, and a re-center leaves ``W_s - R_s = S <= 255``. A new gap starts
either at the end of a released container (it is then at least one lost
container of 120 bytes long) or at R_s after a dry-page move. In the first
case the former range ends at least 240 bytes below TS and so below R_s
(``TS - R_s <= 136``), and in the second the former range ends below the
former W_s, which R_s has passed. Either way the range that a release
replaces lies wholly below R_s.

A re-centering release, an add and the first visit after a core reset
discard the prefetched words. The ring keeps its words, so the position
word holds a ring generation of 4 bits that every discard advances, and
each ring slot keeps the generation of the service at the issue of the read
that filled it. A read still in flight at a discard therefore lands in the
old generation. A word of an older generation could only be taken again if
its slot stayed unread through 16 discards in a row and a read of the same
word number (modulo 8 KB, the reach of the tag) then came late.

The written end of a service is the word after the newest store word that
the group's timestamper has written for it, as a word number of 10 bits
(position bits 12 to 3). The mapper sees every store write of its
timestamper with its service and position bits 12 to 3, and sets the
service's written end from it. The timestamper writes the 15 words of a
container in position order, so the written end never passes a word that
is not yet written. A read of word ``w`` is marked good when
``1 <= (end - w) mod 1024 <= 32`` with the end read when its fetch entry is
taken, which is before the issue. The store applies to a read every write
made before its grant, and the grant follows the issue, so a good read
never returns a word older than its write. A read that is not good, or that
the store reports as uncorrectable, is kept in the ring with the lap bits of
its tag inverted, so it is present for the re-read logic but never valid.

A wrapped compare marks a word good only when it lies at least 7,900 bytes
above the written end, so R_s is then more than 7,680 bytes past A_s. Until
the service's next container every byte of its window lies at or above
W_s, and that container re-centers (``d > 7680``, stale or ``f < 120``),
whose release moves the ring generation on.

The rule needs no epoch, so nothing aliases after any number of re-centers
without a write to a word. After a core reset every service starts from
``R_s = W_s = 0`` with the floor at 0, so no word is valid before its first
re-centering release, whatever the store holds. The store clear after a core
reset still runs, because the frames that carry the frame-not-valid flag are
timed by it, but validity does not depend on it.

Between the acceptance and the release of a re-centering container the
service's words are replaced, as with the former epoch test, because the
container may overwrite positions of the current window.

No release posted before a core reset is handled after it. The post and
sweep records read as zero until their owners write them after the reset
(flag rows with a valid bit per row, and the count of services visited), so
the first visit finds nothing pending. An add or a delete sets the read
count to the write count and takes the holdover request, so a release left
from before is dropped.

Memories
~~~~~~~~

A DP16KD gives one 36-bit read port and one 36-bit write port at a depth of
512 (pseudo dual port), or two 18-bit ports. A table of 128 services uses a
quarter of its depth, so the number of DP16KD follows from the read width
that is needed in one cycle and from the number of writers, not from the
bits held. Distributed RAM costs six LUT positions per 64 bits. Every table
below is written by exactly one unit.

.. list-table::
   :header-rows: 1

   * - Memory
     - Content
     - Bits x depth
     - Writer, readers
     - Cost
   * - command table
     - sequence bit, op, B, n0
     - 24 x 128
     - command input, sweep stage P0
     - 1 DP16KD
   * - done rows
     - done bits of the position table, rows of eight
     - 8 x 16
     - sweep commit, command input and sweep commit
     - distributed
   * - count table
     - per frame parity: generation, frame, code, count, valid, overrun
     - 28 x 256
     - count intake, sweep stage V0
     - 1 DP16KD
   * - pending releases
     - two slots per service: TS, ``m_rel[3:0]``
     - 36 x 256
     - post path, sweep stage V0
     - 1 DP16KD
   * - post and sweep records
     - slot kinds, write count, holdover request; read count, holdover
       acknowledge
     - 7 x 128, 3 x 128
     - post path, sweep commit
     - distributed
   * - position table
     - ring generation, done bit, ``L_s`` and ``H_s`` distances, state, B,
       ``W_s - R_s``, ``R_s``
     - 71 x 128
     - sweep commit, sweep stage V0
     - 2 DP16KD
   * - read position copy
     - ``R_s``
     - 32 x 128
     - sweep commit, timestamper
     - distributed, read registered (548 LUT positions with
       ``-nowidelut``)
   * - ring, four slots
     - read word tag, data
     - 72 x 128 each
     - fetch arrival, sweep stage V1
     - 8 DP16KD
   * - ring generations, four slots
     - generation of the read in each slot
     - 4 x 128 each
     - fetch arrival, sweep stage V1
     - distributed (48 LUT positions)
   * - ring counts
     - words issued, words consumed, generation and base word
     - 3, 3, 14 x 128
     - fetch engine and fetch commit; read by the commit and by stage one,
       so issued and consumed are kept twice (one copy per read address)
     - distributed (about 200 LUT positions)
   * - written end
     - newest written word (the end is the word after it)
     - 10 x 128
     - store write of the timestamper, fetch engine
     - distributed
   * - fetch queues
     - urgent 64, normal 128, retry 32, posts 8, requests 3 entries
     - 12, 12, 11, 7, 22 bits
     - fetch
     - distributed, the requests in flip-flops
   * - event queue
     - kind, index, error, frame
     - 41 x 32
     - sweep commit, loop engine
     - distributed
   * - packer write queue
     - completed region words, two halves of even and odd places
     - 64 x 32 each
     - packer merge, queue drain
     - distributed (523 LUT positions with ``-nowidelut``, net of the
       former bank select)
   * - packer bank
     - region words of both buffers
     - 64 x 512
     - queue drain, framer
     - 2 DP16KD
   * - pending sums (front)
     - active, code offset, P
     - 36 x 128
     - front
     - 1 DP16KD

The position table and the pending releases have no bypass for a read that
meets a write to the same word, because such a read is never used. The
commit writes the position of the service five stages behind stage V0, and
a sweep starts only after the one before has finished. A post writes the
slot that stage V0 reads only while the sweep's records show no release
pending for the service, so the sweep does not use that slot's word.
Simulation checks both rules at every read.

``W_s`` is kept as ``W_s - R_s`` in 9 bits, because the window bound above
keeps it between 0 and 256. The done bit, the invalid range and the ring
generation then fit the position word, which had no room for them with a
32-bit W_s. The store word
carries no epoch and lap, so the ring word carries only the tag of the word
it was read for (position bits 12 to 5, bits 4 and 3 being the slot, with
bits 12 to 8 inverted for a read that was not good) and the former table of
ring epochs is gone.

The ring holds four words per service. The sweep packs at most 15 bytes
from a byte offset of up to 7, which spans three words, so three words cover
the next visit and the fourth gives one frame of lead. Review case R2 sets
the need for the lead. 480 services at 2 bytes per frame that were
re-centered together all cross into a new word in the same frame every four
frames, which would be 480 reads in one frame of 200 read cycles. With the
lead, each crossing refills a word that the service needs only 8 or more
bytes later, so the reads of one crossing spread over four frames (120 per
frame). Only words that the next visit may need at the service's largest
count (``B + 2`` bytes) are urgent.

The packing region of one group must hold the largest share, 132 words,
and its four JC words, twice (double-buffered). One bank of 512 x 64 bits
holds both buffers, addressed by the buffer and the word number, and takes
two DP16KD for its width. A push of up to 15 bytes into an open word of up
to 7 bytes completes up to two words, but the bank takes one word per
cycle, so the completed words wait in a write queue. The queue is a FIFO of
64 words in two halves, even and odd places, so that the two words of one
push are written in the same cycle. The drain writes the oldest word into
the bank in every cycle in which the queue holds one, at the next word
number of its own buffer. At a start the drain keeps the buffer and word
number of the frame before until it has written that frame's last queued
word, and then goes on at word 0 of the new buffer.

The depth follows from the sweep. It pushes once per cycle for 128 cycles,
and the drain writes one word per cycle from the cycle after the first word
is queued. The pushes before that word leave at most 7 bytes in the open
word, so after the m pushes that start with it at most
``floor((15m + 7) / 8)`` words are complete, and never more than the share,
while ``m - 1`` words have left. The difference peaks at 63 words at
m = 70 (132 words against 69), so 64 places are enough with one to spare.
The bound rests on the share of at most 132 words (the sum of the four
shares). The packer flags a push into a full queue in simulation.

The region's ready flag and word count are set at the finish, as with two
banks, so the JC words and the count are ready as before. The words of the
bank can be later. The last push comes 138 cycles after the tick and the
last word is queued two cycles later, and at most 63 words wait then, so
the drain has written every word of the frame 203 cycles after the tick at
the latest. The framer presents region word w of that buffer in the next
frame no earlier than 220 + w cycles after the same tick (payload words
start at frame word 18, one word is issued per cycle at most, and the
address is registered once), so a word is written at least 17 cycles before
it is read. The packer flags in simulation a region word that reaches
``fr_data`` as valid before the drain has written it.

The margin rests on ticks 200 cycles apart. A tx reset restarts the frame
timer, so the first tick after it can come early, even while the sweep is
running, and the framer then reads the buffer that is being packed. The
packer decides every word at its read. Before the finish the region is not
ready, so the JC words leave as idle codes and the region words as zero
bytes. After the finish the JC words and the word count are final, but
region words can still wait in the queue, and the bank holds the words of
two frames before in their places. We therefore keep a drained flag per
buffer next to the ready flag:

- a start clears it together with the ready flag;
- a finish sets it at once when the frame has no region word, and
  otherwise the packer waits for the frame's last word (word number
  ``packed_words - 1``);
- the wait ends when the drain writes that word, or when the queue is
  empty with no word entering and no bank write pending, because the last
  word leaves before the finish when the last pushes complete no word;
- it takes the read reset, like the ready flag.

A region word is taken only when the ready flag and the drained flag of
its buffer are set and the word lies below the word count. Otherwise it is
read as zero, which the framer sends as idle bytes. The drained flag is
sampled in the cycle of the bank read, so a word written in that same
cycle is not taken. The JC words keep the ready flag alone. In normal
operation the drain ends 203 cycles after the tick at the latest and the
first region word is read 220 cycles after it, so the flag changes no word
that is sent. After an early tick the region words read before the drain
has ended leave as zero bytes, and no word of an older frame is sent as
valid.

The back starts no sweep on an early tick, so the frame after the early
frame is not packed, and the framer reads it from the buffer that was
packed two ticks before. That buffer's flags are still set. The packer
sees the skipped sweep as a start into the same buffer as the start
before, because the buffer follows the frame's parity, and such a start
clears the ready flag of the other buffer as well. The start comes one
cycle after the tick and the framer's first read two cycles after it, so
the frame leaves as not ready (idle JC codes and zero bytes). Two skipped
ticks in a row would keep the parity and are not detected this way. Only a
core reset can skip more than one tick, and its read reset clears the
flags. The back keeps its own ready flags for the checksum and the
descriptors and applies the same rule to them, so the frame also leaves
with a checksum of 0 and empty descriptors.

Cost against the budget
~~~~~~~~~~~~~~~~~~~~~~~

The memories above take 16 DP16KD per mapper: ring 8, position table 2,
packer bank 2, and one each for the command, count, pending release and
pending sum tables. The budget is 8, and the die limit of 176 allows 14,
because the other units take 119 (store 64, loop engines 20, timestampers
16, counters 12, host 4, delineation 3). Four mappers at 16 make the die 183,
so the mapper still misses the die limit by 2 DP16KD.

With one visit per cycle and one writer per table, the structure needs at
least 14: ring 6 (three words of 64 bits read per visit), packer 2,
position table 2, and one each for the command, count, pending release and
pending sum tables. Each of the following choices was weighed.

.. list-table::
   :header-rows: 1

   * - Choice
     - DP16KD
     - LUT positions, estimated
     - Taken
   * - fourth ring slot (one frame of lead for services below 8 bytes per
       frame)
     - +2
     - 0
     - yes, R2
   * - position copy for the timestamper in distributed RAM
     - -1
     - +548 (64 cells and the 8:1 read select of 32 bits)
     - yes
   * - one packer bank behind a write queue of 64 words
     - -2
     - +523 (64 cells and the 4:1 read select of 64 bits, net of the
       bank select)
     - yes
   * - partly sent word kept in the position word, ring as two banks of
       even and odd word numbers
     - -2 (ring 4, position 4)
     - about -300 (no four-word rotation)
     - no (below)
   * - ring as three banks of word numbers modulo 3, two words of each
       service per bank
     - -2 (ring 6)
     - about +650 (generations of 12 places per service with their read
       selects, ``R_s / 8`` modulo 3)
     - no: not built (below)
   * - command table in distributed RAM
     - -1
     - +408 (back)
     - no (below)
   * - pending sums (front) in distributed RAM
     - -1
     - +608 (front)
     - no (below)
   * - position copy served from the position table in a free cycle
     - -1
     - small
     - no: the timestamper's read has a fixed latency of one cycle
   * - command table merged with another table
     - -1
     - small
     - no table has the same writer (the command input)
   * - count table consumed as a stream in index order
     - -1
     - about +200 (queue per frame parity)
     - no: a frame whose counts came in part must still be sent without
       counts, which needs the whole frame before the sweep
   * - statistics counters moved to ``service_counters``
     - 0
     - 0 on the die
     - no (below)

The two-bank ring reads two words per visit and takes window word 0 from a
copy in the position word, written by the commit of the visit before. That
copy is empty after a discard, and after a read of the word that was early
or uncorrectable only the word's ring slot holds it. The slot lies in the
bank of window word 2, so such a visit can read word 0 or word 2 but not
both. With S of 120 or less, word 0 after a re-center lies wholly at or
above TS and is valid at the next visit, and a service that sends 10 bytes
or more from an offset of 7 reaches word 2 in the same visit. One of the two
words would then be sent as replacement bytes where the model sends data.
S is any value of 0 to 255 (register SETPOINT), so the case is not excluded.

The two tables in distributed RAM would reach 14 at once. With both, the
``-nowidelut`` synthesis of the mapper gives 14 DP16KD and 11,007 LUT
positions against 10,004 (``runs/mapper-ram.md``). Four mappers would add
about 4,000 LUT positions to a die that already takes 75,675 of 83,640 at
synthesis, so we keep the tables in block RAM.

The three-bank ring keeps three reads per visit without a copy. Word
``w`` is placed in bank ``w mod 3`` at place ``w mod 4`` of the service, so
the tag keeps its 8 bits and reach of 8 KB, and the three words of a window
always lie in three banks. Because 1024 words are not a multiple of 3, the
bank follows from the whole word number ``R_s / 8``, so the commit and the
fetch carry it modulo 3. The generations grow from four to twelve places per
service. Window word 3 shares the bank of word 0 and is not read, so a word
of the window that was read early is read again only once it is among the
first three, one visit later than with four slots.

The two figures taken are steps of the ``-nowidelut`` synthesis of
``runs/mapper-ram.md``, in which the mapper went from 8,945 to 9,493 and
then 10,016 LUT positions. With the synthesis of ``ooc.sh``, which the
earlier records use, the mapper takes 10,087 LUT positions out of context
on dc4327c against 9,134 before (``scripts/area_by_unit.py``), against a
budget of 5,000 and a die share of about 5,700. The split below is that
of the 9,134. Synthesis names a cell
after the net it drives, so the split between the back and its sub-units
below is approximate.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT positions
   * - sweep pipeline, positions, releases, window and byte select (back
       without its sub-units)
     - 4,307
   * - fetch engine, ring generations and ring counts
     - 1,650
   * - fetch queues (urgent, normal, re-read, posts, requests)
     - 626
   * - packer and its banks
     - 436
   * - front (modulator and arbiter)
     - 1,104
   * - event queue, count crossing, other
     - 1,011

Within the back, the window path (four-word rotation, late-word
replacement, byte select and replacement bytes) and the 32-bit position
arithmetic (R, the fill, TS + 120 - S) are the largest parts. The function
needs the byte select, the replacement and the fill, so the rotation is
what a change of the ring could save.

After the cuts of ``runs/area-back.md``, ``runs/area-fetch.md`` and
``runs/area-pack.md`` the mapper takes 9,581 LUT positions on 634a4bf with
the ``-nowidelut`` synthesis, against 10,071 before (5,849 LUT4, 612 CCU2C,
418 DPR16X4, 16 DP16KD). The parts that keep it near twice its budget of
5,000 are fixed by the function and the structure above:

.. list-table::
   :header-rows: 1

   * - Part
     - LUT positions
     - Why it stays
   * - window rotation, late word, byte select and replacement (back)
     - about 1,000
     - four ring words per visit, a word that arrives in V1 replaces its
       window word, and up to 15 bytes are taken from any offset
   * - ring counts, generations, written end and fetch queues in
       distributed RAM with their 8:1 read selects
     - about 1,300
     - 128 services per table, and the issued and consumed counts are read
       by two stages, so they are kept twice
   * - packer fill shift, merge and open word, write queue with its read
       select
     - about 1,300
     - a push of up to 15 bytes into an open word of up to 7 bytes, and a
       bank that takes one word per cycle
   * - read position copy for the timestamper
     - 548
     - its read has a fixed latency of one cycle (see the table of choices)
   * - front: modulator, arbiter and four 32-bit counters
     - 1,070
     - bit-exact arithmetic with both outcomes kept for loop_clk; the
       counters are register-visible

A ring collision bypass of 288 positions could be removed, because the back
replaces a word that arrives in V1 by the arriving word, but without it the
block RAM outputs drive the back directly and core_clk out of context
fell on four seeds, also after the back's fill path was shortened
(``runs/area-fetch.md``), so it stays.

State that is kept twice
~~~~~~~~~~~~~~~~~~~~~~~~

Every field has one owner. The sweep commit writes ``R_s`` into the position
table, into the read position copy for the timestamper and, as the ring's
base word, into the fetch's ring counts in the same visit, because each copy
serves a reader in another cycle and each memory has one read port. The
front and the back each keep the share and its pending change, because the
share command reaches both domains and each applies it at its own frame.
The front's copy is the owner of the share that the arbiter fits the counts
to, and the back's copy sets where the packer ends the segment; both take
effect for frame n0. They stay equal because a command is delivered to both
domains or to neither, and each copy is configuration that a reset of its
own domain keeps (see Service commands and Resets).
The former copy of the epoch table in the back and the ring epochs in the
fetch are gone with the tags. The timestamper keeps its epoch for the
snapshot register only.

The statistics counters of the back (missed words, words not valid,
segment overruns, frames without counts, dropped events, store reads,
re-reads, queue drops, store errors, late ticks) stay in the back, in one
distributed RAM of ten words with one adder. Moving them into
``service_counters`` would need a second event input per mapper there (a
valid bit per counter, ten bits) and the same RAM and adder, and the host
would read them at other addresses, so the die would gain nothing. The
replaced bytes of a visit are already counted per service by
``service_counters`` (id 5); the back only sums the bytes of one visit.

Sweep
~~~~~

The sweep starts at the core frame tick and visits index 0 to 127, one per
cycle. It never stalls, so every sweep takes 141 core cycles from its tick
to its finish, and register 0x004 shows that figure for the last and the
longest sweep once a sweep has ended.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - look-ahead (three cycles)
     - post flags of the index two ahead of P0, first among 16 rows and then
       among 8 bits; a flag set in between is taken directly
   * - P0
     - index issued, command table read
   * - V0
     - position, count and pending-release tables read with registered
       addresses, post and sweep records read
   * - VA
     - block RAM words registered, command frame compared
   * - V1
     - command, release and count decisions, re-center pending, ring read
   * - V2
     - positions after the release, the check of a word arriving in V1,
       fill - S
   * - V3
     - ring check, window, invalid-range words, phase error saturated,
       positions after the count
   * - V4
     - commit: byte select, replacement, position write, fetch commit
   * - V5
     - push to the packer, event, counter event

A post reaches the post records three cycles after the timestamper makes it,
so the visit of index i sees every post made up to core cycle i. A ring word
that arrives while its service is in V1 replaces its window word in V3; a
word that arrives in V2 is not seen, so the fetch deadline is the cycle
before.

The push of stage V5 never waits. The packer queues the words that a push
completes and drains them into its bank behind the sweep (see Memories).

Fetch
~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - commit
     - the sweep's words to skip, window shift, limits and re-reads are
       registered
   * - counts
     - ring counts of the service read in one cycle and written in the next;
       entries pushed to the urgent, normal and re-read queues
   * - one
     - three entries, refilled from the queues in that order of priority;
       the ring counts and written end of the entry in place 0 are read into
       registers, or those of place 1 while place 0 holds its own
   * - two
     - the taken entry issues one word per cycle, each marked good or not by
       the written end
   * - request
     - three-entry queue to the store read port, popped by the store's
       registered grant, at the earliest two cycles after the push
   * - flight
     - ``STORE_READ_LATENCY`` cycles from the grant, then the word is
       written into its ring slot with the generation of its issue and
       shown to the sweep

An entry is taken from place 0 only once its ring counts and written end are
in registers, so that the take loads stage two from registers only. The
counts of an entry that is new in place 0 are read in its first cycle
there. While place 0 holds its counts, the same read serves place 1, so an
entry that moves up is ready at once and one entry can be taken in every
cycle. Stage one is refilled from its occupancy at the start of the cycle,
and its third place keeps an entry in place 1 behind every take. A held
written end can only be older than the store, which makes a read look early
and read again. Posts wait while the sweep commits. Each place of stage one
holds or loads the next kept entry behind it or the popped entry under its
own condition, so the take meets only the hold of place 0.
Stage two decides its issue and its end from registered flags of its state,
so the take waits only for register bits and the request queue's full flag.
The flags are kept in three registered sets. Stage one forms the flags of
the entry in place 0 from its own registers in every cycle, once with its
held count and once with stage two's count after a write of the same
service, and registers both. Stage two's own set follows a jump over the
words to skip, an issue or a passed re-read slot. Registered bits of the
take and of the count bypass select the set in force, so neither the take
nor the bypass lies in front of a flag register, and the loop from a flag
through the issue back to the flags is the set select, the issue decision
and the own set's select. The fields of an entry are decoded while it waits
in place 0 or 1. When the take meets a write of the same service's issue
count, the held count of the new entry is stage two's own after the write.
Both stages then hold the same consumed count, because a commit drops the
entries of its service in both.
An entry whose service the sweep commits while it waits in stage one or
issues in stage two is dropped, because the commit queues fresh entries for
it. An entry that waits through that commit in a queue is handled at its
pop (see Entries that outlive a commit below). The commit compares
of the entry in place 0 (of place 1 when it moves up) and of stage two are
made a cycle ahead, against the commit one stage before, so the take does
not wait for them. A word of the window that was read but is not valid is
read again as long as a release may still make it valid before it is
packed.

The engine must keep up with the entries, not only with the words. The
largest load of one group is 84 services at 50 Mb/s (12.5 bytes per frame,
``B`` = 13) in the share of 132 words, which admission accepts (1,054.3 of
1,056 bytes with the margins). Each visit moves the window by one or two
words, so every commit queues a normal entry and some also an urgent one,
and each of the 8.75 releases per frame queues a normal and a re-read
entry, whose re-reads take up to four words. Under that load the unit test
fetch_limit takes 128 entries and issues 166 words per frame (35 of them
re-reads), with at most 41 entries waiting in the normal queue
(``runs/mapper-peak.md``, 3c6a41c). An engine
that takes one entry in two cycles serves at most 100 entries per frame.
Its ring then runs short, more urgent entries follow (157 entries queued
per frame), the normal and re-read queues stay full, and words are missed.

Entries that outlive a commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is formed against the window of the commit or post that queues
it, and it can wait in its queue through later commits of its service when
the store grant is held back or the engine falls behind. We derive what
such an entry may still do:

- An entry without words to skip (every post entry, every re-read entry and
  a commit entry with a skip of 0) takes its base and ring counts at the
  take, so it reads the current window. Its limit of at most 4 words keeps
  it inside the ring, and a re-read slot reads the word that the slot holds
  now. It stays valid however long it waits.
- An entry with words to skip counts them from the base of its own commit.
  After a later commit of the service the window has moved, and the skip
  applied to the new base would count words as held that were never read.
  That later commit derives the floor again and queues its own entries, so
  the old entry is retired unread.

Every sweep commits index 0 to 127 in order, one per cycle, without a
stall. Let the sweep turn be the commit of index 0. An entry queued by the
commit of service ``s`` in the sweep that began at turn ``c`` has been
overtaken by a later commit of ``s`` exactly when, at its pop in the sweep
of turn ``c'``:

- ``c' >= c + 2``, or
- ``c' = c + 1`` and ``s`` is below the number of services committed in
  that sweep, counting the commit in the cycle of the pop.

The queues pop in order, so the oldest entries are at the head. The fetch
keeps for the urgent and the normal queue the number of entries queued
before the last turn and before the turn before it that are still queued,
and decrements each at a pop while it is not 0. The head then lies before
no turn, before one or before two, which gives ``c' - c`` as 0, 1 or at
least 2 for a wait of any length, so no tag can wrap. The popped entry is
judged in its first cycle in stage one, where a turn in the cycle of the
pop adds one, and an entry found overtaken is dropped like one hit by a
commit. A commit after the pop is caught by the commit compares of stage
one and stage two as before. The take never waits for this check, because
an entry is taken only after a cycle in place 0 or 1.

A wait of more than a frame is counted as a fetch backlog (register 0x011,
flag 0x012 in ``doc/interface.rst``). The three queues also keep the number
of entries queued before the last frame tick and before the tick before it
that are still queued. At each tick the difference, summed over the urgent,
normal and re-read queues, is added to the count, which reads the new value
from the third core cycle after the tick. An entry queued in the cycle of a
tick or a turn counts as queued after it, and an entry popped in the cycle
of a tick still counts as waiting. Entries in stage one or two are not
counted, because the next commit of their service drops them.

The store registers its grant, which takes the grant off the paths
between the groups (see Store ports in ``doc/units.rst``). A word issued in
cycle i is granted in cycle i + 2 at the earliest, reaches ``str_valid``
in cycle i + 7 and is written into its ring slot at the end of cycle
i + 8, where the sweep also sees it in V1. That is one cycle later than
with a grant in the cycle of the request. The rate is unchanged. The
granted head keeps its place in the cycle of its pop, so the request queue
has a third place, and its push depends on the count alone. A group alone
is still granted in every cycle, and the store grants one request in
every cycle while any request may be granted. The extra cycle is a fixed
delay per read, so it does not add up over a queue. Every margin on the
way from issue to arrival still holds:

- An urgent entry is pushed two cycles after the commit in V4, and its word
  is needed by V1 of the next visit of the service, one frame (200 cycles)
  later, which is the fetch deadline. With no wait in the queues the word
  arrives 14 cycles after the commit (13 before), which leaves 183 cycles
  for the queues. A word that waits longer is missed and counted, and a
  wait of more than a frame is also counted as a fetch backlog.
- The lead of the fourth ring slot and the spread of the reads of case R2
  (120 per frame against 200 read cycles) count frames and reads per
  frame, which the extra cycle does not change.
- A read is good only when its word was written before the written end was
  read for the take. A read granted in any cycle after the cycle of a store
  write returns that write, and the grant now comes at least five cycles
  after the write (four before).

Resets
~~~~~~

Only state that must start known is reset:

- the back, on the core hold: sweep control and the valid bit of every
  pipeline stage, the post path valid bits, the post flag row valid bits, the
  count of services visited since the reset, the statistics counters'
  pending counts and turn and the zero flag of the counter word read a
  cycle ahead, the pointers of the fetch queues and of the
  event queue, the fetch's commit, stage and flight valid bits, the results
  that the packer hands to the back (overrun, packed words), the valid bits
  of the counter events and traces, and the register acknowledge;
- the count intake, on the core reset alone: the arrived flags, frames and
  numbers, and the valid bit and loop-down copy of the registered count
  (the count generation keeps its value on purpose);
- the read side, on the read reset: region ready and drained flags, the
  wait for the last drained word, the region word counts, the framer read
  controls, the descriptor and checksum holders. The packer's ``fr_data``
  register takes the flip-flops' synchronous clear for words that are not
  taken, so it has no read reset and clears at the first clock edge of a
  read reset, while the framer's read side is held by the same reset;
- the packer's write queue, on the hold and the read reset together: its
  write and read pointers, the count of words entering it, and the drain's
  word number, write enable and pending buffer change. Pushes stop with
  the hold, because the stage valid bits take it. A core reset asserts the
  hold at once and the read reset only after the framer has read the frame
  in flight, which is the last frame whose finish came before the hold, so
  the drain still writes the last words of that frame. A read reset alone
  (a tx reset) drops no word of the frame being packed;
- the front, on the loop reset: its own control and valid bits.

Table contents, pipeline payload (the sweep's frame numbers and indices,
the packer's open word and frame state, which every frame's start loads,
register read data and event payloads), ring words, the words of the
packer queue and the packer bank take no reset.
A service reads as fresh (R_s = W_s = 0, acquiring when configured) until its
first visit after the reset, which the count of visited services tells.
The commit's writes of the position, position copy and sweep tables are
gated with the hold as well, because a fresh service keeps the state and B
of its position word as configuration, and a commit valid that has not yet
seen a reset edge must not write it.

Service commands
----------------

.. list-table::
   :header-rows: 1

   * - Command
     - Effect from frame n0 (first frame of a multiframe)
   * - add s, F_nom, profile
     - state acquiring, B and F_nom set, ``I = 0``, ``F = F_nom``, acc as
       above, epoch incremented, ``R_s = W_s = A_s = 0``, so the service
       sends replacement bytes until its first container re-centers
   * - delete s
     - state idle, ``B = 0``, no bytes, epoch incremented
   * - re-rate s, F_nom, profile
     - F_nom, B and profile changed, ``I = 0``, ``F = F_nom``, acc kept,
       positions kept, holdover timeout restarted (see Holdover)
   * - share g, words
     - ``G_g`` changed

A command is taken in multiframe M, announced during M+1 and applied for frame
n0, the first frame of M+2. The loop engine applies it at its visit in loop
frame n0-3, before the filter, so the count of frame n0 is the first one to use
the new values. The engine keeps only the multiframe of n0 (bits 15 to 9) in
its command table. The command processor sends no other n0, but an n0 inside a
multiframe would take effect in the engine at the next multiframe boundary,
never before n0. Other units apply it at their own visit of the service for
their first step of frame n0. Only one command per service or group can be
pending.

A command is delivered to the core and the loop domains together. It counts
as admitted only when both domains acknowledge it. When either domain is in
reset the command is refused with a reset status. When one side resets before
its acknowledge and is not up again by position 500 of the multiframe that
took the command, the processor reports the reset status and cancels the
command on both sides with a command that restores the configuration in
force. A side in reset receives the cancel once it is up, and no other
command is sent before it has. The cancel is a delete for an add, a re-rate
to the F_nom and profile in force for a delete or a re-rate, and the share in
force for a share. It carries the n0 of the cancelled command while that
command is still pending, and then takes its place on a side that holds it,
so the command never takes effect. Once n0 has passed, the cancel carries the
first frame of the current multiframe and takes effect at once.

A side takes a cancel late when it receives it after the n0 of the cancelled
command, for example because it was held in reset past n0. The side applies
it at its next visit of the service. The command is then in force on a side
that took it from n0 up to the frame before the one that its visit computes
with the cancel, and the cancel from that frame on. The two sides apply the
cancel at their own frames:

- The loop engine reads service i of its group at loop cycle i + 1 after the
  loop tick. A cancel written before that read in loop frame L is in force
  from frame L + 3, otherwise from L + 4.
- The mapper applies it at its visit in core frame n, which packs frame
  n + 1, or at the visit in core frame n + 1 when its sweep has passed the
  service. The timestamper takes it at its next walk of the service.

A ctrl reset from SOFT_RESET bit 4 waits for the batch in hand, but one from
the board reset pin or from a loss of PLL A lock does not. It can find an
entry in flight, that is sent toward core and loop with its result and its
shadow write not yet written. The processor keeps the cancel of that entry,
its n0 and its result index in flops that a ctrl reset does not clear, from
the push until the result and the shadow write have been written. At the
reset the entry becomes a cancel owed to both sides, its result reads 4
(refused because of a reset) and STATUS bit 16 is set. The entries before it
are admitted and in the shadow, and the later ones read 0 (not processed).
The cancel goes out like any owed cancel once the sides are up and the frame
copy is back, so the command is in force on neither side once both have
taken it in time, and a side that takes it late follows the rule above.

A side in reset may hold the command, because its acknowledge can be lost
to the reset after the side has taken it, and it keeps the command through
a reset of ctrl. The cancel owed, its n0 and the sides that have not yet
acknowledged it are therefore kept through a ctrl reset, as the shadow is.
After the reset the cancel is sent to each of those sides once it is up and
the ctrl copy of the frame number has been taken again, under the n0 rule
above. The host's result of the entry (reset status) is kept as well, so
both tables end equal to what the host was told.

Service configuration (F_nom, B, profile, state and pending commands) is kept
through a reset of any single domain, so the core and loop tables always
agree.

Admission
~~~~~~~~~

With ``load_s = F_nom_s + (F_nom_s >> 12)`` (F_nom plus 244 ppm), an add or
re-rate in group g and a share change are admitted only when, after the
change and after every command already pending, taking the smaller of the
current and pending share and the larger of the current and pending load of
each service,

``sum over active s in g of load_s + M_carry * 2^28 <= 8 G_g * 2^28``

where ``M_carry`` = 4 bytes covers coincident carries. The margin applies
only to a group with at least one active service, so an empty group may have
a share of 0. F_nom must lie between 2^26 (0.25 bytes per frame) and
12.5 x 2^28 (50 Mb/s), and any other value is refused as invalid. A refused
command leaves every table unchanged and reports its status.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously, and the host can assert each one alone.

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect of a reset of this domain alone
   * - rx
     - frame lock lost, every active or acquiring service to holdover,
       rx-to-core FIFO flushed on both sides; egress continues
   * - core
     - every non-idle service goes to acquiring and its epoch to 0; after the
       reset the store pool writes every word with a check pattern that
       decodes as uncorrectable (16384 cycles), and no core port accepts a
       transfer until that ends; frames sent meanwhile carry the
       frame-not-valid flag. The validity of a word after the reset follows
       from the positions (see Mapper structure), so it does not depend on
       the clear
   * - loop
     - ``F = F_nom``, ``I = 0``, ``acc = bitrev7(i) * 2^21``, pending events
       dropped; while no counts arrive for a frame the mapper sends code 0
       (``C = B - 1``) for every non-idle service, which never exceeds the
       share
   * - tx
     - egress lanes send zeros, the frame tick stops, every active service
       goes to holdover; core and loop hold their frame numbers and the
       egress frame counter resumes from where it stopped
   * - ctrl
     - registers return to defaults; the command processor's shadow tables,
       results and any cancel still owed are kept, no admitted command is
       lost because delivery happens at admission, and an owed cancel is sent
       after the reset

Service configuration (F_nom, B, profile, shares and pending commands, and
whether a service is idle) is kept through every reset of a single domain.
The dynamic state (acquiring, active or holdover) is not configuration.

A FIFO between two domains is flushed when either side resets, and both sides
see the flush. No port accepts a transfer while the logic behind it is in
reset.

Reset frames
~~~~~~~~~~~~

A reset reaches the streams at frame boundaries, so that the model can follow
it from two events, the frame ``nb`` of its begin and ``ne`` of its end.

.. list-table::
   :header-rows: 1

   * - Domain
     - Frames affected
   * - loop
     - State is cleared after the visit of loop frame nb-3. Loop frames nb-2
       to ne-4 make no visit and their events are dropped. The visit of ne-3
       runs the filter and the modulator but fixes no count. Frames nb to
       ne-1 carry code 0 (``C = B - 1``) for every non-idle service, or code
       1 with no bytes where B is 0. A frame whose counts reached the mapper
       only in part counts as a frame without counts.
   * - core
     - Core frame nb-1 is the first without a mapper visit. The store clear
       starts at the release of the core reset, in core frame ne-2, and
       lasts 16,384 core cycles. The units that move traffic wait for it and
       for the tick of core frame ne+80, so they resume in that frame
       wherever the release fell, and the mapper visits again from core
       frame ne+81. Frames nb to ne+81
       carry the frame-not-valid flag, and releases of core frames nb-1 to
       ne+80 are dropped. The host and the counters wait for the clear
       alone.
   * - tx
     - Frames nb to ne-1 are not sent. A reset from SOFT_RESET bit 3 waits
       for the start of a frame on the lanes. That frame is nb, its tick is
       the last before the reset, and the lanes carry zeros in its place, so
       frame nb-1 is sent whole and no frame is cut. The request is kept
       until that frame start, so a bit cleared before it still resets tx.
       The reset asserts 16
       tx_sclk cycles into frame nb, at most one frame and 20 tx_sclk cycles
       after the bit is set, or at once when no frame has started on the
       lanes since the last tx reset. The first tick after a tx reset comes
       16 tx_sclk cycles after its release, but never less than a frame
       (300 tx_sclk cycles) after the tick before the reset. A short reset
       therefore leaves ne on the frame grid of nb, and the loop engines
       always have a whole frame for their scan. A loss of PLL A lock, and the board reset, reset
       tx at once, so the frame in flight is cut where it stands and the
       lanes carry zeros for the rest of it. The frame tick stops, so 255 core
       cycles after the last tick the timestamper puts every active service
       into holdover and posts a holdover entry for each. The mapper passes
       the entries on at its first visits after the tick resumes, and the
       loop engine takes them at loop frame ne+1.
       These entries are recorded events (see Verification method), and no
       other holdover follows from the reset itself. The far end keeps its
       lane alignment through the zeros on the lanes and takes frame ne as
       soon as its lane markers and header CRC check, so no frame after ne-1
       is lost.
   * - rx
     - rx_locked is low from core frame nb-1, and every service that is not
       idle at frame nb enters holdover at loop frame nb. A service whose add
       takes effect after frame nb stays acquiring.

The holdover of an rx reset is newer than every release before it and older
than every release after it. The holdover entries of a tx reset are ordered
with the releases as they leave the mapper, like every other event.

Clock monitors and counters
---------------------------

The ctrl domain counts each of rx_sclk, core, loop and tx_sclk over 1024 ref
cycles and flags a clock as lost when the count is outside +-1% of nominal.

Per-service counters (32 bits, wrapping) are held in the core domain: accepted
containers, lost containers, stale or duplicate drops, overflow drops,
re-centers, replaced bytes and holdovers. A re-centering container counts as
a re-center only, not as accepted. The holdover counter counts an entry into
holdover from the active state only. Per-port counters: HEC errors, type
errors, alignment errors, unknown CIDs, wait-word CRC errors. Store
counters: reads with one bit corrected and reads with two bad bits.

A core reset keeps the per-service counters, except for the few events still
queued in the counter unit at the reset. It clears the per-port counters and
each group's counts of idle and held drops.

A host read of a per-service counter is complete 6 core cycles after its
select write reaches the counter unit. The read uses the timestamper input of
its group, and for replaced bytes (id 5) also the mapper input, which holds
no other count. On each input it uses, the read takes the next pipeline slot
ahead of the queued events, and it needs one cycle for the request, three for
the read stages and one each for the result and the sum.

Every entry of an input's pipeline uses both ports of the input's counter
RAM, one to read the count and one to write it back. In a cycle with an event
there is no RAM access left for a read, so the read displaces that event
into the input's 32-entry queue, where it stays until the input's next cycle
without an event. The queue is full after 31 reads that use the input during
one unbroken run of events, and a further read waits for the first cycle
without an event on that input. The general bound is therefore 6 core cycles from the later of
the select write and that cycle on each full input of the read. No design
within the unit's memories avoids the wait. A slot or port of the read's own
needs a second copy of the counters (12 more DP16KD), and without one a
displaced event can only leave the queue in an idle cycle.

In the converter the queue never fills, so the 6-cycle bound holds:

- Select writes reach the unit at least 150 core cycles apart. A write
  transaction needs 14 SCK cycles at 10 MHz plus the CS_N margins, and the
  next transaction waits for its access. 31 reads therefore span at least
  4,500 core cycles.
- A mapper input carries at most the 128 visits of one sweep in a row, and
  the next sweep starts at a later tick, after the 141 cycles of this one.
- A timestamper input carries one decision and one lost count per container
  and one holdover event per service that leaves the active state, which it
  can do again only after an accepted container. At the line's 9 containers
  per ingress frame (199.98 core cycles) that is at most
  128 + 3 x 212 = 764 events in 4,500 core cycles.

Every input is thus idle in most cycles between two reads, so each displaced
event leaves the queue long before 31 reads can arrive.

Register access to other domains
--------------------------------

A register access from ctrl to another domain crosses by a four-phase
handshake. An access that is not acknowledged within 256 ctrl cycles, or
whose target domain is in reset, ends with an error status and no effect is
guaranteed. Both ends of the handshake are returned to idle before the next
access to that domain starts. The request and acknowledge carry a sequence
bit, so a late acknowledge is never taken for the next access, and the target
end of a domain's bridge is held in reset while that domain's clock is
flagged lost, so a request caught by a stopping clock is never carried out
when the clock returns.

Sizes and margins
-----------------

Rates and counts
~~~~~~~~~~~~~~~~

Service rates run from 1.5 to 50 Mb/s, which is 0.375 to 12.5 bytes per
frame. A 1.5 Mb/s service completes a container every 320 frames and a
50 Mb/s service every 9.6 frames. ``B`` is 0 at 1.5 Mb/s (counts of 0 or 1)
and 13 at 50 Mb/s (counts of 12 to 14, and 15 after a deferral).

Bus capacities
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Demand
     - Capacity
     - Load
   * - ingress payload
     - 4.0 Gb/s at +100 ppm, ingress clock at -100 ppm
     - 9 x 120 bytes per 2 us of ingress clock, 4.32 Gb/s
     - 92.6%
   * - store writes
     - 9 x 15 = 135 words per ingress frame
     - 199.98 core cycles per ingress frame at +100 ppm
     - 67.5%
   * - store reads
     - 1000 bytes per frame, 125 words, plus early re-reads
     - 200 core cycles
     - 62.5% before re-reads
   * - egress payload
     - 1000 bytes per frame
     - 1056 bytes in four shares
     - 94.7%
   * - loop engine
     - 128 visits plus the pipeline
     - 160 loop cycles
     -
   * - mapper sweep
     - 128 services plus the pipeline
     - 200 core cycles
     -

Release delay
~~~~~~~~~~~~~

A slot lasts 64/3 = 21.33 core cycles. With ``DMAX`` = 40 slots, the delay
table runs from ``DLY[40] = 0`` to ``DLY[0] = 853`` core cycles (4.27 frames),
so a release falls at most 6 core frames after its arrival and R_s moves at
most five times in between. Because every
container is released a fixed 853 cycles after it was ready in the line
framer, the sampled fill does not depend on the queueing delay, which at 92.6%
load and freely drifting phases is regularly tens of slots.

A wait beyond DMAX is not compensated. The release is late by the excess, and
the sampled fill falls by the bytes that the service sends meanwhile, which is
``r x 16/150`` bytes per slot for a rate of r bytes per frame. No byte is
replaced while the late fill stays at or above the lowest safe fill
``120 + C_max`` of the page budget, so a service whose fill was inside the band
absorbs an excess of the margin below the band divided by the fill per slot.
The highest rate of each loop profile's band is the worst case of that band.

.. list-table::
   :header-rows: 1

   * - Rate, Mb/s
     - B
     - C_max
     - Margin below the band, bytes
     - Fill per slot, bytes
     - Excess absorbed, slots
     - Largest wait, slots
   * - 1.50
     - 0
     - 1
     - 27
     - 0.040
     - 675
     - 715
   * - 2.33
     - 1
     - 3
     - 25
     - 0.062
     - 402
     - 442
   * - 3.60
     - 1
     - 3
     - 25
     - 0.096
     - 260
     - 300
   * - 5.59
     - 1
     - 3
     - 25
     - 0.149
     - 167
     - 207
   * - 8.66
     - 2
     - 4
     - 24
     - 0.231
     - 103
     - 143
   * - 13.42
     - 3
     - 5
     - 23
     - 0.358
     - 64
     - 104
   * - 20.81
     - 5
     - 7
     - 21
     - 0.555
     - 37
     - 77
   * - 32.26
     - 8
     - 10
     - 18
     - 0.860
     - 20
     - 60
   * - 50.00
     - 13
     - 15
     - 13
     - 1.333
     - 9
     - 49

C_max is B + 2, or 1 where B is 0, and the margin is ``S - 16 - 120 - C_max``
with S = 164. A wait word saturated at 63 makes no difference, because every
wait of DMAX or more is released at once. A container that waits x slots
beyond what its rate absorbs loses at most ``min(120, x r 16/150)`` of its
bytes, at the F of the clamp's upper edge, and a container that the
acceptance drops for overflow loses its 120 bytes. These two terms bound the
replaced bytes of a meeting of phases.

Page budget
~~~~~~~~~~~

The page must hold, at any time, the unsent bytes from ``R_s`` up to the end
of the newest arrived container. Two limits follow.

- Underflow. The bytes of frame m+1 are packed in core frame m. In the worst
  case the next container arrives in its own release frame, so at that
  release the fill must still cover it and one frame's count:
  ``fill >= 120 + C_max``. At 50 Mb/s that is 135 bytes.
- Overflow. A container that waited 0 slots arrives up to 5 frames before its
  release, when R_s was up to ``5 x C_max`` lower, and it must fit the page
  at arrival: ``fill + 5 x C_max <= 256``. At 50 Mb/s that is
  ``fill <= 191`` with ``C_max`` = 13 on average.

With the band of the requirements, ``S - 16 >= 135`` and ``S + 16 <= 191``,
so S lies between 151 and 175. We take ``S`` = 164, which leaves about 13
bytes on both sides at 50 Mb/s.

.. list-table::
   :header-rows: 1

   * - Item, bytes
     - 1.5 Mb/s
     - 50 Mb/s
   * - container
     - 120
     - 120
   * - count per frame, largest
     - 1
     - 15
   * - fill step from frame quantization of R_s
     - 1
     - 12.5
   * - R_s advance between arrival and release, largest
     - 2
     - 65
   * - lowest safe fill at release
     - 121
     - 135
   * - highest safe fill at release
     - 254
     - 191
   * - band at S = 164
     - 148 to 180
     - 148 to 180
   * - margin below and above the band
     - 27, 74
     - 13, 11

The frame quantization of R_s alone spreads the sampled fill by one count,
about +-6 bytes at 50 Mb/s, and the modulator and the loop's own wander add
to it. Waits beyond ``DMAX`` are released late and lower the sampled fill by
1.33 bytes per slot at 50 Mb/s, which the margins absorb up to about 9 slots.

Verification method
-------------------

The testbench compares every sub-slot stream with the model bit for bit. The
arrival side of the RTL is asynchronous to the model, so the testbench records
the RTL's decisions at the points where the clocks meet and posts them to the
model as events:

- each release (service, TS, release frame m, fill) and the loop frame L in
  which the loop engine used it;
- each holdover entry and the loop frame that took it;
- each release without a sample;
- each domain reset and the frame at which it began and ended, and each
  setpoint change;
- each word that the mapper found not valid at the frame that packed it.

The events are the RTL's decisions and the model takes them as given. For
example, a release that the mapper cancelled for a holdover reaches the model
as a release without a sample. The model then computes every count, code and
byte. The testbench checks each
recorded event against the stimulus: the fill of a release must equal
``TS + 120 - R_s(m)`` of the model, L must be m, m+1 or m+2, a re-center must
follow an acceptance rule, and a word reported not valid must be one the model
sees as not written, or written in the same core frame as its packing.

Model files
-----------

The bit-exact model reads and writes plain text files, one record per line,
with ``#`` starting a comment. Numbers are decimal unless prefixed with
``0x``.

.. list-table:: Configuration file
   :header-rows: 1

   * - Record
     - Meaning
   * - ``setpoint S``
     - setpoint in bytes
   * - ``share g words``
     - group share
   * - ``profile p kp ki timeout``
     - loop profile, timeout in frames
   * - ``service s fnom profile seed``
     - service active from frame 0, payload seed

.. list-table:: Event file
   :header-rows: 1

   * - Record
     - Meaning
   * - ``L sample s ts m fill a``
     - release of a container that arrived in core frame a, released in core
       frame m, sample used in loop frame L
   * - ``L recenter s ts m a``
     - re-centering release in core frame m, used in loop frame L
   * - ``m release s ts a``
     - release without a sample (wait word lost) in core frame m
   * - ``L holdover s``
     - holdover entry at loop frame L
   * - ``n add s fnom profile seed``
     - command in force from frame n
   * - ``n delete s``
     - command in force from frame n
   * - ``n rerate s fnom profile``
     - command in force from frame n
   * - ``n share g words``
     - command in force from frame n
   * - ``n replace s p``
     - the word holding position p of frame n was read as not valid
   * - ``n reset domain edge``
     - the reset of domain (rx, core, loop, tx) begins (edge 1) or ends
       (edge 0) before the step for frame n
   * - ``n setpoint S``
     - setpoint in force from frame n

.. list-table:: Sub-slot stream file
   :header-rows: 1

   * - Record
     - Meaning
   * - ``n s code count bytes``
     - frame, service, JC code, C_s and the bytes as hex, empty when none

The payload byte at position p of a service with seed ``q`` is
``pattern(q, p)``:

.. code-block:: text

   h = ((q ^ p) * 0x9E3779B1) mod 2^32
   h = h ^ (h >> 15)
   pattern = h >> 24
