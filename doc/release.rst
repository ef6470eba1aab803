Release notes
=============

Release 1.0 of the converter image for the LFE5U-85F, speed grade 8,
CABGA381. These notes are for the board and host teams. The record of the
release build, with every figure below, is ``runs/release-1.0.md``.

Release 1.0 is not signed off yet. The release build of ``make release``
closes only when the committed seed and two of three sweep seeds meet every
clock and the routed crossing check passes; the state of each is in the
record and in the README (Status).

What the image does
-------------------

- Takes OSU containers from the line framer on eight 600 Mb/s LVDS lanes
  and a frame lane, with the board's lane order and pair swaps applied in
  the fabric, and aligns the lanes from their markers.
- Carries up to 512 services and 4.0 Gb/s in total, at rates from 1.5 to
  50 Mb/s, in four engine groups of 128 services.
- Writes each container into its service's page of the elastic store,
  with SECDED on every store word.
- Recovers each service's rate with its own digital PLL, in one of the loop
  profiles of the specification, and holds the rate over an ingress outage
  (holdover), with relock when containers return.
- Sends every service on the fgOTN sub-slot bus on eight LVDS lanes, a
  frame lane and a forwarded clock, timed from the 25 MHz reference.
- Takes service commands (add, delete, re-rate, group share) from the host
  in batches over QSPI, checks them against a shadow of the tables and
  applies every command of a batch in the same egress frame on both clock
  domains that hold service state.
- Reports per-service counters, per-unit counters and status, clock
  monitors for each clock and an interrupt.

What it does not do
-------------------

- It has never been loaded on a board. Every result comes from simulation
  and from the open flow's timing analysis.
- It does not measure the LVDS eyes. The I/O timing of both buses rests on
  ``I/O timing budgets``, with figures that the board must confirm (below).
- nextpnr does not analyse the 300 MHz edge clocks of the gearboxes.
- The area targets of the plan (70% of LUT positions, 176 DP16KD) are not
  met (known issue 1).

Bring-up sequence
-----------------

1. Power up with ``host_reset_n`` low for at least 1 ms, with the 25 MHz
   reference running.
2. Release ``host_reset_n``. Both PLLs start, and each counts as locked
   256 reference cycles after its LOCK rises. PLL A releases ctrl and core,
   PLL B releases loop. The store pool then clears for about 164 us before
   core counts as up.
3. Over QSPI, read ID (0x000) and STATUS (0x002). Wait for bits 0 and 1
   (PLLs locked), bits 4 to 7 (clocks good), bits 8 to 11 (domains up) and
   bit 12 (command processor ready). The ingress clock is taken about
   164 us after it is present, then rx leaves reset and the aligner locks
   on the lane markers.
4. Read the clock counts (0x008 to 0x00B) about 82 us after the ctrl reset,
   when the first full monitor window has ended, and enable the interrupts
   wanted in IRQ_ENABLE (0x004).
5. Set the group shares if other than 33 words, then queue the first add
   (CMD_FNOM, then CMD_PUSH with bit 31 to commit) and poll CMD_STATUS
   until bit 16 falls. CMD_RESULT gives the outcome of each entry. The
   service starts at frame n0 of the batch (CMD_FRAME).

A ctrl reset from the pin or from a loss of PLL A lock in the middle of a
batch leaves the entry in flight cancelled on both sides: its result reads
4, STATUS bit 16 is set, and STATUS bit 15 reads 1 until the cancel has
reached both sides.

SOFT_RESET bit 3 takes effect at the next frame start on the egress lanes,
also when the bit has been cleared before it. That frame is sent as zeros
and tx enters reset 16 tx cycles later, so the far end sees only whole
frames, and the frame after a short reset keeps the frame grid. A cancel
leaves the descriptor and the share channel as if the cancelled command had
not been sent. A board reset or a loss of PLL A lock still
cuts the frame in flight. SETPOINT keeps its value through a ctrl reset,
like the shares and CMD_RESULT, and a CMD_PUSH with bit 31 is taken or
refused whole.

Resources and timing
--------------------

The record gives the utilization by unit and for the die, the timing table
of the committed seed and of the sweep, the crossing check and the hashes
of the netlist and the bitstream. The bitstream is not part of the
repository; ``make release`` rebuilds it from the committed files, and one
seed of one netlist gives the same configuration and bitstream in every run
(``runs/repro-seed6.md``).

Board assumptions to confirm
----------------------------

The figures marked (assumed) in ``I/O timing budgets`` are the board's to
confirm before the first load:

- ingress: line framer data-to-clock skew at its pins within +-0.200 ns,
  board skew between any data pair and the clock pair within +-0.050 ns,
  clock jitter and duty-cycle error below 0.100 ns peak, inter-symbol
  interference below 0.100 ns;
- egress: the far end captures with a setup and hold of at most 0.273 ns
  each after 0.050 ns of board skew between its pairs and the clock pair;
  skew between the two edge clocks of bank 2 within +-0.100 ns and the
  added skew of bank 3 lanes within +-0.150 ns, PLL A jitter below
  0.100 ns peak;
- host port: SCK at most 10 MHz with both phases at least 45 ns, with the
  host, board and pad figures of ``Host and board interface`` (Timing);
- ``host_reset_n`` low for at least 1 ms and free of glitches while high;
  ``host_irq_n`` is open drain and needs a pull-up of at most 4.7 kOhm.

The pins, banks and bank voltages are frozen in ``Pin and bank plan``.

Known issues
------------

The README lists every known issue with its record. Those that a board or
host team meets:

- The area targets of the plan are not met (README known issue 1).
- Closure margins and the routed crossing bounds of the release build
  (known issues 2, 14 and 24).
- ``host_irq_n`` is an AND-OR of flops and can pull low for a few ns when
  an enable is cleared in the cycle in which its status bit sets (known
  issue 33).
- After an rx reset the lane aligner assumes one zero word from the
  IDDRX2F output register (known issue 7).
- The line framer's waits are assumed to stay within 40 slots at full
  load; services that start together can wait longer (known issue 9).
- The host reaches a domain through QSPI no earlier than 592 to 1,110 of its
  cycles after its release, 17,250 for core (known issue 10).
- A counter read completes in 6 core cycles unless 31 earlier reads met
  one unbroken run of events on its input (known issue 12).
- A core reset in the multiframe that announces pending commands loses
  those announcements (known issue 25).

What was not checked
--------------------

- Nothing has been loaded on a board or measured in the lab.
- The bit order of IDDRX2F and ODDRX2F follows the primitives'
  documentation and is not confirmed on hardware.
- The netlist simulation runs the smoke case only; the other cases run on
  the RTL.

Documents
---------

- ``Converter specification``: behaviour, loop arithmetic, sizes and margins.
- ``Host and board interface``: ports, QSPI protocol, registers, commands.
- ``Pin and bank plan``: balls, banks, bank voltages, lane order and swaps.
- ``Clocks and resets``: clocks, reset leaves and the start sequence.
- ``Clock crossings``: every crossing with its synchronizer and bound.
- ``I/O timing budgets``: both LVDS buses, the host port, reset and
  interrupt pins.
- ``Floorplan``: regions of the pre-place script.
- ``Unit boundaries``: buses between the units and the register address map.
- ``Implementation flow``: the flow, its stages and run records.
- ``Design review``: faults found, their fixes and covering tests.
