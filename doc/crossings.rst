Clock crossings
===============

The design has six clock domains (rx_sclk, tx_sclk, core, loop, ctrl and
ref), listed with their sources in ``doc/clocks_resets.rst``. core, ctrl and
tx_sclk all come from PLL A, but we treat every pair of domains as
asynchronous, so no path relies on a phase relation between them. Every
crossing goes through ``sync_bits``, ``reset_sync``, ``reset_leaf``,
``pulse_sync``, ``async_fifo`` or ``async_fifo_ahead``, or is a bundle read
under a handshake built from them. The only other flop that takes a signal
of another domain is the reset flag of each bridge, which the domain reset
sets asynchronously.

The list below is of the RTL in this tree, with the reset leaves near their
loads. Instance paths are relative to ``converter_top``. The routed check at
the end reads the SDF of a routed netlist and holds each crossing to its own
bound. Its last run was on the committed seed 4 of the release RTL
(465be93's netlist, release run 6 of ``runs/release-1.0.md``), with 0 of
1,111 inputs failed.

Primitives
----------

.. list-table::
   :header-rows: 1

   * - Primitive
     - Stages
     - What it needs
   * - ``sync_bits``
     - 2 flops in the destination
     - A single bit, or bits that are read only after a handshake or an
       agreement check. Each bit resolves on its own, so a changing word can
       be seen mixed for one cycle.
   * - ``reset_sync``
     - 3 flops (6 where given)
     - Assertion is asynchronous and release takes the stated number of
       destination edges. The request must be a flop output or an OR of flop
       outputs.
   * - ``reset_leaf``
     - 2 or 3 flops
     - Set by the domain's request at once and released from the domain's
       root, so it is a destination-domain path on release.
   * - ``pulse_sync``
     - toggle, 2 flops, 1 edge flop
     - Events at least 3 destination cycles apart. The held word is taken
       at the third destination edge after the toggle reaches the
       synchronizer, so the word path may exceed the toggle path by at most
       2 destination periods. The source toggle changes only with an event, so a source
       reset must not clear a toggle that is high, or the destination masks
       the event (see Faults).
   * - ``async_fifo``, ``async_fifo_ahead``
     - Gray pointers through ``sync_bits``, flush flags through ``sync_bits``
     - Skew between the bits of a pointer below one destination period. The
       word is first used at the fourth destination edge after the pointer
       reaches the synchronizer, so the word path may exceed the pointer path
       by up to 3 destination periods. Either reset flushes both sides. The
       read side runs on through a reset of the write side, so that flush
       must reach it within one read period, before the cleared pointer has
       passed the two synchronizer flops. The write side only has to clear
       its pointers while the read side is still held in reset, so the flush
       of a read reset must reach it within the shortest read reset less
       one write period.

Crossings
---------

Periods used below: rx_sclk and tx_sclk 6.67 ns, core 10 ns, loop 12.5 ns,
ctrl 20 ns, ref 40 ns.

Resets and clock control
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - pin, ref
     - ``u_clock_reset.u_ref_rst``
     - ``host_reset_n``
     - ``reset_sync``, 3
     - none on assertion, release by 3 ref flops
   * - PLL, ref
     - ``u_clock_reset.u_lock_sync``
     - LOCK of PLL A and B
     - ``sync_bits``, 2, then 256 ref cycles high before use
     - none, a level
   * - ref and ctrl, core
     - ``u_clock_reset.u_core_rst``, leaves ``u_core_rst``,
       ``u_rx_core_rst``, ``u_framer_core_rst``, hold leaves
       ``u_delineation_hold``, ``u_counters_hold``, ``u_host_hold``,
       ``g_group[g].u_core_hold``
     - ``core_rst_req``: board reset, PLL A lock, SOFT_RESET bit 1
     - root ``reset_sync`` 2, leaf 1 (hold leaves 3 from ``hold_request`` or
       ``traffic_request``)
     - the request reaches the root and every leaf within one core period,
       so no two loads enter reset more than one cycle apart (see Reset
       assertion)
   * - ref and ctrl, loop
     - ``u_clock_reset.u_loop_rst``, leaves ``u_loop_rst``,
       ``u_host_loop_rst``, ``g_group[g].u_loop_rst``
     - ``loop_rst_req``: board reset, PLL B lock, SOFT_RESET bit 2
     - root 2, leaf 1
     - as core, one loop period
   * - ref, tx_sclk
     - ``u_clock_reset.u_tx_rst``, leaves ``u_tx_rst``,
       ``u_framer_tx_rst``, ``u_host_tx_rst``, ``u_pins_tx_rst``,
       ``u_lvds_tx.g_pin_rst[p].u_leaf``
     - ``tx_rst_req``: board reset, tx edge clock not ready, and the tx_sclk
       flop ``u_lvds_tx.u_serializer.soft_due``
     - root 2, leaf 1
     - the request reaches every leaf within two tx_sclk periods (13.33 ns),
       so every load is released in the same cycle (see Reset assertion)
   * - ctrl, tx_sclk
     - ``u_lvds_tx.u_serializer.u_soft_sync``
     - SOFT_RESET bit 3, taken at the next start of a frame on the lanes,
       where ``soft_due`` passes it on 16 cycles later
     - ``sync_bits``, 2
     - none, a level
   * - ref and ctrl, rx_sclk
     - ``u_clock_reset.u_rx_rst``, leaves ``u_rx_rst``, ``u_host_rx_rst``,
       ``u_lvds_rx.g_lane_rst[p].u_leaf``, ``u_lvds_rx.u_fifo_rst``
     - ``rx_rst_req``: board reset, rx edge clock not ready, SOFT_RESET bit 0
     - root 2, leaf 1
     - as tx, two rx_sclk periods (13.33 ns)
   * - ref, ctrl
     - ``u_clock_reset.u_ctrl_rst``
     - board reset, PLL A lock, the 16-cycle ctrl hold
     - ``reset_sync``, 3
     - one ctrl period
   * - ctrl, ref
     - ``u_clock_reset.u_soft_ctrl_sync``
     - SOFT_RESET bit 4 gated by CS_N high and by the command processor
       not busy, registered in ctrl (``u_host.soft_rst_ctrl``)
     - ``sync_bits``, 2, rising edge starts the 16-cycle hold
     - none, the bit stays set until the ctrl reset clears it
   * - ctrl, ref
     - ``u_clock_reset.u_ctrl_rst_sync``, ``u_clock_reset.u_present_sync``
     - ctrl reset level, rx clock present (``clock_ok[0]``)
     - ``sync_bits``, 2 each, freeze of 4096 ref cycles
     - the reset must reach ref no later than the drop of presence that it
       causes. Both follow the ref flop that asserts the ctrl reset, so the
       chain from that flop through ``ctrl_rst`` and ``clock_ok[0]`` to
       ``u_present_sync`` must stay below one ref period
   * - ref, edge clocks
     - ``u_clock_reset.u_tx_eclksync``, ``u_tx_eclksync90``,
       ``u_rx_eclksync``, ``u_tx_div``, ``u_rx_div``
     - ``tx_stop``, ``tx_div_rst``, ``rx_stop``, ``rx_div_rst``
     - sequence, each step at least one ref cycle after the one before
     - each control reaches its buffer within one ref period
   * - ctrl and domain, domain
     - ``u_host.u_rx_bridge_rst``, ``u_core_bridge_rst``,
       ``u_loop_bridge_rst``, ``u_tx_bridge_rst``
     - domain leaf reset or ``clock_lost[k]``
     - ``reset_sync``, 3
     - ``clock_lost[k]`` must reset the domain end before the ctrl end gives
       a caught access up, 4.32 us, held to the bound of the domain's
       reset rows (see Bridge resets)
   * - core, ctrl
     - ``u_host.u_core_hold``, ``u_host.u_commands.u_core_ack_hold``
     - core hold of the host (``u_host_hold``)
     - ``reset_sync``, 6
     - the hold asserts before a toggle cleared by the same reset leaves its
       ``pulse_sync``, so under 2 ctrl periods
   * - loop, ctrl
     - ``u_host.u_commands.u_loop_ack_hold``
     - ``host_loop_rst``
     - ``reset_sync``, 6
     - as above

Clock monitor, ``u_host.u_monitor``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - ctrl, ref
     - ``u_ref_rst``
     - ctrl reset
     - ``reset_sync``, 3
     - one ref period
   * - ctrl, each measured domain
     - ``g_domain[k].u_rst``
     - ctrl reset
     - ``reset_sync``, 3
     - one destination period
   * - ref, each measured domain and ctrl
     - ``g_domain[k].u_toggle``, ``u_ctrl_toggle``
     - window toggle
     - ``sync_bits``, 2, edge detect
     - toggles 1024 ref cycles apart
   * - each measured domain, ctrl
     - ``g_domain[k].u_result``
     - cycle count of the window, 16 bits
     - ``pulse_sync``
     - counts 40.96 us apart, word path within 2 ctrl periods of the toggle
   * - each measured domain, ctrl
     - ``g_domain[k].u_beat_sync``
     - heartbeat, bit 4 of a free-running 5-bit count
     - ``sync_bits``, 2, change detect
     - none, a level that changes every 16 source cycles

Register bridges, ``u_host.u_<k>_bridge`` for k = rx, core, loop, tx
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - ctrl, domain
     - ``u_req_sync``
     - ``req_level``
     - ``sync_bits``, 2, resets high
     - none, four-phase level
   * - ctrl, domain
     - ``req_write``, ``req_addr``, ``req_wdata``, ``req_tag``
     - request bundle, 53 bits
     - quasi-static, loaded at least one ctrl cycle before ``req_level``
       rises and held until the acknowledge is seen or the access ends
     - word path within one ctrl period plus 2 domain periods of the
       ``req_level`` path. The domain end is held in reset while its clock
       is paused (see Faults), so it never samples the bundle after ctrl
       has given the access up.
   * - domain, ctrl
     - ``u_ack_sync``, ``u_ready_sync``
     - ``ack_level``, ``dom_ready``
     - ``sync_bits``, 2
     - none, levels
   * - domain, ctrl
     - ``resp_data``, ``resp_error``, ``resp_tag``
     - response bundle, 37 bits
     - quasi-static, held while ``ack_level`` is high
     - word path within 2 ctrl periods of the ``ack_level`` path
   * - domain, ctrl
     - ``reset_flag``, ``u_flag_sync``
     - bridge reset of the domain
     - asynchronous set of a ctrl flop, then ``sync_bits``, 2
     - none, a reset of any length sets the flag

Service commands, ``u_host`` and ``u_host.u_commands``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - ctrl, core and ctrl, loop
     - ``u_core_fifo``, ``u_loop_fifo``
     - command message, 62 bits
     - ``async_fifo``, 4 words
     - FIFO rules, one command in flight
   * - core, ctrl and loop, ctrl
     - read pointers and flush of the same FIFOs
     - pointer, reset of the reading side
     - ``async_fifo``
     - FIFO rules
   * - core, ctrl
     - ``u_core_ack``
     - acknowledge of a command
     - ``pulse_sync``, no word
     - one command in flight, acknowledges at least 10 ctrl cycles apart,
       masked by ``u_core_ack_hold``
   * - loop, ctrl
     - ``u_loop_ack``
     - acknowledge of a command
     - ``pulse_sync``, no word
     - as above, masked by ``u_loop_ack_hold``
   * - core, ctrl
     - ``u_host.u_frame_sync``
     - ``core_frame`` at each change, 16 bits
     - ``pulse_sync``, masked by ``u_host.u_core_hold``
     - one change per 200 core cycles
   * - ctrl, core
     - ``u_host.u_setpoint_sync``
     - SETPOINT, 8 bits
     - ``sync_bits``, 2, taken when two successive samples agree
     - skew between bits below one core period, and no two changes within
       2 core cycles (a change needs a QSPI write)

Frame ticks, ``u_frame_timer``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - tx_sclk, core
     - ``u_core_toggle``, ``core_frame``
     - frame toggle, and ``tx_frame`` (16 bits) taken with it
     - ``sync_bits``, 2, no reset. The toggle is enabled by a flop
       without reset (``advance``), not by the decode of the reset counter.
       The number changes one tx cycle after the toggle and is taken at the
       third core edge after the toggle reaches the synchronizer.
     - starts at least 16 tx cycles (107 ns) apart, and the number path
       within 13.3 ns (2 core periods less one tx period) of the toggle path
   * - tx_sclk, loop
     - ``u_loop_toggle``, ``loop_frame``
     - the same
     - the same
     - starts as above, number path within 18.3 ns of the toggle path

Ingress, ``u_lvds_rx.u_align``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - rx_sclk, core
     - ``u_fifo``
     - ingress words with their index, 72 bits
     - ``async_fifo_ahead``, 16 words
     - FIFO rules
   * - core, rx_sclk
     - read pointer and flush of ``u_fifo``
     - pointer, core reset
     - ``async_fifo_ahead``
     - FIFO rules, the flush within 83.3 ns (see Ingress FIFO flush)
   * - rx_sclk, core
     - ``u_rx_rst_core``
     - rx reset, clears ``rxw_valid`` and ``rx_locked`` at once
     - ``reset_sync``, 3
     - one core period
   * - rx_sclk, core
     - ``u_lock_sync``
     - frame lock
     - ``sync_bits``, 2
     - none, a level from a flop of its own (``rx_lock_level``)

Engine groups, ``g_group[g]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - core, loop
     - ``u_loop.u_event_fifo``
     - phase events, 57 bits
     - ``async_fifo``, 16 words
     - FIFO rules
   * - loop, core
     - ``u_map.u_counts``
     - counts of the arbiter, 32 bits
     - ``async_fifo``, 16 words, read side reset by the framer's read reset
     - FIFO rules
   * - loop, core and core, loop
     - pointers and flushes of both FIFOs
     - pointers, resets
     - as the FIFO
     - FIFO rules
   * - loop, core
     - ``u_map.u_loop_down``
     - the group's loop reset
     - ``sync_bits``, 2, resets high
     - none, a level

Egress, ``u_framer``
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - core, tx_sclk
     - ``u_fifo``
     - egress words with marker flag and group, 67 bits
     - ``async_fifo``, 32 words
     - FIFO rules
   * - tx_sclk, core
     - read pointer and flush of ``u_fifo``
     - pointer, tx reset
     - ``async_fifo``
     - FIFO rules
   * - core, tx_sclk
     - ``u_core_running``
     - the framer's read reset
     - ``sync_bits``, 2, reset by either side
     - one tx_sclk period on assertion
   * - tx_sclk, core
     - ``u_tx_down``
     - tx reset, flushes the word queue
     - ``sync_bits``, 2, reset by either side
     - one core period on assertion
   * - tx_sclk, core
     - ``u_read_rst``
     - tx reset while a read reset is pending
     - ``reset_sync``, 3
     - one core period
   * - tx_sclk, core
     - ``u_idle_sync``, ``u_underrun_sync``
     - idle frame and underrun events
     - ``pulse_sync``, no word
     - at most one per frame, masked while the tx side is down (see
       Faults)

Host pins, ``u_host.u_qspi``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Instance
     - Carries
     - Synchronizer
     - Bound
   * - pins, ctrl
     - ``u_pin_sync``
     - SCK, CS_N, IO3 to IO0
     - ``sync_bits``, 2, all six through the same stages
     - skew between the six paths from the pins to the synchronizer below
       3 ns and each path below one ctrl period, SCK at most 10 MHz (see
       QSPI pins)
   * - ctrl, pins
     - ``io_out``, ``oe_level``
     - read nibble and its output enable
     - flops, nibble chosen one SCK period ahead
     - 8 ns from the ctrl edge to the pad (``doc/interface.rst``, Timing)
   * - ctrl, pin
     - ``host_irq_n``
     - AND of ``irq_status`` and ``irq_enable``, ORed
     - none, a level
     - about 6 us, held to one ctrl period (see IRQ_N)
   * - pin, pins
     - ``io_oe``
     - CS_N high releases IO
     - combinational
     - released within the 100 ns that CS_N stays high

The gearboxes are not crossings. IDDRX2F and ODDRX2F take their edge clock
and the divided SCLK from the same ECLKSYNCB and CLKDIVF, and the start
sequence in ``doc/clocks_resets.rst`` fixes their phase.

Derived bounds
--------------

The routed delays of the paths below depend on where the placer puts their
loads, because nextpnr times none of them. Each bound is set by what the
logic behind the path needs, as worked out here.

Reset assertion
~~~~~~~~~~~~~~~

A request sets the root and every leaf of its domain through their set pins,
so a load enters reset when the request reaches its leaf, at no particular
edge. No bound on those routes makes the leaves of a running domain enter
reset in the same cycle, because any spread of arrival can straddle an
edge. A bound of one period only keeps them within one edge of each other.
We therefore looked for loads of rx and tx that depend on the order in which
their leaves enter reset.

- Every rx and tx flop that traffic or a register write can change is reset
  by its domain. The exceptions are the frame toggle and number, which only
  ``advance`` drives, and the forwarded clock gearbox, which has constant
  inputs. A load that enters reset early shows its reset values (no valid
  word, no lock, no request, no acknowledge) to a load that still runs, and
  whatever the running load does with them is cleared when its own leaf
  asserts.
- What leaves rx is guarded from the leaf of the state it guards. The
  ingress FIFO's write pointers and the flush of its core side both come
  from ``u_lvds_rx.u_fifo_rst``, and ``rxw_valid`` and ``rx_locked`` drop
  through ``u_rx_rst_core`` with ``u_rx_rst``, the leaf of the aligner that
  drives them. The lanes reach the core only through the aligner.
- What leaves tx (the egress FIFO's read pointer and flush,
  ``u_tx_down``, ``u_read_rst``, the idle and underrun toggles) all comes
  from ``u_framer_tx_rst``. ``tx_frame_start`` drops with the frame cycle,
  so no leaf starts a frame for another.
- The domain end of a bridge is reset from its host leaf through
  ``u_host.u_<k>_bridge_rst``, and the ctrl end reports a reset only once
  that reset has set ``reset_flag``. A write that the unit took before its
  own leaf asserted is undone by the unit's reset, so a reset status still
  means no effect. Every writable register of ``lvds_rx`` and
  ``lvds_tx`` is reset by its domain.

So nothing in rx or tx depends on the spread of assertion. The release does.
Every leaf samples the root, which lets go at the second edge after the
request falls at the root, and the leaf lets go at the third edge only if
its own request has fallen by then. With d_root and d_leaf the routes from
the request's flop to the root and to a leaf, each with the recovery time of
the set pin as the SDF gives it, every load is released in the same cycle
when d_leaf <= d_root + 2 T. We take d_root >= 0 and hold every route of the
request to 2 x 6.67 = 13.33 ns for rx_sclk and tx_sclk.

The tx request also comes from ``u_lvds_tx.u_serializer.soft_due``, a
tx_sclk flop. Its routes to the root and the leaves lie inside one domain,
so the crossing check does not read them. They have the same need of
13.33 ns, and no run here has checked them.

core and loop have the same structure, but their loads feed state that their
resets keep (counter values, loop configuration and pending commands)
through the event, count and command FIFOs and the command acknowledges. We
have not shown that a wider spread of assertion is harmless there, so their
routes keep one period, 10 ns and 12.5 ns, half of their release need of
20 ns and 25 ns.

Bridge resets
~~~~~~~~~~~~~

``u_host.u_<k>_bridge_rst`` takes ``clock_lost[k]`` from ctrl. The ctrl end
learns of the reset only through ``reset_flag``, which this reset sets, so
the order seen by ctrl holds for any route. The reset has to drop a request
caught by a stopped clock before the ctrl end gives the access up, or the
domain end could carry it out when the clock returns. ``clock_lost`` rises
at most 37 ctrl cycles after the clock stops (2 for the heartbeat's
synchronizer, 1 for ``beat_last``, 33 to count the quiet cycles to
``PAUSE_LIMIT`` and 1 for ``paused``). A request is caught only by a clock
that stops before the domain end has taken it, at most 3 ctrl cycles after
the access starts, and the access times out 256 ctrl cycles after its start.
The route therefore has 256 - 3 - 37 = 216 ctrl cycles, 4.32 us.

nextpnr names the rx and tx host leaves (``u_host_rx_rst``,
``u_host_tx_rst``) after the net that they drive into these resets, so a
row of a bridge reset also holds the request's route to that leaf. Each
bridge row therefore takes the bound of its domain's reset rows (13.33 ns
for rx and tx, 10 ns for core, 12.5 ns for loop), which leaves the need of
``clock_lost`` untouched.

Ingress FIFO flush
~~~~~~~~~~~~~~~~~~

A core reset resets the read side of ``u_lvds_rx.u_align.u_fifo`` from
``u_rx_core_rst`` and flushes its write side through ``u_rd_rst_at_wr``.
The write side only has to clear its pointers before the read side leaves
reset, so that the read side restarts from an empty FIFO. Until then the
words that it pushes are never read, and its full flag only stops pushes
into a FIFO that is being flushed. It clears its pointers at the first rx
edge after the flush lands, so the flush route d must satisfy
d + 6.67 ns <= W, with W the shortest read reset.

The leaf is set when the request reaches it and released at the third core
edge after the request falls at the root, so W >= P + 2 x 10 ns - (d_leaf -
d_root) >= P + 10 ns, with d_leaf - d_root <= 10 ns from the core row. P,
the shortest core request, is two ref periods (80 ns). The board reset term
is held by the three flops of ``u_ref_rst``, a lost lock by the 256-cycle
count, and SOFT_RESET bit 1 until the host writes it again or a ctrl reset
clears it. Every source of a ctrl reset is a term of the core request as
well, except SOFT_RESET bit 4, which acts only after CS_N has risen at the
end of its write. So d <= 80 + 10 - 6.67 = 83.3 ns. The read pointer through
``u_rd_gray_at_wr`` keeps the FIFO rule of one rx period.

QSPI pins
~~~~~~~~~

``u_pin_sync`` takes SCK, CS_N and IO through the same two flops, and
``qspi_target`` uses the nibble that the first flops took at the edge where
they first took SCK high. That edge comes at most one ctrl period after SCK
reaches the first flop, since a metastable first sample that resolves low is
followed by a clean one a period later. The nibble must therefore be stable
at the first flops from the arrival of SCK until one ctrl period after it.
At the SCK limit (both phases at least 45 ns, host output 0 to 10 ns after
the fall) the pins hold a nibble from 45 - 10 = 35 ns before the rise until
45 ns after it, so the sampling takes SCK up to 45 - 20 = 25 ns later than
an IO pin, and an IO pin up to 35 ns later than SCK.

The host port budget of ``doc/interface.rst`` (Timing) is stricter. It keeps
two ctrl periods in that window and assumes 3 ns of skew between SCK and IO,
and its target-to-host figure, a new nibble at most four ctrl periods after
the rise at the pins, holds while SCK reaches the first flop within one ctrl
period (the nibble leaves ``io_out`` at the second edge after the one that
takes SCK). The routed check holds both assumptions: the spread of the six
pin paths to 3 ns and each path to one ctrl period, 20 ns. A spread of up to
25 ns would still be sampled correctly, but the budget would then have to be
worked again.

IRQ_N
~~~~~

``host_irq_n`` is a level for the host to poll or sample, with no timing
relation to any clock of ours (``doc/io_budget.rst``, Reset and interrupt
pins). The 8 ns of ``doc/interface.rst`` are the clock to pad of the QSPI
target and do not apply to it. The one time that counts is the clear. A
write to IRQ_STATUS takes effect a few ctrl cycles after its last data edge
(edge 13), and its status reaches the host at edge 78, at least 6.4 us
later. For a host that reads the pin after the status to see it released,
the route plus the pull-up's rise of about 0.2 us must stay within those
6.4 us. We hold the route to one ctrl period, 20 ns.

Faults
------

**A tx reset counted a false idle frame or underrun.** ``u_idle_sync`` and
``u_underrun_sync`` take ``tx_rst`` as their source reset and
``framer_core_rst`` as their destination reset. A tx reset clears a source
toggle that is high, and the core side saw the edge as an event, so the idle
frame counter (0x2C0B) or the underrun counter (0x2C0C) stepped by one
without an event (an odd number of idle frames, then SOFT_RESET bit 3). The
core side now masks both events while the tx side is down, so the counters
hold through a tx reset. The command acknowledges and the frame number avoid
the same case with a hold in the destination, and the frame timer by giving
its toggle no reset.

**A bridge request outlived a pause of rx_sclk.** A bridge access ends
with timeout after 256 ctrl cycles, and the monitor flagged a stopped clock
only at the end of its window (up to 41 us). A pause between the two left
the rx end of the bridge in its idle state with the old request in its
synchronizer. When the clock came back it carried out the access that had
already ended with timeout, or the next access before that one raised its
request and again after it, and it could sample the bundle while ctrl
loaded it. The monitor now also counts a heartbeat of each measured clock
(bit 4 of a free-running count, sampled in ctrl) and raises ``clock_lost``
when the heartbeat has not changed for 32 ctrl cycles (640 ns). The slowest
heartbeat, loop at 80 MHz, changes every 10 ctrl cycles. ``clock_lost``
already resets the domain end of the bridge, asynchronously, so the access
ends with reset and the request is dropped before the clock returns. A
clock that is not flagged makes at least 16 edges in every 680 ns or so,
and a handshake needs fewer than 30, so no access can reach its timeout
without a reset of the domain end. The flag clears when the heartbeat moves
again, and the frequency check of the window is unchanged.
``tb/unit/cdc/tb_bridge_pause.sv`` stops rx_sclk for 8 us while the request
sits between the two synchronizer flops and then sweeps the start of the
next access across the return of the clock. On base the caught access ended
with timeout and was carried out after the return (22 of 56 checks failed).

**The rx lock level was a decode of the lock state.** ``rx_lock_level``
was ``lock_state == LOCKED``, and synthesis recodes that state machine
(one-hot on a9fa66a), so whether a flop or a LUT fed ``u_lock_sync`` was up
to the tool. It is now a flop of its own, set and cleared with every
transition into and out of LOCKED, and a simulation check in
``rx_frame_align`` compares it with the decode in every rx cycle. The
``sources`` target of ``tb/unit/cdc`` synthesizes the unit, and the reset
wiring of ``clock_reset`` and ``host_interface``, as the flow does and again
with FSM extraction off. It requires every ``sync_bits`` to sample a flop,
and the request of every ``reset_sync`` and ``reset_leaf`` to be a flop, a
port, a constant or an OR of those. On base the second run fails at ``u_lock_sync`` (a LUT4),
while the first passes because the one-hot code happens to give a flop.

**A tx reset could catch the frame toggle in its setup window.** The toggle
has no reset, so that a reset never shows up as an edge, but its enable was
the decode of the cycle counter, which ``tx_rst`` clears asynchronously. A
reset that landed just before the frame advance could leave the toggle
metastable into its three loads (tx, core and loop). The decode is now taken
one cycle early into ``advance``, a flop without reset, and the toggle uses
that flop. Only ``advance`` can catch the reset, and the toggle behind it
sees a settled level a full tx period later. The first start comes 18 tx
cycles after the release, or 300 after the last start if that is later, and
then every 300.
``tb/unit/cdc/tb_frame_timer.sv`` lands tx resets 0.1 to 0.45 ns before the
advance edge and at steps across the frame, and requires that the toggle's
enable never moves within 0.5 ns before a tx edge. On base it moved before
8 edges.

No crossing was found without a synchronizer.

Weaknesses
----------

- The pause check assumes that a clock either runs near its frequency or
  stops. A clock that stutters, with edges closer than 640 ns but fewer than
  about 30 in 5 us, is caught only by the frequency check at the end of its
  window.
- Instance names in the routed netlist are those that nextpnr derives from
  nets, and synthesis merges identical flops. ``u_host_tx_rst``,
  ``u_host_rx_rst`` and ``u_host.u_commands.u_core_ack_hold`` have no cell
  of their own in the netlist of a9fa66a, and ``u_framer.u_tx_down`` shares
  its flop with ``u_framer.u_fifo.u_rd_rst_at_wr``, so the routed bounds
  name the cells that remain. A cell named after a net of another instance
  is counted with that instance, which matters only where the two bounds
  differ (the response registers of the four bridges in ctrl carry the name
  of ``u_host.u_rx_bridge.u_ready_sync``). In the netlist of 300aad7 the
  leaves ``u_host_rx_rst`` and ``u_host_tx_rst`` carry the names of the
  bridge resets that they drive, the last flops of the core hold leaves are
  named ``host_hold``, ``counters_hold``, ``delineation_hold`` and
  ``g_group[g].core_hold``, and the loop root's output flop is named after
  ``g_group[0].u_loop_rst``, so the reset rows list those names too.
- A request can be shorter than a ctrl cycle in one case: SOFT_RESET bit 0
  set by a write in the same cycle in which a loss of PLL A lock resets ctrl.
  The runt reaches the root and every rx leaf apart, and some of them may
  not take it.
- The skew of the QSPI pins is taken from the maximum delay of each path at
  one corner. The routed check gives no minimum delay.
- A core reset while rx_sclk has stopped and rx is not yet in reset (up to
  one monitor window, 41 us, after the ingress clock is lost) sets the flush
  of the ingress FIFO's write side, but its pointers are cleared only at the
  next rx edge. The read side leaves reset with its own pointers at zero and
  reads the words between them and the old write pointer again.
- ``host_irq_n`` is an OR of ANDs of ``irq_status`` and ``irq_enable``, not
  the output of a flop. A write to IRQ_ENABLE that clears an enable bit in
  the cycle in which its status bit sets can pull the pin low for a few
  nanoseconds.

Routed check
------------

``scripts/crossing_check.py --sdf`` reads the SDF of a routed netlist
(``make crossings`` writes it for ``build/flow/pnr/seed$(SEED)``) and
finds the worst delay into every flop input that is clocked by another
domain than the flop that launches the path, with clock-to-output, logic,
routing and setup, and zero skew. It also takes fabric input pins and PLL
lock as launches of ``async`` and fabric output pins and the controls of the
clock primitives as its captures. Each row of the table below with named
endpoints is one crossing of the lists above. It is found by the name that
nextpnr gives to the launching or capturing cell, which starts with the
instance path (``*`` stands for any name part). Every such path is held to
the row's bound. A row whose endpoints start with "skew of" holds the
spread between the latest and the earliest of its paths instead. Every
cross-domain path that no crossing row names is held to the row of its clock
pair (endpoints ``all``). The check fails on a delay or a spread above a
bound, on a named instance that no path of its pair starts or ends in, on a
skew row with fewer than two paths, on a cross-domain pair without a row,
and on any SDF line that is not one of the forms it follows.

The bound of a crossing is its bound above. A crossing whose bound above is
"none" (a level, or a reset flag) or a FIFO rule is held to one destination
period. A word path that must stay within some time of its level or toggle
is held to that time on its own, which is a stricter limit. The bounds of
the reset requests, the bridge resets, the ingress FIFO's write side flush,
the QSPI pins and IRQ_N are those of Derived bounds. The bound of a pair is
one destination period, and the I/O pairs take one ctrl period from the
pins to a synchronizer, the 8 ns clock to pad and the 100 ns of IO release
of ``doc/interface.rst``, and one ref period for the clock controls and the
board reset. ``scripts/crossing_check.py`` with a nextpnr log instead of
``--sdf`` still compares only the worst path of each pair, from the log,
with the pair rows. The log does not say which crossing that path belongs
to, so this mode fails where a crossing row allows a longer path than its
pair (core_clk to rx_sclk and ctrl_clk to rx_sclk on 300aad7) and is only a
first look.

.. list-table:: Routed bounds
   :header-rows: 1

   * - Source
     - Destination
     - Bound (ns)
     - Set by
     - Endpoints
   * - async
     - async
     - 100.0
     - IO release after CS_N
     - all
   * - async
     - ctrl_clk
     - 20.0
     - pin to synchronizer
     - all
   * - async
     - ref_clk
     - 40.0
     - board reset assertion
     - all
   * - core_clk
     - ctrl_clk
     - 20.0
     - reset holds, bridge levels
     - all
   * - core_clk
     - loop_clk
     - 12.5
     - event FIFO pointer and count FIFO flush
     - all
   * - core_clk
     - rx_sclk
     - 6.67
     - ingress FIFO pointer
     - all
   * - core_clk
     - tx_sclk
     - 6.67
     - egress FIFO pointer, running flag
     - all
   * - ctrl_clk
     - async
     - 8.0
     - QSPI clock to pad
     - all
   * - ctrl_clk
     - core_clk
     - 10.0
     - command FIFO pointer, SETPOINT skew
     - all
   * - ctrl_clk
     - loop_clk
     - 12.5
     - command FIFO pointer
     - all
   * - ctrl_clk
     - ref_clk
     - 40.0
     - monitor reset, rx presence
     - all
   * - ctrl_clk
     - rx_sclk
     - 6.67
     - monitor reset
     - all
   * - ctrl_clk
     - tx_sclk
     - 6.67
     - monitor reset
     - all
   * - loop_clk
     - core_clk
     - 10.0
     - count FIFO pointer
     - all
   * - loop_clk
     - ctrl_clk
     - 20.0
     - acknowledge hold, bridge levels
     - all
   * - ref_clk
     - async
     - 40.0
     - edge clock controls
     - all
   * - ref_clk
     - core_clk
     - 10.0
     - core reset assertion
     - all
   * - ref_clk
     - ctrl_clk
     - 20.0
     - ctrl reset, lock levels
     - all
   * - ref_clk
     - loop_clk
     - 12.5
     - loop reset assertion
     - all
   * - ref_clk
     - rx_sclk
     - 6.67
     - rx reset assertion
     - all
   * - ref_clk
     - tx_sclk
     - 6.67
     - tx reset assertion
     - all
   * - rx_sclk
     - core_clk
     - 10.0
     - ingress FIFO pointer
     - all
   * - rx_sclk
     - ctrl_clk
     - 20.0
     - bridge and monitor
     - all
   * - tx_sclk
     - core_clk
     - 10.0
     - egress FIFO pointer, frame number
     - all
   * - tx_sclk
     - ctrl_clk
     - 20.0
     - bridge and monitor
     - all
   * - tx_sclk
     - loop_clk
     - 12.5
     - frame toggle
     - all
   * - async
     - ref_clk
     - 40.0
     - board reset into the ref root
     - ``u_clock_reset.u_ref_rst``
   * - async
     - ref_clk
     - 40.0
     - PLL lock levels
     - ``u_clock_reset.u_lock_sync``
   * - ref_clk
     - core_clk
     - 10.0
     - core reset assertion
     - ``u_clock_reset.u_core_rst``, ``core_rst_root``, ``u_core_rst``,
       ``u_rx_core_rst``, ``u_framer_core_rst``, ``u_delineation_hold``,
       ``delineation_hold``, ``u_counters_hold``, ``counters_hold``,
       ``u_host_hold``, ``host_hold``, ``g_group[*].u_core_hold``,
       ``g_group[*].core_hold``
   * - ctrl_clk
     - core_clk
     - 10.0
     - core reset assertion
     - ``u_clock_reset.u_core_rst``, ``core_rst_root``, ``u_core_rst``,
       ``u_rx_core_rst``, ``u_framer_core_rst``, ``u_delineation_hold``,
       ``delineation_hold``, ``u_counters_hold``, ``counters_hold``,
       ``u_host_hold``, ``host_hold``, ``g_group[*].u_core_hold``,
       ``g_group[*].core_hold``
   * - ref_clk
     - loop_clk
     - 12.5
     - loop reset assertion
     - ``u_clock_reset.u_loop_rst``, ``u_loop_rst``, ``u_host_loop_rst``,
       ``g_group[*].u_loop_rst``
   * - ctrl_clk
     - loop_clk
     - 12.5
     - loop reset assertion
     - ``u_clock_reset.u_loop_rst``, ``u_loop_rst``, ``u_host_loop_rst``,
       ``g_group[*].u_loop_rst``
   * - ref_clk
     - tx_sclk
     - 13.33
     - tx reset release
     - ``u_clock_reset.u_tx_rst``, ``tx_rst_root``, ``u_tx_rst``, ``u_framer_tx_rst``,
       ``u_pins_tx_rst``, ``u_lvds_tx.g_pin_rst[*].u_leaf``, ``u_host.u_tx_bridge_rst``
   * - ctrl_clk
     - tx_sclk
     - 6.67
     - SOFT_RESET bit 3 level
     - ``u_lvds_tx.u_serializer.u_soft_sync``
   * - ctrl_clk
     - tx_sclk
     - 13.33
     - tx bridge reset
     - ``u_host.u_tx_bridge_rst``
   * - ref_clk
     - rx_sclk
     - 13.33
     - rx reset release
     - ``u_clock_reset.u_rx_rst``, ``rx_rst_root``, ``u_rx_rst``,
       ``u_lvds_rx.g_lane_rst[*].u_leaf``, ``u_lvds_rx.u_fifo_rst``, ``u_host.u_rx_bridge_rst``
   * - ctrl_clk
     - rx_sclk
     - 13.33
     - rx reset release
     - ``u_clock_reset.u_rx_rst``, ``rx_rst_root``, ``u_rx_rst``,
       ``u_lvds_rx.g_lane_rst[*].u_leaf``, ``u_lvds_rx.u_fifo_rst``, ``u_host.u_rx_bridge_rst``
   * - ref_clk
     - ctrl_clk
     - 20.0
     - ctrl reset assertion
     - ``u_clock_reset.u_ctrl_rst``
   * - ctrl_clk
     - ref_clk
     - 40.0
     - SOFT_RESET bit 4 level
     - ``u_clock_reset.u_soft_ctrl_sync``
   * - ctrl_clk
     - ref_clk
     - 40.0
     - ctrl reset and rx presence
     - ``u_clock_reset.u_ctrl_rst_sync``, ``u_clock_reset.u_present_sync``
   * - ref_clk
     - async
     - 40.0
     - edge clock controls
     - ``u_clock_reset.u_tx_eclksync``, ``u_clock_reset.u_tx_eclksync90``,
       ``u_clock_reset.u_rx_eclksync``, ``u_clock_reset.u_tx_div``,
       ``u_clock_reset.u_rx_div``
   * - ctrl_clk
     - rx_sclk
     - 13.33
     - bridge reset, as the rx leaves
     - ``u_host.u_rx_bridge_rst``
   * - ctrl_clk
     - core_clk
     - 10.0
     - bridge reset, as the core leaves
     - ``u_host.u_core_bridge_rst``
   * - ctrl_clk
     - loop_clk
     - 12.5
     - bridge reset, as the loop leaves
     - ``u_host.u_loop_bridge_rst``
   * - ctrl_clk
     - tx_sclk
     - 13.33
     - bridge reset, as the tx leaves
     - ``u_host.u_tx_bridge_rst``
   * - core_clk
     - ctrl_clk
     - 40.0
     - core hold of the host
     - ``u_host.u_core_hold``
   * - loop_clk
     - ctrl_clk
     - 40.0
     - loop acknowledge hold
     - ``u_host.u_commands.u_loop_ack_hold``
   * - ctrl_clk
     - ref_clk
     - 40.0
     - monitor reset
     - ``u_host.u_monitor.u_ref_rst``
   * - ctrl_clk
     - rx_sclk
     - 6.67
     - monitor reset
     - ``u_host.u_monitor.g_domain[0].u_rst``
   * - ctrl_clk
     - core_clk
     - 10.0
     - monitor reset
     - ``u_host.u_monitor.g_domain[1].u_rst``
   * - ctrl_clk
     - loop_clk
     - 12.5
     - monitor reset
     - ``u_host.u_monitor.g_domain[2].u_rst``
   * - ctrl_clk
     - tx_sclk
     - 6.67
     - monitor reset
     - ``u_host.u_monitor.g_domain[3].u_rst``
   * - ref_clk
     - rx_sclk
     - 6.67
     - window toggle
     - ``u_host.u_monitor.g_domain[0].u_toggle``
   * - ref_clk
     - core_clk
     - 10.0
     - window toggle
     - ``u_host.u_monitor.g_domain[1].u_toggle``
   * - ref_clk
     - loop_clk
     - 12.5
     - window toggle
     - ``u_host.u_monitor.g_domain[2].u_toggle``
   * - ref_clk
     - tx_sclk
     - 6.67
     - window toggle
     - ``u_host.u_monitor.g_domain[3].u_toggle``
   * - ref_clk
     - ctrl_clk
     - 20.0
     - window toggle
     - ``u_host.u_monitor.u_ctrl_toggle``
   * - rx_sclk
     - ctrl_clk
     - 40.0
     - window count
     - ``u_host.u_monitor.g_domain[0].u_result``
   * - core_clk
     - ctrl_clk
     - 40.0
     - window count
     - ``u_host.u_monitor.g_domain[1].u_result``
   * - loop_clk
     - ctrl_clk
     - 40.0
     - window count
     - ``u_host.u_monitor.g_domain[2].u_result``
   * - tx_sclk
     - ctrl_clk
     - 40.0
     - window count
     - ``u_host.u_monitor.g_domain[3].u_result``
   * - rx_sclk
     - ctrl_clk
     - 20.0
     - heartbeat
     - ``u_host.u_monitor.g_domain[0].u_beat_sync``
   * - core_clk
     - ctrl_clk
     - 20.0
     - heartbeat
     - ``u_host.u_monitor.g_domain[1].u_beat_sync``
   * - loop_clk
     - ctrl_clk
     - 20.0
     - heartbeat
     - ``u_host.u_monitor.g_domain[2].u_beat_sync``
   * - tx_sclk
     - ctrl_clk
     - 20.0
     - heartbeat
     - ``u_host.u_monitor.g_domain[3].u_beat_sync``
   * - ctrl_clk
     - rx_sclk
     - 6.67
     - bridge request level
     - ``u_host.u_rx_bridge.u_req_sync``
   * - ctrl_clk
     - core_clk
     - 10.0
     - bridge request level
     - ``u_host.u_core_bridge.u_req_sync``
   * - ctrl_clk
     - loop_clk
     - 12.5
     - bridge request level
     - ``u_host.u_loop_bridge.u_req_sync``
   * - ctrl_clk
     - tx_sclk
     - 6.67
     - bridge request level
     - ``u_host.u_tx_bridge.u_req_sync``
   * - ctrl_clk
     - rx_sclk
     - 33.34
     - bridge request bundle
     - ``u_host.u_rx_bridge.reg_*``
   * - ctrl_clk
     - core_clk
     - 40.0
     - bridge request bundle
     - ``u_host.u_core_bridge.reg_*``
   * - ctrl_clk
     - loop_clk
     - 45.0
     - bridge request bundle
     - ``u_host.u_loop_bridge.reg_*``
   * - ctrl_clk
     - tx_sclk
     - 33.34
     - bridge request bundle
     - ``u_host.u_tx_bridge.reg_*``
   * - rx_sclk
     - ctrl_clk
     - 20.0
     - bridge acknowledge and ready
     - ``u_host.u_rx_bridge.u_ack_sync``, ``u_host.u_rx_bridge.u_ready_sync``
   * - core_clk
     - ctrl_clk
     - 20.0
     - bridge acknowledge and ready
     - ``u_host.u_core_bridge.u_ack_sync``,
       ``u_host.u_core_bridge.u_ready_sync``
   * - loop_clk
     - ctrl_clk
     - 20.0
     - bridge acknowledge and ready
     - ``u_host.u_loop_bridge.u_ack_sync``,
       ``u_host.u_loop_bridge.u_ready_sync``
   * - tx_sclk
     - ctrl_clk
     - 20.0
     - bridge acknowledge and ready
     - ``u_host.u_tx_bridge.u_ack_sync``, ``u_host.u_tx_bridge.u_ready_sync``
   * - rx_sclk
     - ctrl_clk
     - 40.0
     - bridge response bundle
     - ``u_host.u_rx_bridge.resp_*``
   * - core_clk
     - ctrl_clk
     - 40.0
     - bridge response bundle
     - ``u_host.u_core_bridge.resp_*``
   * - loop_clk
     - ctrl_clk
     - 40.0
     - bridge response bundle
     - ``u_host.u_loop_bridge.resp_*``
   * - tx_sclk
     - ctrl_clk
     - 40.0
     - bridge response bundle
     - ``u_host.u_tx_bridge.resp_*``
   * - rx_sclk
     - ctrl_clk
     - 20.0
     - bridge reset flag
     - ``u_host.u_rx_bridge.reset_flag``
   * - core_clk
     - ctrl_clk
     - 20.0
     - bridge reset flag
     - ``u_host.u_core_bridge.reset_flag``
   * - loop_clk
     - ctrl_clk
     - 20.0
     - bridge reset flag
     - ``u_host.u_loop_bridge.reset_flag``
   * - tx_sclk
     - ctrl_clk
     - 20.0
     - bridge reset flag
     - ``u_host.u_tx_bridge.reset_flag``
   * - ctrl_clk
     - core_clk
     - 10.0
     - command FIFO
     - ``u_host.u_commands.u_core_fifo``
   * - ctrl_clk
     - loop_clk
     - 12.5
     - command FIFO
     - ``u_host.u_commands.u_loop_fifo``
   * - core_clk
     - ctrl_clk
     - 20.0
     - command FIFO read side
     - ``u_host.u_commands.u_core_fifo``
   * - loop_clk
     - ctrl_clk
     - 20.0
     - command FIFO read side
     - ``u_host.u_commands.u_loop_fifo``
   * - core_clk
     - ctrl_clk
     - 20.0
     - command acknowledge
     - ``u_host.u_commands.u_core_ack``
   * - loop_clk
     - ctrl_clk
     - 20.0
     - command acknowledge
     - ``u_host.u_commands.u_loop_ack``
   * - core_clk
     - ctrl_clk
     - 40.0
     - frame number
     - ``u_host.u_frame_sync``
   * - ctrl_clk
     - core_clk
     - 10.0
     - SETPOINT skew
     - ``u_host.u_setpoint_sync``
   * - tx_sclk
     - core_clk
     - 10.0
     - frame toggle
     - ``u_frame_timer.u_core_toggle``
   * - tx_sclk
     - core_clk
     - 13.3
     - frame number
     - ``u_frame_timer.core_frame*``
   * - tx_sclk
     - loop_clk
     - 12.5
     - frame toggle
     - ``u_frame_timer.u_loop_toggle``
   * - tx_sclk
     - loop_clk
     - 18.3
     - frame number
     - ``u_frame_timer.loop_frame*``
   * - rx_sclk
     - core_clk
     - 10.0
     - ingress FIFO
     - ``u_lvds_rx.u_align.u_fifo``
   * - core_clk
     - rx_sclk
     - 6.67
     - ingress FIFO read pointer
     - ``u_lvds_rx.u_align.u_fifo.u_rd_gray_at_wr``
   * - core_clk
     - rx_sclk
     - 83.3
     - ingress FIFO write side flush
     - ``u_lvds_rx.u_align.u_fifo.u_rd_rst_at_wr``
   * - rx_sclk
     - core_clk
     - 10.0
     - rx reset into core
     - ``u_lvds_rx.u_align.u_rx_rst_core``
   * - rx_sclk
     - core_clk
     - 10.0
     - frame lock level
     - ``u_lvds_rx.u_align.u_lock_sync``
   * - core_clk
     - loop_clk
     - 12.5
     - event FIFO
     - ``g_group[*].u_loop.u_event_fifo``
   * - loop_clk
     - core_clk
     - 10.0
     - event FIFO read side
     - ``g_group[*].u_loop.u_event_fifo``
   * - loop_clk
     - core_clk
     - 10.0
     - count FIFO
     - ``g_group[*].u_map.u_counts``
   * - core_clk
     - loop_clk
     - 12.5
     - count FIFO read side
     - ``g_group[*].u_map.u_counts``
   * - loop_clk
     - core_clk
     - 10.0
     - group loop reset level
     - ``g_group[*].u_map.u_loop_down``
   * - core_clk
     - tx_sclk
     - 6.67
     - egress FIFO
     - ``u_framer.u_fifo``
   * - tx_sclk
     - core_clk
     - 10.0
     - egress FIFO read side
     - ``u_framer.u_fifo``
   * - core_clk
     - tx_sclk
     - 6.67
     - framer read reset
     - ``u_framer.u_core_running``
   * - tx_sclk
     - core_clk
     - 10.0
     - tx reset into the read reset
     - ``u_framer.u_read_rst``, ``u_framer.u_read_leaf``,
       ``g_group[*].u_read_rst``
   * - tx_sclk
     - core_clk
     - 10.0
     - idle frame and underrun
     - ``u_framer.u_idle_sync``, ``u_framer.u_underrun_sync``
   * - async
     - ctrl_clk
     - 3.0
     - QSPI pin skew
     - skew of ``u_host.u_qspi.u_pin_sync``
   * - async
     - ctrl_clk
     - 20.0
     - QSPI pin to synchronizer
     - ``u_host.u_qspi.u_pin_sync``
   * - ctrl_clk
     - async
     - 8.0
     - QSPI clock to pad
     - ``qspi_io[*]``
   * - ctrl_clk
     - async
     - 20.0
     - IRQ_N release after a clear
     - ``host_irq_n``
   * - async
     - async
     - 100.0
     - IO release after CS_N
     - ``qspi_io[*]``

We ran the check on seed 6 of the RTL of 300aad7 (``make pnr`` in a clone of
d56c357, whose RTL is that of 300aad7 and of def30e8; routed netlist SHA-256
``03236296...33d3``, core_clk at 99.94 MHz as in ``runs/release-1.0.md``),
with

::

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json \
     --lpf constraints/converter.lpf --no-pack --no-place --no-route --sdf routed.sdf
   python3 scripts/crossing_check.py --sdf routed.sdf

It found 1,125 cross-domain flop inputs in 26 clock pairs, and every one of
the 90 crossing rows and 26 pair rows passes. The rows that failed before:

::

   PASS     ctrl_clk -> rx_sclk          6.92    13.33  u_clock_reset.u_rx_rst, rx_rst_root, ... (17 inputs)
   PASS     ref_clk -> tx_sclk           5.87    13.33  u_clock_reset.u_tx_rst, tx_rst_root, ... (15 inputs)
   PASS     ctrl_clk -> rx_sclk          6.82    13.33  u_host.u_rx_bridge_rst (4 inputs)
   PASS     core_clk -> rx_sclk          1.14     6.67  u_lvds_rx.u_align.u_fifo.u_rd_gray_at_wr (5 inputs)
   PASS     core_clk -> rx_sclk          7.08    83.30  u_lvds_rx.u_align.u_fifo.u_rd_rst_at_wr (2 inputs)
   PASS     async -> ctrl_clk            0.22     3.00  skew of u_host.u_qspi.u_pin_sync (6 inputs, latest qspi_cs_n 3.29, earliest qspi_sck 3.06)
   PASS     async -> ctrl_clk            3.29    20.00  u_host.u_qspi.u_pin_sync (6 inputs)
   PASS     ctrl_clk -> async            7.82    20.00  host_irq_n (1 inputs)
   1125 cross-domain flop inputs in 26 pairs, 90 crossing rows and 26 pair rows in the document, 0 failed

With the bounds of the previous revision of this document the same netlist
fails 7 rows. Four are crossing rows (the rx reset requests at 6.92 ns
and the rx host leaf at 6.82 ns against one rx_sclk period, the ingress
FIFO's write side flush at 7.08 ns against the same, the QSPI pins at
3.29 ns against 3 ns) and three are the pair rows behind them. That revision held the delay of each pin path to the
3 ns of skew, while the spread between the six paths is 0.22 ns. The tx
requests (7.61 ns on a4ed8f3) and IRQ_N (8.91 ns on a9fa66a) failed on
other netlists and stay below their bounds here at 5.87 and 7.82 ns.

Seed 1 of the same run (routed netlist ``0ff4974d...a355``, which misses
rx_sclk and core_clk) passes as well, with the tx requests at 7.45 ns, the
rx requests at 7.14 ns and a QSPI skew of 0.30 ns. The previous revision
fails 5 rows on it, the tx requests among them.

The check was seen to fail on bad inputs of its own. On this netlist a copy
of the document with the QSPI skew bound lowered to 0.1 ns gives ``FAIL
async -> ctrl_clk 0.22 0.10 skew of u_host.u_qspi.u_pin_sync``, one with the
ctrl_clk to rx_sclk pair row lowered to 1.0 ns fails on a monitor reset that
no crossing row names (``FAIL ctrl_clk -> rx_sclk 1.80 1.00 all (74 inputs,
11 in no crossing row ...)``), and a skew row naming ``host_irq_n`` gives
``FAIL ... skew of host_irq_n: 1 input, a skew needs two``. On the netlist of
a9fa66a a lowered frame number bound, a wrong instance name and an SDF line
of an unknown form each failed as well (``runs/crossings-release.md``).

Not checked: the hold side of any crossing, the skew between the bits of a
pointer or of SETPOINT (each bit is held to the whole bound instead), clock
skew, and the minimum delay of any path.
