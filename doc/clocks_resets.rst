Clocks and resets
=================

The converter runs from two clock sources. The board's 25 MHz reference
feeds two PLLs, which give the egress, core, loop and ctrl clocks, and the
forwarded ingress clock gives the receive side its own clock. Each domain has
its own reset, asserted asynchronously and released on the domain's clock.
The clock crossings between the domains are listed in
``doc/crossings.rst``.

Clocks
------

PLL A runs its VCO at 600 MHz from the reference (CLKOP 300 MHz as
feedback, CLKOS 300 MHz at 90 degrees, CLKOS2 100 MHz, CLKOS3 50 MHz). PLL B
runs its VCO at 560 MHz (5 MHz at the phase detector, CLKOP 80 MHz as
feedback). Both are in ``u_clock_reset``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Buffer and line
     - Units
   * - ``ref_clk``
     - 25 MHz
     - pin C18, PLL A's dedicated input
     - global (line 0 in the fc69a34 run)
     - ``clock_reset`` (lock qualification, edge clock start, rx presence,
       ctrl reset stretch), window of ``clock_monitor``
   * - ``rx_eclk``
     - 300 MHz
     - ``rx_clk`` pins H2 and G1
     - ``u_rx_eclksync`` (ECLKSYNCB), bank 6 ECLK0
     - IDDRX2F of ``lvds_rx``
   * - ``rx_sclk``
     - 150 MHz
     - ``u_rx_div`` (CLKDIVF by 2) of rx_eclk
     - global (line 3)
     - ``lvds_rx`` (lane and frame alignment, write side of the ingress
       FIFO), rx end of the bridge, monitor counter
   * - ``tx_eclk``
     - 300 MHz
     - PLL A CLKOP
     - ``u_tx_eclksync``, ECLK0 of banks 2 and 3
     - ODDRX2F of the data and frame lanes
   * - ``tx_eclk90``
     - 300 MHz, 90 degrees
     - PLL A CLKOS
     - ``u_tx_eclksync90``, bank 2 ECLK1
     - ODDRX2F of the forwarded clock ``tx_clk``
   * - ``tx_sclk``
     - 150 MHz
     - ``u_tx_div`` (CLKDIVF by 2) of tx_eclk
     - global (line 1)
     - ``lvds_tx``, tx side of ``egress_framer``, ``frame_timer`` (frame
       cycle and number), tx end of the bridge, monitor counter
   * - ``core_clk``
     - 100 MHz
     - PLL A CLKOS2
     - global (line 5)
     - ``ingress_delineation``, ``store_pool``, timestampers, mapper backs,
       ``service_counters``, core side of ``egress_framer`` and
       ``lvds_rx``, core copy of the frame tick, core end of the bridge,
       core side of the command, event and count FIFOs
   * - ``loop_clk``
     - 80 MHz
     - PLL B CLKOP
     - global (line 4)
     - loop engines, mapper fronts, loop copy of the frame tick, loop end
       of the bridge, loop side of the command, event and count FIFOs
   * - ``ctrl_clk``
     - 50 MHz
     - PLL A CLKOS3
     - global (line 2)
     - ``host_interface``: QSPI target, host registers, command processor,
       ctrl ends of the bridges, ctrl side of the clock monitor

The RTL instantiates no DCCA, so nextpnr puts the six fabric clocks on
global lines itself. The line numbers are those of the fc69a34 run, whose
netlist still put the core hold and the loop reset on lines 6 and 7. Only
global lines 0 to 7 can drive logic in nextpnr, so two are left after the
clocks.

Clock start
~~~~~~~~~~~

The tx edge clock starts in ref cycles after PLL A counts as locked: stop
both ECLKSYNCB at step 2, release the divider at step 6, restart at step 10
and report ready at step 15. The divider is held in reset until then, so the
gearboxes see a fixed phase of SCLK to ECLK. The rx divider cannot be held,
because the monitor counts rx_sclk to find the clock. When the monitor
reports the clock present, ``u_clock_reset`` stops rx_eclk, pulses the
divider reset for one ref cycle, restarts the clock one cycle later and
reports ready at step 5. The stop lasts three ref cycles, well inside the
1% window of the monitor. A loss of lock or of the ingress clock drops the
ready flag at once and the sequence runs again when the clock is back.

Resets
------

Requests and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every domain reset starts as a request in ``u_clock_reset``, an OR of flop
outputs of the ref and ctrl domains, and for tx of the ref domain and of the
tx flop that passes SOFT_RESET bit 3 on at a frame boundary. The request
sets the root synchronizer and every leaf of the domain at once. The root
has two stages and a leaf one, so every load of rx, core, loop and tx leaves
reset three cycles of its own clock after the request ends, in the same
cycle. The ctrl reset has no leaf and releases through a root of three
stages, also three cycles.
Each leaf drives only its own group of loads, so the placer can put it
beside them. The release then crosses the die once, as a register path of
the domain from the root to the first flop of each leaf, and no reset needs
a global line. The leaves carry ``keep`` so that
synthesis does not merge them.

.. list-table::
   :header-rows: 1

   * - Domain
     - Request
     - Root
     - Leaves and their loads
   * - ref
     - ``host_reset_n`` low
     - ``u_clock_reset.u_ref_rst``, 3
     - none, the ref logic of ``clock_reset`` and the RST of both PLLs
   * - ctrl
     - board reset, PLL A not locked, 16 ref cycles after SOFT_RESET bit 4
     - ``u_clock_reset.u_ctrl_rst``, 3
     - none, all of ``host_interface`` on ctrl
   * - core
     - board reset, PLL A not locked, SOFT_RESET bit 1
     - ``u_clock_reset.u_core_rst``, 3
     - ``u_core_rst`` (store pool, core tick), ``u_rx_core_rst`` (core side of
       ``lvds_rx``), ``u_framer_core_rst`` (``egress_framer``), and the hold
       leaves below
   * - loop
     - board reset, PLL B not locked, SOFT_RESET bit 2
     - ``u_clock_reset.u_loop_rst``, 3
     - ``u_loop_rst`` (loop tick), ``u_host_loop_rst`` (loop side of the host),
       ``g_group[g].u_loop_rst`` (loop engine, mapper front, count FIFO)
   * - tx
     - board reset, tx edge clock not ready (also after any loss of PLL A
       lock), SOFT_RESET bit 3 from ``u_lvds_tx.u_serializer.soft_due`` at
       the next frame start on the lanes
     - ``u_clock_reset.u_tx_rst``, 3
     - ``u_tx_rst`` (frame cycle), ``u_pins_tx_rst`` (serializer of
       ``lvds_tx`` and the registered tx register request beside it),
       ``u_lvds_tx.g_pin_rst[p].u_leaf`` (the ODDRX2F of ``tx_data[p]``, and
       of ``tx_frame`` for p = 8), ``u_framer_tx_rst`` (tx side of
       ``egress_framer``), ``u_host_tx_rst`` (tx end of the bridge)
   * - rx
     - board reset, rx edge clock not ready (ingress clock absent),
       SOFT_RESET bit 0
     - ``u_clock_reset.u_rx_rst``, 3
     - ``u_rx_rst`` (the aligner of ``lvds_rx``), ``u_lvds_rx.g_lane_rst[p].u_leaf``
       (the IDDRX2F and lane logic of pair p), ``u_lvds_rx.u_fifo_rst``
       (write side of the core crossing's FIFO), ``u_host_rx_rst`` (rx end
       of the bridge)

A PLL counts as locked when its LOCK, after two ref flops, has been high for
256 ref cycles (10.24 us). A drop of LOCK clears the count at once, so the
domains that depend on it enter reset two or three ref cycles after the
drop.

Core hold
~~~~~~~~~

After a core reset the store pool writes its 16384 words with a pattern that
decodes as uncorrectable. The units that move traffic stay in reset until it
is done, through hold leaves (``u_delineation_hold``, ``u_counters_hold``,
``u_host_hold`` and ``g_group[g].u_core_hold``, 3 flops each). They are set
by the core request like the other leaves and released three cycles after
their root. The counters and the host take ``hold_request``, the core leaf
OR'ed with the store's clear flag. The engine groups and the delineation take
``traffic_request``, which also waits for the 82nd core tick since the
release, as does the framer's frame validity. The clear starts at the
release, which can fall anywhere in a frame, and ends 81.92 frames later, so
without the tick the traffic would resume one frame early after a release
in the first 16 cycles after a tick. The host's core bridge, command FIFO read
side and setpoint copy take ``u_host_hold``, so the host sees the core as down
until the clear ends (see the README's known issues).

The egress framer derives the read reset ``read_rst`` (``u_read_rst``) from
the core reset. It waits until the frame in flight has been written to the
tx FIFO and tx has had 64 core cycles to take it out, and it asserts at once
when tx is in reset as well. The framer's read side, the core side of the tx
FIFO and the mappers' region reads and count intake take it.
Each mapper's packer write queue takes the AND of its back's hold and its
read reset, so that a core reset lets the drain finish the frame that the
framer still reads and a tx reset alone does not stop it. Both inputs are
core-domain leaves released on a core clock edge, so the AND is released
on an edge as well (``doc/spec.rst``, Resets of the mapper).

Local resets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Domain
     - Request
     - Purpose
   * - ``u_host.u_<k>_bridge_rst``
     - rx, core, loop, tx
     - domain leaf or ``clock_lost[k]``
     - holds the domain end of the bridge while its clock is flagged lost,
       by the window count or by a heartbeat stopped for 640 ns
   * - ``u_host.u_monitor.u_ref_rst``, ``g_domain[k].u_rst``
     - ref and each measured domain
     - ctrl reset
     - the monitor restarts with ctrl, not with the measured domain, because
       rx is held in reset while its clock is absent
   * - ``u_host.u_core_hold``, ``u_commands.u_core_ack_hold``,
       ``u_commands.u_loop_ack_hold``
     - ctrl, 6 flops
     - core hold of the host, loop reset of the host
     - masks the false pulses that the reset of a ``pulse_sync`` source makes
   * - ``u_lvds_rx.u_align.u_rx_rst_core``
     - core
     - rx reset
     - drops ``rxw_valid`` and ``rx_locked`` even when rx_sclk has stopped
   * - FIFO flush flags
     - both sides of every FIFO
     - either side's reset
     - flushes both sides, so no word crosses a reset

Global lines
~~~~~~~~~~~~

No reset is on a global line in this RTL. The core hold (about 14,000 flops)
and the loop reset (about 2,200 flops) were on lines 6 and 7 in fc69a34, and
every other reset was on general routing, where the tx reset limited tx_sclk
across the die (``runs/pnr-fc69a34.md``). The leaves replace both global
lines and that long path. What nextpnr now does with the request nets and
the root-to-leaf paths has not been routed yet.

What a reset clears
~~~~~~~~~~~~~~~~~~~

Only state that must start known is reset. Memories are never reset, and
the store is cleared by its own walk.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset to a known state
     - Kept
   * - core
     - frame validity, delineation and timestamper state (every non-idle
       service to acquiring, epoch to 0), store read and write pipelines,
       mapper back sweep, counter pipelines, framer read side (through
       ``read_rst``), core bridge end, core tick
     - service configuration and pending commands, shares and pending shares,
       CID table, counter values, ``core_frame``
   * - loop
     - loop engine state (F, I, acc as in ``doc/spec.rst``), pending events,
       mapper front counters, loop tick
     - configuration and pending commands, coefficients, ``loop_frame``
   * - tx
     - frame cycle, pacer, serializer, data and frame gearboxes, tx end of
       the bridge
     - frame toggle and egress frame number (no reset, so the count resumes),
       the forwarded clock gearbox (never reset, the far end keeps its clock)
   * - rx
     - lane and frame alignment, lock, ingress counters, gearboxes, rx end
       of the bridge
     - nothing of note
   * - ctrl
     - host registers, QSPI target, command queue state, group sums (then
       rebuilt), frame copy, bridge ctrl ends, monitor
     - command shadow, shares and SETPOINT (block RAM and flops without
       reset), command results, and a cancel still owed with its n0 and the
       sides owed it

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The frames affected are given in ``doc/spec.rst`` (Resets, Reset frames).

.. list-table::
   :header-rows: 1

   * - Domain
     - Traffic during and after the reset
   * - rx
     - ingress stops and rx_locked drops, every non-idle service goes to
       holdover, egress continues
   * - core
     - frames carry the frame-not-valid flag until the store clear has ended
       and the mappers visit again, then services reacquire
   * - loop
     - the mapper sends code 0 for every non-idle service until counts
       return, loops restart from F_nom
   * - tx
     - lanes send zeros and the frame tick stops, services go to holdover,
       the frame number resumes from where it stopped
   * - ctrl
     - no effect on traffic, but commands are not taken until the frame
       number has advanced two multiframes, and a cancel still owed is sent
       once its side is up

Power-up order
~~~~~~~~~~~~~~

1. At configuration every leaf starts set, so every load is held before its
   request has had a clock edge.
2. ``host_reset_n`` holds the ref logic and both PLLs in reset. Three ref
   cycles after it rises the PLLs start.
3. Each PLL counts as locked 256 ref cycles after its LOCK rises.
4. PLL A locked releases ctrl (3 ctrl cycles) and the core request. Core
   leaves release 3 core cycles later, the store clears for 16384 core
   cycles (164 us), and the hold leaves release 3 cycles after that.
5. PLL A locked also starts the tx edge clock (15 ref cycles), after which
   tx leaves reset and the first frame starts 16 tx cycles later.
6. PLL B locked releases loop.
7. The monitor reports the ingress clock from its second window after the
   ctrl reset (about 82 us), but ``u_clock_reset`` takes the presence only
   after 4096 ref cycles (164 us) without a ctrl reset. rx then restarts its
   edge clock and leaves reset about 5 ref cycles later.

Special cases of the ctrl reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- SOFT_RESET bit 4 acts only when CS_N is seen high, so the status of the
  write reaches the host first. The ref side takes its rising edge and holds
  the ctrl reset for 16 ref cycles, because the reset clears the bit that
  requested it.
- The ctrl reset clears SOFT_RESET, so it also releases any domain that the
  host held in reset with bits 0 to 3.
- The clock monitor restarts with ctrl and its counts are valid about 82 us
  later. The rx presence seen by ``u_clock_reset`` is frozen for the reset
  and 4096 ref cycles after it, so a ctrl reset alone leaves rx running.
  The ref side sees the reset no later than the drop of presence, because
  both follow the ref flop that asserts the ctrl reset and arrive well
  inside one ref period.
- The domain ends of the bridges are not reset. The ctrl end sets its reset
  flag, lowers its request, and the domain counts as up again once the
  domain end has seen the request low.
- The command shadow and the shares are kept. The group sums are rebuilt
  from the shadow (about 10 us), and the processor is not ready until the
  frame number has advanced by two multiframes.
- A cancel that the command processor still owes a side is kept with its n0,
  because that side may hold the cancelled command. It is sent once the side
  is up and the frame copy has been taken again. The ctrl reset clears
  SOFT_RESET, so a side that the host held in reset is released by it and
  receives the cancel as soon as it is up again.
- A ctrl reset from SOFT_RESET waits until the command batch in hand is
  done. One from the reset pin or from a loss of PLL lock during a batch
  turns the entry in flight, which the reset does not clear, into a cancel
  owed to both sides: the entry reads result 4, STATUS bit 16 is set and
  STATUS bit 15 reads 1 until both sides have taken the cancel (see
  ``doc/interface.rst``, Colliding requests).
