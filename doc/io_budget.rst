I/O timing budgets
==================

Each external interface is budgeted at the pins. Figures marked (assumed)
were not measured and do not come from a table of this device's grade; they
are board, far-end or family figures that the board design must confirm.
Device figures marked (family) are the generic DDR X2 figures that the
ECP5 and ECP5-5G High-Speed I/O Interface technical note quotes from the
family data sheet for the fastest interface rate (section "Timing
Analysis for High-Speed DDR Interfaces"); our edge clocks run at 300 MHz,
below the 400 MHz at which they are given, so we take them unchanged.

nextpnr times the fabric side of both gearboxes (rx_sclk and tx_sclk at
150 MHz) but not the pin-to-IDDRX2F and ODDRX2F-to-pin paths or the 300 MHz
edge clocks, which run only inside the I/O cells. Those paths are covered by
the budgets below.

Ingress LVDS
------------

The line framer forwards a 300 MHz clock centred in the data eye on
PCLKT6_0. ECLKSYNC0 of bank 6 distributes it to the nine IDDRX2F of the
eight data lanes and the frame lane, all in bank 6, so every lane is sampled
by the same edge clock at a static point. No input delay element is used.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - unit interval at 600 Mb/s
     - 1.667 ns
   * - half unit interval, clock edge to either data edge
     - 0.833 ns
   * - IDDRX2F setup at the pins, centred clock (family)
     - 0.320 ns
   * - IDDRX2F hold at the pins, centred clock (family)
     - 0.320 ns
   * - line framer data-to-clock skew at its pins (assumed)
     - +-0.200 ns
   * - board skew between any data pair and the clock pair (assumed)
     - +-0.050 ns
   * - clock jitter and duty-cycle error, peak (assumed)
     - 0.100 ns
   * - inter-symbol interference on the pair (assumed)
     - 0.100 ns

Each side of the eye loses 0.200 + 0.050 + 0.100 + 0.100 = 0.450 ns, so the
data is valid from 0.383 ns before to 0.383 ns after the clock edge at the
pins. The IDDRX2F needs 0.320 ns on each side, which leaves 0.063 ns of
margin per side. The board must keep every ingress pair within 0.050 ns of
the clock pair and the line framer within 0.200 ns at its pins, or the
margin is gone.

Skew of whole bit times is absorbed in the fabric and is not part of this
window. Each lane aligner finds its lane's bit offset from the lane marker,
and the deskew of ``rx_frame_align`` absorbs up to ``SKEW_MAX`` = 24 byte
times (192 bit times, 320 ns) between the earliest and the latest lane.
A lane whose skew exceeds that is reported as a deskew failure and the frame
is not locked. Skew below one bit time cannot be corrected, because the
sampling point is static, which is why the board figure above is tight.

Egress LVDS
-----------

PLL A drives tx_eclk through ECLKSYNC0 of bank 2, which reaches bank 3
through the neighbour path, and tx_eclk90, a quarter period later, through
ECLKSYNC1 of bank 2. The eight data lanes and the frame lane leave ODDRX2F
cells on tx_eclk. The forwarded clock leaves an ODDRX2F on tx_eclk90 with a
fixed 1010 pattern, so its edges fall in the middle of each bit at the pins.
Its parallel side is clocked by tx_sclk, which comes from tx_eclk and not
from tx_eclk90. That is safe only because its inputs are constant.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - unit interval at 600 Mb/s
     - 1.667 ns
   * - clock shift of tx_eclk90, nominal
     - 0.833 ns
   * - ODDRX2F output skew, data against data (family)
     - +-0.160 ns
   * - skew between ECLK0 and ECLK1 of bank 2 at the pads (assumed)
     - +-0.100 ns
   * - added skew of bank 3 lanes through the neighbour edge clock (assumed)
     - +-0.150 ns
   * - PLL A output jitter, peak (assumed)
     - 0.100 ns
   * - VCO phase step of CLKOS, one VCO period of 600 MHz halved
     - exact, 0.833 ns

For a lane in bank 3 the data is valid at our pins from
0.833 - 0.160 - 0.100 - 0.150 - 0.100 = 0.323 ns before the forwarded clock
edge until 0.323 ns after it. A lane in bank 2 has 0.473 ns on each side.
The fgOTN mapper at the far end must therefore capture with a setup and hold
of at most 0.323 ns each, after the board skew between its pairs and the
clock pair (assumed at most 0.050 ns, which leaves 0.273 ns for the far end's
own setup and hold). The far end's figures are not known to us and are an
assumption of this budget.

The frame lane and the data lanes come from one edge clock and one
serializer, so the far end sees them in the same bit time. Lane order and
P/N swaps of the board are applied in the fabric from the pin table
(``doc/pins.rst``) and cost no timing.

QSPI host port
--------------

The host port is oversampled in the ctrl domain and has no clock of its own
in the device. Its budget is given with the protocol in ``doc/interface.rst``
(Timing): the SCK limit is 10 MHz, with both phases at least 45 ns, 3 ns of
margin on the target-to-host path and 7 ns on the host-to-target path, from
the assumed host, board and pad figures listed there.

Reset and interrupt pins
------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Rule
     - Reason
   * - ``host_reset_n``
     - low for at least 1 ms
     - It resets both PLLs through the synchronized reference-domain reset,
       and the PLL reset pulse must meet the PLL's minimum (1 ms, assumed
       from the family's PLL timing). Assertion is asynchronous and reaches
       every domain at once. Release passes three reference flops.
   * - ``host_reset_n``
     - edges no faster than 1 ns, no glitch while high
     - Any low pulse asserts every reset, so the board must filter noise.
   * - ``host_irq_n``
     - host polls or samples level, pull-up of at most 4.7 kOhm (assumed)
     - The pin is open drain. With 20 pF of load (assumed) the rise takes
       about 0.2 us, far inside the 41 us monitor window that sets the
       fastest change of an interrupt source.

``host_irq_n`` is a level output from a ctrl register, so the host needs no
timing relation to any internal clock. ``host_reset_n`` needs none for its
assertion, and its release may fall anywhere in a reference cycle.

What is not covered
-------------------

- No figure of the pin-to-gearbox paths comes from nextpnr, and none was
  measured on a board.
- The family figures are for the fastest interface rate and are not the
  data sheet's table for speed grade 8.
- The bit order of IDDRX2F and ODDRX2F follows the primitives'
  documentation and is checked only against the simulation models in
  ``sim/ecp5/``.
