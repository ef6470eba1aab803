Implementation flow
===================

The design is built for the LFE5U-85F, speed grade 8, CABGA381 with Yosys and
its built-in ``read_slang`` front end, nextpnr-ecp5 and ecppack. Simulation
and lint use Verilator and Icarus. Every target of the root ``Makefile``
writes under ``build/flow/`` and fails when its tool or an input is missing.

Inputs
------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``syn/rtl_files.f``
     - the RTL in compile order, in sections SHARED, UNITS and TOP; every
       target reads it
   * - ``constraints/pin_list.csv``
     - the frozen pinout, source of ``constraints/converter.lpf`` and
       ``rtl/pin_map_pkg.sv`` (see ``doc/pins.rst``)
   * - ``syn/lint.vlt``
     - Verilator waivers, each with its reason
   * - ``syn/stages.txt``, ``syn/stages_pending.txt``
     - the stages of ``make test`` and those not built yet
   * - ``tests/mutants/table.csv``
     - planted faults and the check that must catch each

The ECP5 primitives are resolved from the cell library of the Yosys
installation (``ecp5/cells_bb.v`` under ``yosys-config --datdir``). It is read
with ``read_slang -v`` rather than ``read_verilog -lib``, because only the
former keeps the parameters of the PLL and the gearboxes.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``test``
     - every stage of ``syn/stages.txt``, in four lanes side by side, with a
       time per stage
   * - ``lint``
     - Verilator ``--lint-only -Wall``, Icarus ``-g2012`` and ``read_slang``
       with ``hierarchy -check`` on the whole list, top ``converter_top``
   * - ``lint-shared``
     - the same three tools on each module of the SHARED section
   * - ``model``
     - ``make -C model``
   * - ``synth``
     - ``synth_ecp5 -nowidelut -top converter_top``, JSON in
       ``build/flow/synth/``; without wide-LUT muxes the mapper took 4% fewer
       LUT4 and the whole design about the same
   * - ``pack``
     - ``nextpnr-ecp5 --pack-only`` with the LPF on the netlist of
       ``synth``, and a utilisation table that fails when a resource exceeds
       the device
   * - ``pnr``
     - place and route on the committed ``SEED`` with the static placer and
       router1, and with the pre-place script of ``FLOORPLAN`` when it is
       given, writing the routed JSON,
       the Trellis configuration, the JSON report, the log,
       ``timing.txt`` and ``status`` into ``build/flow/pnr/seed<N>/``;
       ``status`` holds nextpnr's exit status, or 1 when a clock is missed
       or a report section is missing, and is kept whatever it holds, so a
       failed or stopped seed is not placed and routed again on the same
       netlist and constraints until its folder is deleted
   * - ``seeds``
     - ``SEEDS`` (the committed seed and three others) side by side, then a
       summary that passes when the committed seed and two of the three
       others meet every clock; a run still routing after ``PNR_TIMEOUT``
       seconds (3.5 h) is stopped and counts as a miss
   * - ``placements``
     - placement only, with the options of ``pnr``, of every seed in
       ``PLACE_SEEDS`` (1 to 12), ``PLACE_JOBS`` side by side, into
       ``build/flow/place/seed<N>/``, then a table of the wire length after
       placement and the estimated rate of each clock, least wire first, from
       ``scripts/placements.py``, which fails on a log without a finished
       placement or an estimate. A diagnostic: on the release RTL the seed
       with the least wire did not route within 3.5 h and the fifth did
       (``runs/closure-seed.md``)
   * - ``pnr-diag``
     - the ``pnr`` command with ``--timing-allow-fail`` into
       ``build/flow/pnr/diag/``, a diagnostic run that writes its netlist when
       a clock fails and is never a sign-off
   * - ``paths``
     - the SDF of the routed netlist of ``PATH_SEED`` (default ``SEED``),
       written by nextpnr from ``routed.json`` without placing or routing
       again, and the worst endpoints of ``PATH_CLOCK`` (default
       ``core_clk`` at ``PATH_NS`` = 10) with their paths, from
       ``scripts/sdf_paths.py``, in ``paths_<clock>.txt`` of the seed's
       folder
   * - ``bit``, ``placement``
     - ecppack of the committed seed when its ``status`` is 0, and the
       placement picture of that seed, which nextpnr writes also when a clock
       fails; neither places or routes a seed whose ``status`` is kept
   * - ``ooc``
     - the ``ooc`` target of every ``tb/unit/*/Makefile``
   * - ``release``
     - the stages of ``syn/release_stages.txt`` in three lanes side by
       side: ``synth``, ``seeds``, ``bit``, ``crossings`` and ``placement``;
       the ``release`` target of ``tb/top/``, ``tb/first_cycle/``, line
       coverage of ``tb/coverage/`` and the netlist smoke test of
       ``tb/netlist/``; and the ``release`` target of ``model/``. Then
       ``scripts/release_record.py`` writes ``build/flow/release/record.md``
   * - ``io-trial``
     - the pinout trial of ``syn/io_trial/`` (``runs/io-trial.md``)
   * - ``clean``
     - removes ``build/flow`` and ``build/mutants``

A target that calls the Makefile of another area first checks that the called
target has a recipe, since an empty phony target would pass without doing
anything.

Synthesis and place and route rerun when the content of their inputs
changes, not their dates. A stamp under ``build/flow/stamps/`` holds the
SHA-256 of the RTL list and files, or of the LPF, with the options and the
tool version, and is rewritten only when that text changes, so a new
checkout with a cached ``build/`` reuses the netlist.

nextpnr reports only the worst path of each clock. ``scripts/sdf_paths.py``
times every register-to-register path of one clock from the SDF, with the
maximum of each delay triple, zero clock skew as in nextpnr's report, and
no carry delay through the upper half of a CCU2C, which nextpnr's own
analysis also leaves out. On the routed seeds 1, 2 and 4 of d9fc4bf its
worst core_clk slack was -1.645, -1.035 and -1.155 ns against nextpnr's
-1.610, -1.035 and -1.146 ns (``runs/pnr-d9fc4bf.md``). A line of the SDF
that it cannot parse ends the run with an error.

``scripts/area_by_unit.py`` lists the LUT positions, flip-flops, block RAMs
and multipliers of each instance of the synthesized netlist
(``runs/synth-fit.md``). A LUT position is a LUT4, one of the two LUTs of a
CCU2C or one of the six that a TRELLIS_DPR16X4 takes, which is how nextpnr
counts Total LUT4s at pack.

Options by stage
----------------

- Synthesis: ``synth_ecp5`` with its defaults, which map LUTs with ABC9 in
  this Yosys version. No other option is set until the full design shows a
  need.
- Place and route: ``--85k --package CABGA381 --speed 8``, the generated LPF
  and ``--seed``. We never pass ``--timing-allow-fail``,
  ``--lpf-allow-unconstrained`` or ``--allow-fabric-eclk``, so a missed clock,
  an unplaced port or an edge clock off its dedicated path ends the run.
- Clock constraints come from the LPF only. ``FREQUENCY`` is set on
  ``ref_clk`` (25 MHz) and ``rx_clk`` (300 MHz), and nextpnr derives the PLL,
  ECLKSYNCB and CLKDIVF outputs from them.
- Packing of the bitstream: ``ecppack --compress``.

Timing reports
--------------

``scripts/report.py`` reads a nextpnr log and prints the utilisation (LUT4,
TRELLIS_COMB, TRELLIS_FF, DP16KD, MULT18X18D, I/O, PLL), the final Fmax of
every clock with its target, slack and result, the hold result, and the
largest delay of every clock pair. It takes the timing after routing, never
the placer's estimate. With ``--clock name=MHz`` it also requires exactly
those clocks at those targets, which catches a clock that lost its
constraint. The full-design runs use:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target, MHz
   * - rx_sclk, tx_sclk
     - 150
   * - core_clk
     - 100
   * - loop_clk
     - 80
   * - ctrl_clk
     - 50
   * - ref_clk
     - 25

It fails on a missing section or clock, a line it cannot parse, a resource
beyond the device, a clock below its target and any hold violation. A failing
clock appears in the log as an ERROR line rather than Info, and both are
read. Note that nextpnr prints the hold count
only when it is not zero, so "no violations" is read from the absence of that
line.

nextpnr times the fabric paths into and out of IDDRX2F and ODDRX2F on the
SCLK domains, but not the 300 MHz edge-clock side of the gearboxes, and it
has no input or output delay constraints for this family. The I/O timing of
both LVDS buses is therefore a budget in the documents, not a tool result.

``scripts/placement_png.py`` draws the placement from a routed JSON at four
pixels per tile: logic blue, EBR orange, DSP red, I/O green and clock
resources white. With ``--units`` (the form ``placement`` uses) each logic
tile takes the colour of the unit with most cells in it.

Only global lines 0 to 7 of the device can drive logic in nextpnr, and the
six clocks take lines 0 to 5. No reset is on a global line. Each reset
reaches its loads through leaves placed beside them
(``doc/clocks_resets.rst``).

The place and route stamp covers the LPF, ``syn/floorplan.py``, the placer
and ``FLOORPLAN``, so a change of the floorplan reruns place and route. The
floorplan and its reasons are in ``doc/floorplan.rst``. At 86% of the LUT
positions the static placer did not leave strict legalisation and HeAP
stopped on a cell that the regions left no room for
(``runs/pnr-placers.md``). At 80% both placers finish, and the static
placer used less wire and routed sooner, so the flow runs the static placer
without the floorplan. The floorplan with the static placer was tried on
two seeds at 80% (``runs/pnr-634a4bf.md``).

Stages of make test
-------------------

``scripts/stages.py`` runs the stages of ``syn/stages.txt`` and prints each
stage's name, command, output, result and time, then a summary. Each stage
belongs to a lane. The lanes run side by side and the stages of one lane run
in their order, so packing follows synthesis. A stage writes its output to
``build/stages/`` and the runner prints it whole when the stage ends. A stage
runs when all its inputs exist. A stage with a missing input fails unless
``syn/stages_pending.txt`` names it, and then it prints a NOT BUILT YET line on
every run. A pending stage whose inputs have appeared runs anyway. A stage
that runs longer than 60 minutes is stopped with all its processes and
fails. The
``unit/*`` line expands to every folder under ``tb/unit/``, so a testbench is
picked up as soon as its folder exists and fails until it has a Makefile.

The checks lane holds the pins check, shared lint, whole-design lint, model
build, model unit tests, short model statistics and the unit testbenches. The
sims lane holds the short top-level testbench, the first-cycle bench, the
four-state run and the netlist INITVAL check. The flow lane holds synthesis
and packing, and the faults lane the planted faults.

Planted faults
--------------

``scripts/mutants.py`` plants each row of ``tests/mutants/table.csv`` in a
copy of the tree under ``build/mutants/<id>/`` and runs the stage named in
its check column there. A row passes only when that stage fails. Each named
stage first runs once on an unmutated copy. Its rows wait until it has
passed there, and a stage that fails there leaves its rows unjudged and the
run failed. The baselines and rows share the workers (nine in CI); the
baselines go first, and a free worker takes the waiting row whose stage's
baseline took longest, so the slowest rows do not start last.

- A row names its line by content, with whitespace matched loosely. When the
  text occurs on no line or on more than one, the run fails and the row must
  be moved to the rewritten line with the same fault.
- A row whose stage does not exist yet is printed as waiting on every run.
- ``draw`` appends rows for lines picked with a fixed seed, each with a fault
  from the operator list below. Existing rows are never changed by a draw.
  A row leaves the table only when its fault does not build or its logic is
  deleted, and a row shown to be equivalent is marked ``equivalent`` and
  stays.

.. list-table::
   :header-rows: 1

   * - Operator
     - Files
     - Fault
   * - invert-condition
     - RTL
     - ``if (c)`` becomes ``if (!(c))``
   * - swap-operands
     - RTL
     - the two arms of a ternary, or the operands of ``-``, ``<``, ``>``,
       ``<=``, ``>=``
   * - constant-off-by-one
     - RTL
     - the first constant of the expression plus one
   * - bit-index
     - RTL
     - a constant bit index or range moved by one
   * - drop-reset-assignment
     - RTL
     - one assignment of a reset branch removed
   * - and-or-swap
     - RTL
     - ``&`` and ``|``, ``&&`` and ``||`` exchanged
   * - io-type, move-locate, frequency
     - LPF
     - another IO_TYPE, a LOCATE on a free ball of the bank, half the
       FREQUENCY
   * - csv-io-type, csv-move-ball, csv-bank-voltage, csv-pair-swap,
       csv-frequency
     - pin list
     - the same faults in the source rows, plus a flipped pair swap

Declarations of ports, nets and parameters are not drawn, because their
faults are width errors that lint reports or defaults that every instance
overrides.

Continuous integration
----------------------

``.ci/run`` installs make, g++ and python3 with apt-get where they are
missing, checks that every EDA tool runs and prints its version, and then runs
``make test`` with HOME set to an empty temporary folder. It aims at 20
minutes in total.

Run records
-----------

A run that decided something gets a note in ``runs/``: the command, the
commit it ran on (``git rev-parse --short HEAD``, and whether uncommitted
files were part of it), the figures that ``scripts/report.py`` printed, a few
excerpt lines of the log, and for a failure the cause and the fix with a
before-and-after table. Whatever was not run or not checked is said there.
