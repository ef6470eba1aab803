Floorplan
=========

We floorplan the whole die with a pre-place script for nextpnr-ecp5,
``syn/floorplan.py``. It creates rectangular regions, assigns every logic,
flip-flop, distributed RAM, block RAM and multiplier cell of a unit to its
region by the cell's hierarchical name prefix (for example
``g_group[2].u_loop.``), checks that the regions hold their units, and
constrains the cells to their regions. The longest matching prefix decides,
and a cell that matches no prefix stays free. ``make pnr``, ``make seeds`` and
``make pnr-diag`` run the script with ``--pre-place`` when ``FLOORPLAN`` names
it (``make FLOORPLAN="--pre-place syn/floorplan.py" pnr``), and the place
and route stamp includes it, so a change of the floorplan reruns place and
route. The flow leaves it out today. At 86% of the LUT positions neither
placer legalised the die with it (``runs/pnr-placers.md``). At 80% the
static placer placed two seeds with it and one routed, with every clock
but core_clk met, as on the best seed without it (``runs/pnr-634a4bf.md``).
The frame timer's group copies of the loop and core tick and frame are
held in the timer's region at the centre by the script.

The aim is to keep each engine group in one patch of the die, to put the
receive and transmit sides next to their pins, and to shorten the nets that
missed timing on the unconstrained runs of fc69a34 (``runs/pnr-fc69a34.md``):
the mapper spread over two or three patches, the loop tick and the tx reset
across the die, and the receive side's register port.

Device grid
-----------

Coordinates are the tile coordinates of nextpnr, x from left to right and y
from the top edge down. The script reads the grid from ``ctx`` and stops when
the device differs from the one the regions were written for.

.. list-table::
   :header-rows: 1

   * - Resource
     - Where
   * - logic tiles, 8 LUT4 and 8 flip-flops each
     - x 2 to 124, y 2 to 93, except the rows below
   * - DP16KD, 52 per row
     - rows y 22, 46, 70 and 82, in pairs of columns from x 4 to 120
   * - MULT18X18D, 52 per row
     - rows y 10, 34 and 58, in pairs of columns from x 4 to 119
   * - ingress lanes, rx clock and frame
     - left edge, y 47 to 86, rx edge clock at y 46 and 47
   * - egress lanes, tx clock and frame
     - right edge, y 29 to 86, tx edge clock at y 46
   * - QSPI and host pins
     - top edge, x 6 to 13
   * - core and ctrl clock buffers, global resets
     - top centre, x 67, y 0

Regions
-------

The die is split into a left strip for the host and the receive side, a right
strip for the transmit side, and four quadrants for the engine groups. The
store's block RAMs sit on the two middle EBR rows across the quadrants, with
the write logic on the left and the read logic on the right.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles x, y
     - Unit
     - Logic today
     - EBR today
     - MULT today
     - Logic, budget
     - EBR, budget
   * - ``rx``
     - 2-19, 35-93
     - ``u_lvds_rx``, ``u_delineation``, rx reset synchronizer
     - 5,565 of 7,920, 70%
     - 3 of 24, 13%
     -
     - as today
     - as today
   * - ``host``
     - 2-19, 2-33
     - ``u_host`` without its four register bridges
     - 2,896 of 4,320, 67%
     - 4 of 8, 50%
     -
     - as today
     - as today
   * - ``tx``
     - 117-124, 23-93
     - ``u_framer``, ``u_lvds_tx``, tx reset synchronizer
     - 2,672 of 4,224, 63%
     -
     -
     - as today
     -
   * - ``group0``
     - 20-71, 2-51
     - timestamper and mapper of group 0
     - 10,800 of 19,136, 56%
     - 4 of 44, 9%
     -
     - 7,648, 40%
     - 12 of 44, 27%
   * - ``group1``
     - 64-120, 2-51
     - timestamper and mapper of group 1
     - 11,371 of 20,976, 54%
     - 4 of 50, 8%
     -
     - 7,648, 36%
     - 12 of 50, 24%
   * - ``group2``
     - 20-71, 41-93
     - timestamper and mapper of group 2
     - 10,784 of 20,384, 53%
     - 4 of 66, 6%
     -
     - 7,648, 38%
     - 12 of 66, 18%
   * - ``group3``
     - 64-120, 41-93
     - timestamper and mapper of group 3
     - 11,174 of 22,344, 50%
     - 4 of 75, 5%
     -
     - 7,648, 34%
     - 12 of 75, 16%
   * - ``loop0`` to ``loop3``
     - 44-67 or 68-91, 22-46 or 46-70
     - loop engine of the group whose quadrant holds the region
     - 2,246 to 2,304 of 4,224, 53 to 55%
     - 5 of 20 or 22, 23 to 25%
     - 4 of 10 or 11, 36 to 40%
     - as today
     - as today
   * - ``store``
     - 20-120, 44-72
     - the 72 block RAMs of ``u_store`` on rows 46 and 70
     -
     - 72 of 88, 82%
     -
     -
     - 64 of 88, 73%
   * - ``store_write``
     - 20-67, 44-72
     - the store's write pipeline (``stw``, ``w1``, ``w2``, clear, error inject)
     - 647 of 9,984, 6%
     -
     -
     - as today
     -
   * - ``store_read``
     - 68-120, 44-72
     - the store's arbiter, read pipeline and bank multiplexer
     - 742 of 11,024, 7%
     -
     -
     - as today
     -
   * - ``counters``
     - 44-91, 71-93
     - ``u_counters``
     - 1,838 of 8,448, 22%
     - 12 of 21, 57%
     -
     - as today
     - as today
   * - ``frame_timer``
     - 60-75, 40-52
     - ``u_frame_timer``
     - 41 of 1,536, 3%
     -
     -
     - as today
     -
   * - ``top_half``, ``bottom_half``
     - 2-124, 2-46 and 2-124, 46-93
     - block RAMs of the mappers of groups 0 and 1, and 2 and 3, when the
       quadrants cannot hold them
     -
     - 40 of 104, 38%, and 40 of 156, 26%
     -
     -
     - not used

Today's figures are the packed cells of the netlist of fc69a34 (TRELLIS_COMB
for logic) against the sites of the same type in the region, as the script
prints them. The budget columns take each mapper at 5,000 LUT positions and
8 DP16KD and the store at 64 DP16KD, with every other unit as today, in LUT
positions of ``scripts/area_by_unit.py`` (2,648 for a timestamper, so
7,648 for a group region). Flip-flops stay below 70% in every
region (the loop engines are the highest at 67 to 68%).

Each share is that of one region alone. The quadrants overlap by 8 columns
and 11 rows, and the loop, store, counter and timer regions lie inside them,
so the shares of overlapping regions cannot simply be added. The script
checks the joint fit instead (see below).

Reasons
-------

- The receive side sits on the left edge between y 35 and 93, beside the
  ingress lanes and the rx edge clock. Delineation is in the same region,
  because it takes the frames of the lane aligner and feeds the timestampers
  and the store's write side on its right.
- The host sits above the receive side, under the QSPI pins. Its four
  register bridges are free, because each has one side in the ctrl domain
  and one in the domain of its unit, and the placer can put the unit side
  next to the unit. The rx bridge, whose address path missed rx_sclk, is
  then next to the receive side's read multiplexer.
- The transmit side takes the right edge from y 23 down, over the span of
  the egress lanes (y 29 to 86) and next to the tx edge clock. The tx reset
  synchronizer is held in this region, so the tx reset no longer crosses
  the die from a synchronizer placed near the host.
- Each engine group has a quadrant with two EBR rows and a DSP row. The
  timestamper and the mapper share the quadrant, so a mapper is no longer
  placed in two or three patches.
- Each loop engine has a region inside its quadrant, 24 columns wide,
  between two EBR rows and across the DSP row between them (row 34 for
  groups 0 and 1, row 58 for groups 2 and 3), so its multipliers and state
  RAMs are within 12 rows of its logic. The four loop regions meet at the
  die centre, where the frame timer is held, so the loop tick starts between
  the four engines rather than at one side of the die.
- The store's block RAMs take the two middle EBR rows, 46 and 70, from x 20 to
  120. The write pipeline, which merges the four timestampers' writes, is in
  the left half, and the read pipeline, which serves the four mappers, is in
  the right half, toward the framer.
- The counters take the bottom EBR row at the centre of the die, between
  groups 2 and 3 and below the store. The top EBR row is needed by the
  block RAMs of groups 0 and 1, and the bottom row is the one the store
  leaves.

Cells held
----------

By default the script holds only the block RAMs, the multipliers, the frame
timer and the rx and tx reset synchronizers in their regions. The logic of
every unit follows its block RAMs and multipliers through its nets, and the
checks still cover the whole assignment. ``FLOORPLAN_LOGIC=1`` holds every
cell.

We hold the logic only on request because of the static placer. It spreads
the cells without regard to regions and then legalises each cell by a random
search outward from its spread position, ripping up the cells it meets. A
unit spread outside its region is legalised slowly, and with every cell held
the trial of seed 3 spent over an hour in that step (``runs/pnr-floorplan.md``).
The block RAMs and multipliers are legalised in a separate, earlier step
(290 cells), after which they stay fixed while the logic is spread.

A held block RAM or multiplier is constrained to a twin of its region that
contains only the sites of its type. The refinement placer looks for a new
bel in a window of a few tiles around the cell, clamped to the bounding box
of the cell's region, and retries until it finds one. A swap can move a held
cell out of its region, and if the window, clamped to the bounding box of
the whole region, then holds no site of the cell's type, the placer never
returns. The twin's bounding box ends on the sites themselves, so the window
always holds one. Seed 2 hung this way before the twins were added.

Today's mappers
---------------

The mappers of today's netlist take 80 block RAMs, and the whole die uses 207
of 208. The quadrants and the store rows cannot hold them together, and the
script's check finds 183 of 207 block RAMs placeable. When that happens the
script moves the block RAMs of each mapper to its half of the die
(``top_half`` or ``bottom_half``), and the mapper's logic keeps its
quadrant as its region. With the budget of the redesigned mapper (8 block RAMs each, 151 on
the die) every block RAM fits its own region and the halves are not used.

Checks
------

The script stops with an error, before placement, when one of these fails:

- The device grid read from ``ctx`` differs from the one the regions were
  written for (logic columns and rows, EBR rows, DSP rows).
- A prefix of a unit matches no cell, for example after an instance was
  renamed, which would otherwise leave the unit free.
- A region has fewer sites of a type than cells of that type constrained to
  it.
- The regions together cannot hold their cells. For every cell type the
  script computes a maximum flow from the cells of each region to the sites
  of each overlap class (the set of regions a site lies in), with the free
  cells allowed anywhere. The flow must carry every cell.

It prints the table of today's figures above at every run, with ``over aim``
where a share exceeds 75%. With ``FLOORPLAN_DUMP=<file>`` set it also writes
the regions, their capacities and the device sites as JSON, from which the
picture is drawn.

Picture
-------

.. figure:: floorplan.png

   Regions over the device grid, generated by ``python3
   scripts/floorplan_png.py <dump> doc/floorplan.png`` from the dump of
   ``syn/floorplan.py``. Filled: rx (orange), host (grey), tx (pale yellow)
   and the quadrants of groups 0 to 3 (blue, light blue, violet, teal), with
   the overlap of two quadrants in their mean colour. Outlined: the loop
   regions (pink), the store's write and read halves (yellow), the counters
   (light grey) and the frame timer (white). The dots are block RAM sites
   (orange) and multiplier sites (red), and dark tiles belong to no filled
   region.

Trial runs
----------

The trial runs are in ``runs/pnr-floorplan.md``. They use the netlist of
fc69a34 (``make synth``, the netlist of ``runs/pnr-fc69a34.md``) with the
command of ``make pnr-seed-3``, which now includes the script, on a copy of
the tree at ceef9e7 with the floorplan files added. With this script seed
3 routed in 2,279 s of router1, and with the version before the twin
regions in 4,781 s:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - fc69a34, seed 3
     - Without twins, seed 3
     - This script, seed 3
   * - core_clk
     - 100
     - 80.91
     - 74.56
     - 69.85
   * - loop_clk
     - 80
     - 75.83
     - 93.41
     - 96.66
   * - rx_sclk
     - 150
     - 139.43
     - 145.35
     - 137.74
   * - tx_sclk
     - 150
     - 122.56
     - 144.15
     - 159.62

We draw these conclusions:

- The floorplan removes the misses of loop_clk and tx_sclk, because the
  loop tick and the tx reset are now local. The rx register port is now
  placed together, and what is left of its miss (0.2 to 0.6 ns) is logic
  depth.
- core_clk is worse. Its path is still the issue engine of the mapper's
  prefetch, which needs the pipeline stage of the redesign, and the mapper
  logic, which is not held, spread toward the framer.
- With today's 207 block RAMs the mappers' RAMs cannot stay in their
  quadrants. The figures for the redesigned mapper show room in every
  region, so the quadrant layout should be tried again with that netlist,
  with the mapper logic held if the placer allows it.

The placer does not keep every held cell in its region. In each routed run
three block RAMs of a loop engine were outside, because the refinement placer does not check the
region of a cell it moves back during a swap. A check of the routed netlist
against the regions is needed before the floorplan is relied on.
