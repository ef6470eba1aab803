Unit boundaries
===============

These are the buses between the units of ``converter_top``. Widths and
behaviour are fixed here so that every unit can be written and tested alone.
Every signal is active high unless its name ends in ``_n``. Every reset is
active high, asserted asynchronously and released synchronously in the
domain it belongs to. Constants are in ``rtl/fgotn_pkg.sv``.

Resets
------

Each domain reset has one root synchronizer and a leaf (``reset_leaf``)
beside every group of its loads, so no reset needs a global line and no
reset net crosses the die. The root is a two-stage synchronizer of the
domain's asynchronous request. A leaf is one flop, set at once by the
request and released by the root in the next cycle. Every leaf of a root
therefore leaves reset in the same cycle, three cycles after the request is
released, and only the root sees that release as an asynchronous edge.
Leaves start in reset at configuration.

.. list-table::
   :header-rows: 1

   * - Reset
     - Root
     - Leaves
   * - rx
     - ``clock_reset``
     - ``lvds_rx``, the rx side of the host bridge
   * - core
     - ``clock_reset``
     - store pool and frame timer (``core_rst``), the core side of
       ``lvds_rx``, the framer
   * - core hold
     - none, ``hold_request`` and ``traffic_request`` are synchronous
     - each engine group and the delineation (``traffic_request``), the
       counters and the host (``hold_request``)
   * - read reset
     - ``egress_framer``
     - the framer's read side, each mapper
   * - loop
     - ``clock_reset``
     - each engine group, the frame timer (``loop_rst``), the host
   * - tx
     - ``clock_reset``
     - the frame timer and ``lvds_tx`` (``tx_rst``), the framer, the host
   * - ctrl
     - ``clock_reset``
     - none, the ctrl domain is the host alone

The hold leaves are set by the core request and take their root through
three flops, so they release three core cycles after it. ``hold_request`` is
``core_rst | ~store_ready`` and falls when the store is clear.
``traffic_request`` also waits for the 82nd core tick since the release, and
the framer's frame validity takes the same condition. The testbench watches the leaves that carry the names of the
domain resets.

Only control state starts from the reset: state machines, valid flags,
pointers, counters read by the host and the register acknowledges. Data
and pipeline payload behind a valid flag, and table contents, take no
reset. A payload register that is rewritten every cycle from reset state
(for example the zeroed outputs of the delineators) holds the same value at
the release, because a reset lasts at least three clock cycles of its
domain.

Conventions
-----------

- A valid/ready pair transfers on a cycle where both are high.
- A pulse is high for exactly one cycle of its domain.
- ``trc_*`` ports are observation outputs for the testbench. The top level
  leaves them open and synthesis removes them.
- A table that two units share is written by one unit and read by the other.
  Where a write and a read of one entry can meet, the reader may see either
  the old or the new value, and the specification says why either is safe.

Frame ticks
-----------

``egress_framer`` owns the egress frame counter in the tx domain and sends a
toggle at every frame start. ``clock_reset`` is not involved.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - ``core_tick``, ``core_frame[15:0]``
     - core
     - pulse at the start of core frame m, and m, from ``frame_tick_sync``
   * - ``loop_tick``, ``loop_frame[15:0]``
     - loop
     - pulse at the start of loop frame L, and L

The frame number sent with a tick is the egress frame that the tx side starts.
Core frame m therefore ends when egress frame m+1 starts.

Register buses
--------------

``host_interface`` reaches every domain through one bridge per domain. Each
unit has a register port in its own domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction at the unit
   * - ``reg_req``
     - 1
     - in, pulse
   * - ``reg_we``
     - 1
     - in
   * - ``reg_addr``
     - 10
     - in, word address inside the unit
   * - ``reg_wdata``
     - 32
     - in
   * - ``reg_ack``
     - 1
     - out, pulse, 1 to 4 cycles after ``reg_req``
   * - ``reg_rdata``
     - 32
     - out, valid with ``reg_ack``

The bridge holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` from
``reg_req`` until the next request, so a unit may register them before it
decodes them. ``lvds_rx`` does so and acknowledges four cycles after the
request. Each engine group registers the core request, its select, we,
address and data once more before its timestamper and mapper see them, so
that every group decodes its own copy. The core returns take one register
per engine group and one more beside the bridge, so the core bridge sees
the acknowledge of a timestamper or a mapper three cycles after the unit's
own latency and that of any other core unit one cycle after. With the
units' four cycles that is at most seven, well inside the bridge's watchdog
of 15 domain cycles. The returns of the other
domains reach their bridges directly.

Service commands
----------------

``host_interface`` checks admission and sends each admitted command to the
core and loop domains as a message. A unit stores the message in the service's
pending entry and applies it at its own visit of the service for frame ``n0``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cmd_valid``
     - 1
     - pulse
   * - ``cmd_op``
     - 2
     - 0 add, 1 delete, 2 re-rate, 3 share
   * - ``cmd_service``
     - 9
     - service, or group in bits 1 to 0 for a share
   * - ``cmd_fnom``
     - 32
     - F_nom (Q4.28), or share in words for a share
   * - ``cmd_profile``
     - 3
     - loop profile
   * - ``cmd_frame``
     - 16
     - n0

Ingress path
------------

``lvds_rx`` delivers words in the core domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rxw_valid``
     - 1
     - one frame word
   * - ``rxw_data``
     - 64
     - word, logical lane k in bits 8k+7 to 8k
   * - ``rxw_index``
     - 8
     - word number 0 to 149
   * - ``rx_locked``
     - 1
     - frame lock, synchronized to core; low while rx is in reset

``container_delineator`` (two instances and the merge, in module
``ingress_delineation``) delivers good containers in slot order. The two
instances share one CID table in ``ingress_delineation``. Its port B looks up
the header of either slot parity, which never meet because one word arrives
per cycle, and port A takes the host writes and reads.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ct_valid``
     - 1
     - one beat
   * - ``ct_first``
     - 1
     - header beat; ``ct_service``, ``ct_ts`` and ``ct_wait`` are valid
   * - ``ct_data``
     - 64
     - payload word on beats 1 to 15
   * - ``ct_service``
     - 9
     - service from the CID table
   * - ``ct_ts``
     - 32
     - source timestamp
   * - ``ct_wait``
     - 6
     - wait in slots
   * - ``ct_wait_bad``
     - 1
     - the wait word of this container's frame failed its CRC

A container is always 16 beats, header first, and beats of two containers
never interleave. Beats may have gaps. Every timestamper sees the stream and
acts only on its own group (``ct_service[8:7]``).

Store ports
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stw_en``
     - 1
     - write
   * - ``stw_addr``
     - 14
     - ``{service, word}``
   * - ``stw_data``
     - 64
     - data; the pool adds the check bits
   * - ``str_req``
     - 4
     - a read request waits at the head of the mapper's request queue
   * - ``str_more``
     - 4
     - a second read request waits behind the head
   * - ``str_gnt``
     - 4
     - grant per mapper from a register, shown one cycle after the
       arbitration, in which cycle the mapper pops its head
   * - ``str_addr``
     - 4 x 14
     - read address per mapper (the head), taken in the cycle of the grant
   * - ``str_valid``
     - 1
     - read data valid, ``STORE_READ_LATENCY`` (5) cycles after the grant,
       to every mapper, from a register
   * - ``store_ready``
     - 1
     - low from reset until the clear after reset has written every word
   * - ``str_data``
     - 64
     - corrected data
   * - ``str_bad``
     - 1
     - uncorrectable

The four timestampers never write at once because the container stream is
sequential. The top ORs their write ports. While ``store_ready`` is low the
top holds the delineation, the timestampers, the mapper backs and the
counters in reset, so no core port takes a transfer before the store is
clear. The hold is asserted with the core reset and stays until the store is
clear, so it is the whole reset of the mapper back. The count intake of each
mapper back is reset by the read reset alone (see Mapper to framer), so
that the counts of the first frames after the store clear, which the loop
domain sends meanwhile, are kept. The framer is not held, so it keeps its
shares and sends frames with the frame-not-valid flag.

The read port arbitrates between the mappers in rotating priority, one
grant per cycle, and registers the grant. A mapper holds every request
until it is granted and pops its head in the cycle that shows the grant.
In that cycle the arbiter counts the granted mapper as requesting only
when ``str_more`` is set, because its head is leaving, so one request is
never granted twice and a mapper with two or more requests waiting can be
granted in every cycle. The address is taken from the granted mapper in
the cycle of the grant, when its head is the granted request. Each path
from a mapper through the arbiter therefore ends in a register of the
store, and each path from the grant ends in the mapper.

Timestamper to mapper
---------------------

Each group's timestamper and mapper share three paths, and the mapper also
sees the timestamper's store writes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``rpos_addr``
     - 7
     - ts to map
     - R_s read address
   * - ``rpos_data``
     - 32
     - map to ts
     - R_s, one cycle later
   * - ``rel_valid``
     - 1
     - ts to map
     - post a release or holdover
   * - ``rel_kind``
     - 2
     - ts to map
     - 0 release, 1 re-centering release, 2 holdover, 3 release without a
       sample (wait word lost, due at once)
   * - ``rel_index``
     - 7
     - ts to map
     -
   * - ``rel_ts``
     - 32
     - ts to map
     -
   * - ``rel_frame``
     - 16
     - ts to map
     - m_rel
   * - ``epoch_we``, ``epoch_index``, ``epoch_value``
     - 1, 7, 4
     - ts out
     - the timestamper's epoch; no unit takes it
   * - ``stw_en``, ``stw_addr``
     - 1, 14
     - ts to map
     - the store write of this group, as on the store port
   * - ``stw_lap``
     - 5
     - ts to map
     - position bits 12 to 8 of that write

The mapper sets the written end of a service from each store write of its
timestamper (see the specification, Mapper structure). The timestamper
writes the words of a container in position order.

Mapper to loop engine (core to loop)
------------------------------------

The mapper sends each release and holdover to its loop engine through an
asynchronous FIFO inside ``loop_engine``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ev_valid``, ``ev_ready``
     - 1, 1
     - core domain
   * - ``ev_kind``
     - 2
     - 0 sample, 1 re-center sample (e = 0), 2 holdover
   * - ``ev_index``
     - 7
     -
   * - ``ev_error``
     - 32
     - e, already saturated
   * - ``ev_frame``
     - 16
     - release frame m; the loop engine drops an event whose visit comes
       more than two loop frames after m

Loop engine to mapper front (loop domain)
-----------------------------------------

The loop engine emits one visit per active or idle service per loop frame,
in index order, after its filter step.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``vis_valid``
     - 1
     -
   * - ``vis_index``
     - 7
     -
   * - ``vis_frame``
     - 16
     - L
   * - ``vis_freq``
     - 32
     - F after this visit
   * - ``vis_base``
     - 5
     - B for frame L+3
   * - ``vis_active``
     - 1
     - service sends bytes in frame L+3
   * - ``vis_add``
     - 1
     - the add of this service took effect at this visit

The mapper front fixes the count of frame L+2 and computes the wanted count of
frame L+3 at each visit.

Mapper to framer (core)
-----------------------

Each mapper holds a double-buffered region per frame: JC words 0 to 3 (the
group's 128 codes, service ``i`` in bits ``2(i&31)+1`` to ``2(i&31)`` of word
``i >> 5``) and the segment words from 4 on. The framer reads region
``n & 1`` while the mapper packs the other one.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fr_addr``
     - 8
     - word in the region
   * - ``fr_buf``
     - 1
     - ``n & 1``
   * - ``fr_data``
     - 64
     - two cycles after the address
   * - ``desc_index``, ``desc_data``
     - 7, 16
     - service descriptor of service ``n & 127`` of the group, one cycle
       later; the framer always asks for that service in frame ``n``, and
       the mapper keeps no other descriptor
   * - ``bsum``
     - 7
     - sum modulo 128 of B_cur of the group's services in force for the frame
       in region ``fr_buf``
   * - ``read_rst_root``, ``read_rst_req``
     - 1, 1
     - framer outputs, the root of the read reset and its request, from
       which the top level builds a leaf for each mapper's ``core_rst``

The frame that the framer reads when a core reset comes was packed before
the reset, so it is sent whole. The framer therefore holds off its own read
side and the mappers' read side until that frame has left. The read reset
is requested when a core reset is pending and the last word of the frame
was written to the tx FIFO 64 core cycles before, which leaves tx the time
to take the 32 words of the FIFO out at one word per 4/3 core cycles. The
request also asserts at once while tx is in reset and a core reset is
pending. It feeds a root in the framer and a leaf in the framer and in each
group, like the domain resets. No reset feeds back into the request,
because the drain flags are cleared synchronously by a flop that the read
reset sets. The read reset is released three core cycles after the core
reset, and a core reset that ends before the frame has left is still
followed by a read reset of at least three cycles.

Under ``read_rst`` are the framer's issue, header and queue logic, the write
side of the tx FIFO, and in each mapper the region flags, the region read
registers, the descriptor and checksum holders and the count intake. The
framer's counters and register port stay on the core reset. During the wait
the mapper backs are held and write nothing that the framer reads, and no
frame starts because the core tick is held low by the core reset.

While tx is in reset the framer also drops the frame it is building and
empties its queue, because the tx FIFO is flushed on both sides and a cut
frame must not reach tx after the reset.

Observation
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Ports
     - Event
   * - ``loop_engine``
     - ``trc_valid``, ``trc_kind``, ``trc_index``, ``trc_error``,
       ``trc_rel_frame``, ``trc_loop_frame``
     - an event is consumed at a visit; ``trc_error`` is e saturated to
       16 bits, as the filter uses it
   * - ``justification_mapper``
     - ``trc_rep_valid``, ``trc_rep_index``, ``trc_rep_pos``,
       ``trc_rep_frame``
     - a word read as not valid at its packing
   * - ``arrival_timestamper``
     - ``trc_acc_valid``, ``trc_acc_index``, ``trc_acc_ts``,
       ``trc_acc_action``, ``trc_acc_fill``
     - an acceptance decision

The mapper's replacement trace has a queue of its own and exists in
simulation only. Synthesis leaves it out, because the top level does not
connect the observation ports.

Counter events
--------------

Each timestamper and each mapper reports per-service events to
``service_counters`` in the core domain. The counters unit accepts one event
per cycle on every input. A mapper reports only replaced bytes (id 5), so its
input holds one counter per service and counts any other id there as
ignored, like id 7.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cnt_valid``
     - 1
     - pulse
   * - ``cnt_service``
     - 9
     -
   * - ``cnt_id``
     - 3
     - 0 accepted, 1 lost, 2 stale, 3 overflow, 4 re-center, 5 replaced
       bytes, 6 holdover
   * - ``cnt_amount``
     - 8
     - increment

Register map
------------

The host reaches a unit through the bridge of the unit's domain. Bits 15 to
10 of a host address select the unit and bits 9 to 0 are the unit's own
``reg_addr``.

.. list-table::
   :header-rows: 1

   * - Base
     - Unit
     - Domain
   * - 0x0000
     - ``host_interface``
     - ctrl
   * - 0x1000
     - ``lvds_rx``
     - rx
   * - 0x2000
     - ``ingress_delineation``
     - core
   * - 0x2400
     - ``store_pool``
     - core
   * - 0x2800
     - ``service_counters``
     - core
   * - 0x2C00
     - ``egress_framer``
     - core
   * - 0x3000 + 0x400 g
     - ``arrival_timestamper`` g
     - core
   * - 0x4000 + 0x400 g
     - ``justification_mapper`` g, core side
     - core
   * - 0x5000 + 0x400 g
     - ``loop_engine`` g
     - loop
   * - 0x6000 + 0x400 g
     - ``justification_mapper`` g, loop side
     - loop
   * - 0x7000
     - ``lvds_tx``
     - tx
