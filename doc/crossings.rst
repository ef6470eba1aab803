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
bound. Its last run was on the committed seed of a9fa66a, which predates the
pause check of the clock monitor.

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
       by up to 3 destination periods. Either reset flushes both sides, and
       the flush must reach the far side within one destination period so
       that it is in place before the cleared pointer has passed the two
       synchronizer flops.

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
     - root ``reset_sync`` 3, leaf 2 (hold 3 from ``hold_request``)
     - assertion reaches the root and every leaf within one core period,
       so all loads enter reset in the same cycle
   * - ref and ctrl, loop
     - ``u_clock_reset.u_loop_rst``, leaves ``u_loop_rst``,
       ``u_host_loop_rst``, ``g_group[g].u_loop_rst``
     - ``loop_rst_req``: board reset, PLL B lock, SOFT_RESET bit 2
     - root 3, leaf 2
     - as core, one loop period
   * - ref, tx_sclk
     - ``u_clock_reset.u_tx_rst``, leaves ``u_tx_rst``,
       ``u_framer_tx_rst``, ``u_host_tx_rst``, ``u_pins_tx_rst``,
       ``u_lvds_tx.g_pin_rst[p].u_leaf``
     - ``tx_rst_req``: board reset, tx edge clock not ready, and the tx_sclk
       flop ``u_lvds_tx.u_serializer.soft_due``
     - root 3, leaf 2
     - as core, one tx_sclk period
   * - ctrl, tx_sclk
     - ``u_lvds_tx.u_serializer.u_soft_sync``
     - SOFT_RESET bit 3, taken at the next start of a frame on the lanes,
       where ``soft_due`` passes it on 16 cycles later
     - ``sync_bits``, 2
     - none, a level
   * - ref and ctrl, rx_sclk
     - ``u_clock_reset.u_rx_rst``, leaves ``u_rx_rst``, ``u_host_rx_rst``
     - ``rx_rst_req``: board reset, rx edge clock not ready, SOFT_RESET bit 0
     - root 3, leaf 2
     - as core, one rx_sclk period
   * - ref, ctrl
     - ``u_clock_reset.u_ctrl_rst``
     - board reset, PLL A lock, the 16-cycle ctrl hold
     - ``reset_sync``, 3
     - one ctrl period
   * - ctrl, ref
     - ``u_clock_reset.u_soft_ctrl_sync``
     - SOFT_RESET bit 4 gated by CS_N high, an AND of two ctrl flops that
       never change in the same cycle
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
     - one destination period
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
     - FIFO rules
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
     - skew from the pins to the synchronizer below 3 ns, SCK at most
       10 MHz (``doc/interface.rst``, Timing)
   * - pin, pins
     - ``io_oe``
     - CS_N high releases IO
     - combinational
     - released within the 100 ns that CS_N stays high

The gearboxes are not crossings. IDDRX2F and ODDRX2F take their edge clock
and the divided SCLK from the same ECLKSYNCB and CLKDIVF, and the start
sequence in ``doc/clocks_resets.rst`` fixes their phase.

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
``sources`` target of ``tb/unit/cdc`` synthesizes the unit as the flow does
and again with FSM extraction off, and requires every ``sync_bits`` to
sample a flop. On base the second run fails at ``u_lock_sync`` (a LUT4),
while the first passes because the one-hot code happens to give a flop.

**A tx reset could catch the frame toggle in its setup window.** The toggle
has no reset, so that a reset never shows up as an edge, but its enable was
the decode of the cycle counter, which ``tx_rst`` clears asynchronously. A
reset that landed just before the frame advance could leave the toggle
metastable into its three loads (tx, core and loop). The decode is now taken
one cycle early into ``advance``, a flop without reset, and the toggle uses
that flop. Only ``advance`` can catch the reset, and the toggle behind it
sees a settled level a full tx period later. The frame timing is unchanged
(first start 18 tx cycles after the release, then every 300).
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
  of ``u_host.u_rx_bridge.u_ready_sync``).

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
the row's bound. Every cross-domain path, also one in no crossing row, is
held to the row of its clock pair (endpoints ``all``). The check fails on a
delay above a bound, on a named instance that no path of its pair starts or
ends in, on a cross-domain pair without a row, and on any SDF line that is
not one of the forms it follows.

The bound of a crossing is its bound above. A crossing whose bound above is
"none" (a level, or a reset flag) or a FIFO rule is held to one destination
period. A word path that must stay within some time of its level or toggle
is held to that time on its own, which is a stricter limit. The bound of a
pair is one destination period, and the I/O pairs take the figures of
``doc/interface.rst`` (3 ns of pin skew, 8 ns clock to pad, 100 ns for the
IO release) and one ref period for the clock controls and the board reset.
``scripts/crossing_check.py`` with a nextpnr log instead of ``--sdf`` still
compares only the worst path of each pair, from the log, with the pair rows.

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
     - 3.0
     - QSPI pin skew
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
     - ingress FIFO pointer and flush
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
     - soft reset, monitor reset
     - all
   * - ctrl_clk
     - tx_sclk
     - 6.67
     - soft reset, monitor reset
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
     - ``u_clock_reset.u_core_rst``, ``u_core_rst``, ``u_rx_core_rst``,
       ``u_framer_core_rst``, ``u_delineation_hold``, ``u_counters_hold``,
       ``u_host_hold``, ``g_group[*].u_core_hold``
   * - ctrl_clk
     - core_clk
     - 10.0
     - core reset assertion
     - ``u_clock_reset.u_core_rst``, ``u_core_rst``, ``u_rx_core_rst``,
       ``u_framer_core_rst``, ``u_delineation_hold``, ``u_counters_hold``,
       ``u_host_hold``, ``g_group[*].u_core_hold``
   * - ref_clk
     - loop_clk
     - 12.5
     - loop reset assertion
     - ``u_clock_reset.u_loop_rst``, ``u_loop_rst``,
       ``g_group[*].u_loop_rst``
   * - ctrl_clk
     - loop_clk
     - 12.5
     - loop reset assertion
     - ``u_clock_reset.u_loop_rst``, ``u_loop_rst``,
       ``g_group[*].u_loop_rst``
   * - ref_clk
     - tx_sclk
     - 6.67
     - tx reset assertion
     - ``u_clock_reset.u_tx_rst``, ``u_tx_rst``, ``u_framer_tx_rst``,
       ``u_pins_tx_rst``, ``u_lvds_tx.g_pin_rst[*].u_leaf``
   * - ctrl_clk
     - tx_sclk
     - 6.67
     - SOFT_RESET bit 3 level
     - ``u_lvds_tx.u_serializer.u_soft_sync``
   * - ref_clk
     - rx_sclk
     - 6.67
     - rx reset assertion
     - ``u_clock_reset.u_rx_rst``, ``u_rx_rst``,
       ``u_lvds_rx.g_lane_rst[*].u_leaf``, ``u_lvds_rx.u_fifo_rst``
   * - ctrl_clk
     - rx_sclk
     - 6.67
     - rx reset assertion
     - ``u_clock_reset.u_rx_rst``, ``u_rx_rst``,
       ``u_lvds_rx.g_lane_rst[*].u_leaf``, ``u_lvds_rx.u_fifo_rst``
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
     - 6.67
     - bridge reset
     - ``u_host.u_rx_bridge_rst``
   * - ctrl_clk
     - core_clk
     - 10.0
     - bridge reset
     - ``u_host.u_core_bridge_rst``
   * - ctrl_clk
     - loop_clk
     - 12.5
     - bridge reset
     - ``u_host.u_loop_bridge_rst``
   * - ctrl_clk
     - tx_sclk
     - 6.67
     - bridge reset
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
     - ingress FIFO read side
     - ``u_lvds_rx.u_align.u_fifo``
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
     - ``u_host.u_qspi.u_pin_sync``
   * - async
     - async
     - 100.0
     - IO release after CS_N
     - ``qspi_io[*]``

We ran the check on seed 6 of a9fa66a, the committed seed of the RTL before
the pause check (routed netlist of ``make seeds`` round 8), with

::

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json \
     --lpf constraints/converter.lpf --no-pack --no-place --no-route --sdf routed.sdf
   python3 scripts/crossing_check.py --sdf routed.sdf

It found 1,103 cross-domain flop inputs in 26 clock pairs. The worst delay
of each pair equals the figure of the routed log to 0.01 ns in 25 of the 26
pairs. In ref_clk to async the SDF also has the PLL reset inputs, which the
log does not time (6.26 ns against 5.97 ns). 78 crossing rows and 22 pair
rows pass. The check fails, as it should on this netlist:

::

   FAIL     ref_clk -> rx_sclk           7.00     6.67  u_clock_reset.u_rx_rst, u_rx_rst, ... (12 inputs)
   FAIL     ctrl_clk -> rx_sclk          6.78     6.67  u_clock_reset.u_rx_rst, u_rx_rst, ... (12 inputs)
   FAIL     ctrl_clk -> rx_sclk          7.44     6.67  u_host.u_rx_bridge_rst (4 inputs)
   MISSING  rx_sclk -> ctrl_clk                  20.00  u_host.u_monitor.g_domain[0].u_beat_sync: ...
   FAIL     core_clk -> rx_sclk          6.83     6.67  u_lvds_rx.u_align.u_fifo (7 inputs)
   FAIL     ctrl_clk -> async            8.91     8.00  all (9 inputs, worst ... -> host_irq_n$tr_io.T)
   FAIL     ref_clk -> rx_sclk           7.66     6.67  all (15 inputs)
   1103 cross-domain flop inputs in 26 pairs, 86 crossing rows and 26 pair rows in the document, 12 failed

The four heartbeat rows are missing because the pause check is newer than
the netlist. The others are real. Reset assertions into rx_sclk (the rx
root and leaves, the rx bridge reset and the ingress FIFO's flush flag)
take 6.78 to 7.66 ns against one rx_sclk period of 6.67 ns, so their loads
may enter reset one cycle apart, and IRQ_N leaves its output register 0.91
ns later than the 8 ns of ``doc/interface.rst``. The same four pairs fail
in the log of that run (``python3 scripts/crossing_check.py
build/flow/pnr/seed6/nextpnr.log``: 6.83, 8.91, 7.44 and 7.66 ns, 4 of 26
failed). The last routed check, on fc69a34, had passed them at 5.03, 6.05,
2.80 and 2.02 ns.

The check was seen to fail on three bad inputs of its own. A copy of this
document with the frame number bound of tx_sclk to core_clk lowered from
13.3 to 2.0 ns adds ``FAIL tx_sclk -> core_clk 2.62 2.00
u_frame_timer.core_frame*``. A copy that names ``u_lvds_rx.u_align.u_lock_level_sync``
instead of ``u_lock_sync`` adds ``MISSING rx_sclk -> core_clk ...
u_lvds_rx.u_align.u_lock_level_sync: no routed path of the pair launched or
captured there``. A copy of the SDF with one ``SETUPHOLD`` line rewritten as
``SETUP`` stops with ``FAIL 1 unparsed SDF lines``.

Not checked: the hold side of any crossing, the skew between the bits of a
pointer or of SETPOINT (each bit is held to the whole bound instead), clock
skew, and any netlist routed after the pause check.
