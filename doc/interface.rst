Host and board interface
========================

The converter is controlled through a QSPI target in the 50 MHz ctrl domain.
Every transaction carries one 32-bit register access at a 16-bit word
address. Bits 15 to 10 of the address select a unit and bits 9 to 0 are the
unit's own register address. Registers of the ctrl domain answer at once.
Every other unit is reached through the bridge of its clock domain, which
ends each access with a status, so a stopped or reset domain never holds the
port. Service commands are queued in the ctrl domain, checked against a
shadow of the service tables and sent to the core and loop domains as
messages.

Ports
-----

Balls, banks and standards come from ``doc/pins.rst``, which is generated
from ``constraints/pin_list.csv``. Every LVDS port is one differential pair,
named by its P ball.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Bank
     - Ball (P, N)
     - Clock
   * - ``ref_clk``
     - in
     - LVCMOS25
     - 2
     - C18
     - 25 MHz reference
   * - ``rx_clk``
     - in
     - LVDS25
     - 6
     - H2, G1
     - 300 MHz forwarded ingress clock
   * - ``rx_data[0]`` to ``rx_data[7]``
     - in
     - LVDS25
     - 6
     - G2 F1, J4 J5, J3 K3, H1 K1, L4 L5, M4 N5, N4 P5, N3 M3
     - rx_clk, DDR, centred
   * - ``rx_frame``
     - in
     - LVDS25
     - 6
     - K2, J1
     - rx_clk, DDR, centred
   * - ``tx_clk``
     - out
     - LVDS25
     - 2
     - J19, K19
     - 300 MHz, tx_eclk90
   * - ``tx_data[0]`` to ``tx_data[7]``
     - out
     - LVDS25
     - 2 (0 to 3), 3 (4 to 7)
     - K16 K17, C20 D19, E20 F19, G19 H20, L16 L17, N16 M17, N19 N20, P20 R20
     - tx_eclk, DDR
   * - ``tx_frame``
     - out
     - LVDS25
     - 3
     - L20, M20
     - tx_eclk, DDR
   * - ``qspi_sck``
     - in
     - LVCMOS33
     - 0
     - C6
     - host clock, oversampled by ctrl
   * - ``qspi_cs_n``
     - in
     - LVCMOS33
     - 0
     - C7
     - oversampled by ctrl
   * - ``qspi_io[0]`` to ``qspi_io[3]``
     - inout
     - LVCMOS33
     - 0
     - D6, E6, D7, E7
     - oversampled by ctrl, driven from ctrl
   * - ``host_reset_n``
     - in
     - LVCMOS33
     - 0
     - D8
     - asynchronous, low active
   * - ``host_irq_n``
     - out
     - LVCMOS33
     - 0
     - E8
     - ctrl, open drain, low active

``host_irq_n`` is driven low or left floating, so the board needs a pull-up.
``host_reset_n`` resets every domain and both PLLs. The lane order and the
pair swaps of the board are listed in ``doc/pins.rst``.

QSPI protocol
-------------

Transactions
~~~~~~~~~~~~

A transaction starts when CS_N falls and ends when it rises. SCK idles low
(mode 0, mode 3 also works). The host drives IO3 to IO0 after each falling
edge and the target samples them at each rising edge, most significant
nibble first, with bit 3 of a nibble on IO3. The target drives its nibbles
after a rising edge for the host to take at the next rising edge. Every
phase is four bits wide and the edge numbers below count rising edges from 0.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Edges 0 to 1
     - Edges 2 to 5
     - Then
   * - write
     - 0x02
     - command
     - address
     - data on edges 6 to 13, turnaround on 14 to 77, status on 78 to 79
   * - read
     - 0x0B
     - command
     - address
     - turnaround on 6 to 69, status on 70 to 71, data on 72 to 79

The host releases IO after the last address or data nibble. The target
starts to drive IO after the first turnaround edge, with 0 during the
turnaround, and releases it as soon as CS_N rises. A transaction with any other command
code has the read format and returns the status ``refused``. Edges past the
last ones in the table return 0.

The turnaround is 64 SCK cycles, 6.4 us at the SCK limit. The slowest access,
one that times out in a bridge, delivers its status about 265 ctrl cycles
(5.3 us) after the rising edge of its last request nibble, so the status is
ready in time at any SCK rate up to the limit.

Status byte
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Meaning
   * - 0xA0
     - OK
   * - 0xA1
     - timeout: the unit did not acknowledge within 256 ctrl cycles
   * - 0xA2
     - reset: the target domain is in reset, or was reset during the access
   * - 0xA3
     - refused: unknown command, unmapped address, or a request that the
       command queue cannot take

The high nibble 0xA tells a missing target (IO pulled up) from a status. Read
data is 0 unless the status is OK. An error status guarantees no effect.

Timing
~~~~~~

SCK, CS_N and IO pass one two-flop synchronizer in the ctrl domain. A rising
edge of SCK is seen one or two ctrl cycles after it reaches the pins, and the
IO nibble is taken from the same synchronizer stage. The figures marked
(assumed) are board and host figures that were not measured.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ctrl period
     - 20 ns
   * - skew between SCK and IO, pins to synchronizer (assumed)
     - 3 ns
   * - host clock to output after the falling edge (assumed)
     - 0 to 10 ns
   * - target clock to pad, LVCMOS33 (assumed)
     - 8 ns
   * - board flight, each way (assumed)
     - 1 ns
   * - host setup before the rising edge (assumed)
     - 5 ns

- Host to target. The nibble must be stable from 3 ns before the rise until
  two ctrl periods plus 3 ns after it, so the high phase of SCK must last
  at least 43 ns.
- Target to host. The new nibble appears two to four ctrl periods after the
  rise, at most 80 ns, and reaches the host after 9 ns more. With 5 ns setup
  the period must be at least 94 ns.

The SCK limit is therefore 10 MHz (ctrl / 5), with both phases at least
45 ns, which leaves 3 ns on the target-to-host path and 7 ns on the
host-to-target path. CS_N must fall at least 50 ns before the first rising
edge, rise at least 50 ns after the last falling edge, and stay high for at
least 100 ns between transactions. After a ctrl reset the first rising edge
must come after the reset has ended.

A transaction that ends early leaves its access running. While that access
is outstanding, the next transaction is refused.

Register map
------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Base
     - Unit select
     - Unit
     - Domain
   * - 0x0000
     - 0
     - ``host_interface``
     - ctrl
   * - 0x1000
     - 4
     - ``lvds_rx``
     - rx
   * - 0x2000
     - 8
     - ``ingress_delineation``
     - core
   * - 0x2400
     - 9
     - ``store_pool``
     - core
   * - 0x2800
     - 10
     - ``service_counters``
     - core
   * - 0x2C00
     - 11
     - ``egress_framer``
     - core
   * - 0x3000 + 0x400 g
     - 12 + g
     - ``arrival_timestamper`` g
     - core
   * - 0x4000 + 0x400 g
     - 16 + g
     - ``justification_mapper`` g, core side
     - core
   * - 0x5000 + 0x400 g
     - 20 + g
     - ``loop_engine`` g
     - loop
   * - 0x6000 + 0x400 g
     - 24 + g
     - ``justification_mapper`` g, loop side
     - loop
   * - 0x7000
     - 28
     - ``lvds_tx``
     - tx

Any other unit select is refused. Offsets below are word addresses inside a
unit. Counters are 32 bits and wrap. Unlisted offsets read 0.

Unit registers
~~~~~~~~~~~~~~

.. list-table:: lvds_rx (rx domain)
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x00
     - RO
     - status: bit 0 frame lock, 1 deskew done, 2 frame lane found, 3 frame lane inverted, 4 frame lane in window, 8 + p pair p found, 16 + p pair p inverted
   * - 0x01
     - RO
     - logical lane of each physical pair, pair p in bits 3p+2 to 3p
   * - 0x02
     - RO
     - bit offset of each pair, pair p in bits 4p+2 to 4p
   * - 0x03
     - RO
     - frame lane bit offset in 2:0, frame lane skew in 12:8
   * - 0x04, 0x05
     - RO
     - skew of each pair in bytes, pairs 0 to 3 in 0x04 and 4 to 7 in 0x05, pair j of the word in bits 8j+4 to 8j
   * - 0x08 to 0x0D
     - RO
     - frames delivered, bad frames, lock losses, frame lane errors, dropped frames, deskew failures
   * - 0x10
     - W
     - control: bit 0 realign, bit 1 clear counters
   * - 0x11
     - RW
     - scratch

.. list-table:: ingress_delineation (core)
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x000
     - RW
     - CID table address, incremented after each data write
   * - 0x001
     - RW
     - CID table data: bit 9 valid, bits 8 to 0 service
   * - 0x010 to 0x013
     - RO
     - even port: HEC, type, alignment and unknown CID errors
   * - 0x018 to 0x01B
     - RO
     - odd port: the same four
   * - 0x020
     - RO
     - wait-word CRC errors

.. list-table:: store_pool (core)
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x000
     - RO
     - reads with one bit corrected (a word read again counts again)
   * - 0x001
     - RO
     - reads with two bad bits (a word read again counts again)
   * - 0x002
     - RW
     - error injection: bits 6 to 0 and 14 to 8 are two bit numbers of the 72-bit stored word (0 to 71, a larger number flips nothing, and two equal numbers flip nothing), bits 16 and 17 arm them; cleared when the next written word takes them
   * - 0x003
     - RO
     - last error: bit 31 seen, bit 16 uncorrectable, bits 13 to 0 word address

.. list-table:: arrival_timestamper g (core)
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x000 to 0x007
     - RW
     - timeout of each profile in frames, 0 for none
   * - 0x010
     - RW
     - snapshot index; a write takes a snapshot of that service
   * - 0x011
     - RO
     - snapshot status: bit 31 ready, 17 command pending, 14 to 12 profile, 11 to 10 overflow run, 9 to 8 stale run, 7 to 4 epoch, 1 to 0 state
   * - 0x012 to 0x015
     - RO
     - A_s, TS of the stale run, frame of the last acceptance, TS of the overflow run
   * - 0x020
     - RO
     - containers dropped for an idle service
   * - 0x021
     - RO
     - containers dropped while every service is held

.. list-table:: loop_engine g (loop)
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x000 + 2p
     - RW
     - Kp of profile p, signed
   * - 0x001 + 2p
     - RW
     - Ki of profile p, signed, kept through a loop reset
   * - 0x010
     - RO
     - events replaced before their visit (overrun)
   * - 0x011
     - RO
     - events dropped for their age, older than two loop frames at the visit
       that would use them, whether found at the drain or at the visit
   * - 0x020
     - RW
     - service index; a write takes a snapshot
   * - 0x021 to 0x024
     - RO
     - F, I, F_nom, and state in bits 1 to 0 with the profile in bits 6 to 4

.. list-table:: egress_framer (core)
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x00
     - RO
     - frame number, building flag, bit 17 frame valid
   * - 0x01
     - RO
     - shares in force
   * - 0x02
     - RO
     - pending share flags
   * - 0x04 to 0x07
     - RO
     - next share and n0 of each group
   * - 0x08 to 0x0C
     - RO
     - frames built, aborted, late commands, idle frames, underruns
   * - 0x10
     - W
     - control
   * - 0x11
     - RW
     - scratch

.. list-table:: lvds_tx (tx)
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x00
     - RO
     - frames sent
   * - 0x01
     - RO
     - start slips
   * - 0x04, 0x05
     - RO
     - lane map and inversion from the pin table
   * - 0x10
     - W
     - control
   * - 0x11
     - RW
     - scratch

.. list-table:: justification_mapper g, core side
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x000
     - RO
     - identity 0x4A4D in bits 31 to 16, group in bits 1 to 0
   * - 0x001
     - RO
     - sweep busy, descriptors ready, loop side down, words packed
   * - 0x002
     - RO
     - share in force, next share and pending flag
   * - 0x003
     - RO
     - frame at which the next share takes effect
   * - 0x004
     - RO
     - last and longest sweep in core cycles
   * - 0x005 to 0x00E
     - RO
     - missed fetches, words read as not valid, segment overruns, frames sent with code 0 for want of counts, events dropped, traces dropped (simulation only, 0 in the image), store reads, re-reads, dropped reads, uncorrectable reads
   * - 0x00F
     - W
     - bit 0 clears the counters
   * - 0x010
     - RO
     - frame ticks that came before a sweep had ended
   * - 0x011
     - RO
     - fetch backlogs, 32 bits, wraps, cleared by 0x00F bit 0: one for each entry of the urgent, normal or re-read queue that is still queued when the second core frame tick after its queuing arrives
   * - 0x012
     - RO
     - bit 0 set by the first fetch backlog, cleared by 0x00F bit 0

.. list-table:: justification_mapper g, loop side
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x000
     - RO
     - identity 0x4A4D in bits 31 to 16, group in bits 1 to 0
   * - 0x001
     - RO
     - share in force, next share and pending flag
   * - 0x002
     - RO
     - frame at which the next share takes effect
   * - 0x003 to 0x006
     - RO
     - segment overruns, deferrals, counts dropped, counts out of range
   * - 0x007
     - RO
     - wanted total and deferrable count of the frame being summed, as far
       as it has been summed
   * - 0x00F
     - W
     - bit 0 clears the counters



Host registers
~~~~~~~~~~~~~~

Unmapped addresses in this unit are refused. Writes to read-only registers
are ignored with status OK.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - R
     - 0x66674F54
     - constant
   * - 0x001
     - VERSION
     - R
     - 0x00010000
     - major in 31:16, minor in 15:0
   * - 0x002
     - STATUS
     - R
     -
     - 0 PLL A locked, 1 PLL B locked, 2 ingress clock present, 7:4 clock
       good for tx, loop, core, rx (bit 4 rx), 11:8 domain up for tx, loop,
       core, rx (bit 8 rx), 12 command processor ready, 13 command batch
       busy, 14 a command may have reached one side only (sticky until a
       ctrl reset), 15 a cancel is still owed to core or loop, 16 the last
       batch was cut by a ctrl reset (cleared by the next accepted commit)
   * - 0x003
     - IRQ_STATUS
     - R, write 1 to clear
     - 0
     - 3:0 clock found out of range for tx, loop, core, rx (bit 0 rx),
       4 PLL B lost lock, 5 command batch done, 6 a bridge access ended with
       timeout or reset, 7 STATUS bit 14 was set
   * - 0x004
     - IRQ_ENABLE
     - RW
     - 0
     - same bits, IRQ_N is low while any enabled status bit is set
   * - 0x005
     - SOFT_RESET
     - RW
     - 0
     - 0 rx, 1 core, 2 loop, 3 tx, 4 ctrl; a set bit holds that domain in
       reset
   * - 0x006
     - SETPOINT
     - RW
     - 164
     - 7:0 setpoint S in bytes
   * - 0x007
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x008 to 0x00B
     - CLOCK_RX, CLOCK_CORE, CLOCK_LOOP, CLOCK_TX
     - R
     - 0
     - 15:0 cycles counted in the last 1024 ref cycles, 31 count in range
   * - 0x010
     - CMD_FNOM
     - RW
     - 0
     - F_nom (Q4.28) of the next queued command, or the share in words. It
       keeps its value after a push
   * - 0x011
     - CMD_PUSH
     - W
     -
     - queues {op, service, profile, CMD_FNOM}: 8:0 service, or group in
       1:0 for a share; 14:12 profile; 17:16 op (0 add, 1 delete, 2 re-rate,
       3 share); 31 commit after queuing
   * - 0x012
     - CMD_CONTROL
     - W
     -
     - 0 commit, 1 clear the queue (clear wins)
   * - 0x013
     - CMD_STATUS
     - R
     - 0
     - 9:0 entries queued, 16 batch busy, 17 processor ready
   * - 0x014
     - CMD_COUNT
     - R
     - 0
     - results of the last batch: 9:0 admitted, 19:10 refused by admission,
       29:20 refused as busy or invalid
   * - 0x015
     - CMD_FRAME
     - R
     - 0
     - 15:0 n0 of the last batch, 31:16 the egress frame last seen by ctrl
   * - 0x016
     - CMD_RESETS
     - R
     - 0
     - 9:0 entries of the last batch refused because a domain was in reset
   * - 0x020 to 0x023
     - SHARE g
     - R
     - 33
     - share of group g in the shadow, in words: 7:0 in force, 15:8 pending
       value, 16 a change is pending
   * - 0x024 to 0x027
     - LOAD g
     - R
     - 0
     - 28:0 bits 40 to 12 of the sum of the Q4.28 loads over the group's
       services, each the larger of the load in force and the pending load
       (the sum is shifted right by 12, not each load), in 2^-16 bytes per
       frame
   * - 0x100 to 0x13F
     - CMD_RESULT k
     - R
     - 0
     - results of queue entries 8k to 8k+7, entry j in bits 4(j mod 8)+3 to
       4(j mod 8): 0 not processed, 1 admitted, 2 refused by admission,
       3 refused as busy or invalid, 4 refused because a domain was in reset

A write of SOFT_RESET bit 4 returns its status first. The ctrl reset follows
when CS_N rises and the command processor has finished the batch in hand,
and every host register then returns to its reset value, except SETPOINT,
CMD_RESULT and SHARE g, which read state that a ctrl reset keeps. The host
can thus still read the result of every entry of the last batch after a ctrl
reset, while STATUS bit 14, CMD_COUNT and CMD_RESETS read 0, and the setpoint
in force in core does not move. STATUS bits 15 and 16
also read state that a ctrl reset keeps, so they are valid as soon as the
reset has ended.
SOFT_RESET bits 0 to 3 hold their domain in reset until they are cleared.
The tx reset of bit 3 starts at the next frame start on the lanes, up to one
frame after the write, so that no frame is cut (``doc/spec.rst``, Reset
frames). A bit 3 request that is cleared before that frame start is kept
and still resets tx.
The setpoint reaches the core domain as a level that is taken when two
successive samples agree.

Counter registers
~~~~~~~~~~~~~~~~~

``service_counters`` keeps seven 32-bit wrapping counters per service (id 0
accepted, 1 lost, 2 stale or duplicate, 3 overflow, 4 re-center, 5 replaced
bytes, 6 holdover). A re-centering container counts in id 4 only, not in
id 0. Id 6 counts an entry into holdover from the active state only. A counter is read indirectly: write COUNTER_SELECT, wait
until COUNTER_STATUS is 0 and read COUNTER_DATA. A read completes 6 core
cycles after the select write, so at the QSPI rate the value is always ready
by the next transaction. The specification (Clock monitors and counters)
derives this bound and gives the longer one that applies when an event
arrives in every cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x2800
     - COUNTER_SELECT
     - RW
     - 8:0 service, 18:16 id; a write starts a read, and is ignored while
       one is running
   * - 0x2801
     - COUNTER_DATA
     - R
     - value of the last completed read
   * - 0x2802
     - COUNTER_STATUS
     - R
     - 0 read running
   * - 0x2803
     - COUNTER_IGNORED
     - R
     - events with id 7, which are not counted

Service commands
----------------

The host queues up to 512 commands and commits them as one batch. Each entry
is taken with the values of CMD_FNOM and CMD_PUSH, and CMD_PUSH bit 31 or
CMD_CONTROL bit 0 commits the queue. A push or a commit that cannot be taken
returns the status ``refused``: a push while a batch runs or with the queue
full, and a commit with an empty queue, while a batch runs, or before the
processor is ready.

Every command of a batch gets the same n0, the first frame of the multiframe
after next, counted from the egress frame number last seen by ctrl. To make
sure that every message reaches the core and loop domains during the
multiframe in which it is taken, a batch starts only at a frame position
between 4 and 400 of a multiframe and waits otherwise. An admitted entry
takes 14 ctrl cycles including both acknowledges (480 adds took 134.5 us in
the unit testbench), so 512 entries end by position 472.
Clearing the queue while a batch waits for its position cancels it.

Each entry is checked in order against the shadow, so an entry sees the
effect of every admitted entry before it. A service or group whose command is
still pending counts with the larger of its load in force and its pending
load, and with the smaller of its share in force and its pending share.

- Refused as busy or invalid: an add of a service in use, a delete or
  re-rate of an idle service, F_nom outside 2^26 to 12.5 x 2^28, a share
  above 132 words or with service bits 8 to 2 set, or a service or group
  with a pending command.
- Refused by admission: an add, a re-rate or a share whose group afterwards
  has ``sum of load_s + 4 x 2^28 > 8 G_g x 2^28`` (the margin applies only
  to a group with some load), or a share that makes the four shares exceed
  132 words. For a share the larger of the old and the new share counts in
  that sum.
- Refused because of a reset: the core or the loop domain is down when the
  command is to be sent.
- Admitted: both domains have acknowledged the command. Only then is the
  shadow updated. Deletes are never refused by admission.

The command is written into a small FIFO toward each domain in one cycle.
Each domain acknowledges the cycle in which it presents the command to its
units (``cmd_*_valid``). A domain that resets before its acknowledge may or
may not hold the command, and its FIFO is flushed. The units keep their
tables through a reset of their domain and take a repeated command like the
first, so the processor sends the command again to that side once it is up,
and admits it after the acknowledge. When that is not possible before
position 500 of the multiframe that took the command, the entry is reported
as refused because of a reset, STATUS bit 14 is set, and the processor
cancels the command on both sides with a command that restores the
configuration in force. A side still in reset receives the cancel once it is
up, and no other command is sent before it has. A cancel still owed at a
ctrl reset is kept and sent after it (see ``doc/spec.rst``, Service
commands). STATUS bit 15 is set while a cancel is owed to either side.

A ctrl reset from the board reset pin or from a loss of PLL A lock does not
wait for the batch. When it lands while an entry is in flight (pushed toward
core and loop, its result and shadow write not yet written), that entry
reads result 4, is cancelled on both sides like an entry past the resend
deadline, and STATUS bit 16 is set until the next accepted commit. The
entries before it are admitted and the later ones read 0. A side that takes
a cancel after the n0 of the cancelled command holds the command from n0
until the frame at which it applies the cancel, which ``doc/spec.rst``
(Service commands) gives for each side.

A command stays pending until frame n0 + 4, by which every unit has made its
visit for n0, and is then folded into the shadow as the value in force. The
ctrl copy of the egress frame number comes from ``core_frame``: every change
is carried to ctrl with its value by a ``pulse_sync``.

The shadow keeps F_nom of every service, in force and pending, in block RAM,
with F_nom 0 for a service not in use (every admitted F_nom is at least
2^26), and the shares in flops without reset, so a ctrl reset
keeps them, as the other domains keep their tables. After a ctrl reset the
pending values are folded, the group sums are rebuilt from the shadow (about
10 us), and the processor is not ready until the frame number has advanced
by two multiframes, by which every command sent before the reset has taken
effect. At configuration the shadow holds no service and every share is 33
words.

Clock monitor
-------------

Each of rx_sclk, core, loop and tx_sclk counts its own cycles between two
toggles of a 1024-cycle reference window and hands the count to ctrl. The
nominal counts are 6144, 4096, 3276.8 and 6144, and a count outside +-1%
(6083 to 6205, 4056 to 4136, 3245 to 3309) flags the clock lost and sets its
IRQ_STATUS bit. A count reaches ctrl within a few cycles of the window end,
so a domain that has delivered none 32 ctrl cycles after the end reads as 0
and is flagged lost. A stopped clock is thus flagged within one window
(41 us). The first count after a ctrl reset covers a partial window and is
dropped, so the counts are valid about 82 us after the reset.

Beside the window count, each domain toggles a heartbeat every 16 of its
cycles, and ctrl flags the clock stopped when the heartbeat has not changed
for 32 ctrl cycles (640 ns). The domain end of each bridge is held in reset
while its clock is flagged lost by either check, so a request caught by a
stopping clock is dropped rather than carried out when the clock returns.
The heartbeat flag sets no IRQ_STATUS bit and does not reset the domain.

The rx clock is present while its count is in range. ``clock_reset`` holds rx
in reset while it is absent and releases it when it returns, after
restarting the rx divider. The presence seen by ``clock_reset`` is frozen
while ctrl is in reset and for 4096 ref cycles after, so a reset of ctrl
alone does not reset rx.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Held in reset while
   * - ctrl
     - host_reset_n is low, PLL A is not locked, or for 16 ref cycles after a
       SOFT_RESET bit 4 request
   * - core
     - host_reset_n is low, PLL A is not locked, or SOFT_RESET bit 1 is set
   * - loop
     - host_reset_n is low, PLL B is not locked, or SOFT_RESET bit 2 is set
   * - tx
     - host_reset_n is low, PLL A is not locked, the tx edge clock is being
       started, or SOFT_RESET bit 3 is set (from the next frame start on)
   * - rx
     - host_reset_n is low, the ingress clock is absent or its edge clock is
       being started, or SOFT_RESET bit 0 is set

A PLL counts as locked 256 ref cycles after its LOCK rises. Every reset is
asserted asynchronously. The rx, core, loop and tx resets are released three
cycles of their own clock after the request ends, two in the root
synchronizer and one in the leaf beside the loads. The ctrl reset is released
by a root of three stages.

A bridge refuses to start an access with status ``reset`` while its domain
is down. The domain counts as up when its side of the bridge has left reset
and has seen the request low, which the ctrl side learns a few ctrl cycles
later. An access that starts within about ten ctrl cycles after the reset
ends may therefore still end with ``reset``. A reset of the domain during an
access ends it with ``reset`` however short the reset was, because the reset
sets a flag in the ctrl domain asynchronously.

Requests that meet
------------------

Host commands and pipeline updates
  A command never writes a pipeline table. Each unit keeps the message in the
  service's pending entry and applies it at its own visit of the service for
  n0, inside the read-modify-write that the visit performs anyway, so no
  write races a visit. A repeated command after a domain reset carries the
  same fields and n0 as the first.

R_s read by the timestamper against the mapper's update
  The timestamper uses whichever value its read meets, before or after the
  mapper's visit in the current core frame, as the acceptance rules of the
  specification allow.

Counter increments against a host read
  A read takes a slot in the event order of the timestamper input of the
  group, and for replaced bytes also of the mapper input. Events that entered
  the read-modify-write pipeline before the slot are counted in the value.
  The read goes ahead of the events still waiting in the input's queue, and
  of one that arrives in the cycle the read takes its slot, and those are
  counted after it. The two partial counts of replaced bytes are taken at
  different cycles, so their sum is not a snapshot of both inputs at one
  instant. No event is ever lost.

CID table writes against lookups
  A lookup that meets a write of the same CID in the same cycle returns the
  new entry.

Two host accesses
  The QSPI port carries one access at a time, and the next transaction is
  refused while an access is outstanding. Within a bridge the ctrl side
  starts a new request only after the domain has released the acknowledge
  of the previous one. An acknowledge that arrives after its access timed
  out carries the tag of that access and is discarded.

Block RAM with two ports
~~~~~~~~~~~~~~~~~~~~~~~~

The DP16KD does not define a read of a word that the other port writes in the
same cycle. Each memory with a read port and a write port resolves that case
as below.

.. list-table::
   :header-rows: 1

   * - Memory
     - Meeting
     - Outcome
   * - counter partials, ``service_counters``
     - increment read against the write-back of the same counter
     - the read value is replaced by the forwarded sum, newest first
   * - command shadow, ``command_processor``
     - command read against a scrub write-back
     - cannot meet, because a batch waits for the last scrub write-back
   * - command queue and result codes, ``command_processor``
     - push against processing
     - cannot meet, because pushes are refused while a batch runs
   * - CID table, ``ingress_delineation``
     - header lookup (port B) or host read (port A) against host write
     - new entry (forwarded)
   * - store, ``store_pool``
     - read against write of the same word
     - new word (forwarded)
   * - service table, ``arrival_timestamper`` (three block RAMs, with the
       epoch and run lengths in distributed RAM on the same addresses)
     - header read against walk write-back
     - cannot meet, because the header reads its entry in stage 2 and the
       walk waits for a header of its own service on the input or in the
       pipeline
   * - loop state, ``loop_engine``
     - host snapshot against visit write-back
     - new entry (forwarded)

Memories that other units add later must be listed here with their outcome.

Colliding requests
------------------

The table gives the outcome wherever two requests can meet on one register,
counter, table or domain. Where the order is free, either outcome is
correct. Faults that the RTL still has are marked as such.

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - host write of 1 to a bit and a new event of that bit in the same
       cycle
     - IRQ_STATUS
     - the event wins, the bit stays set
   * - host write arming an error and a store write taking the old arming in
       the same cycle
     - store_pool 0x002
     - the word written in that cycle takes the old arming, and the new value
       of the host is kept for the next word
   * - host write of SETPOINT and a re-center in core
     - setpoint
     - the new value is taken in core a few core cycles after the ctrl
       write, once two samples agree, and a re-center in between uses the
       old value
   * - host realign and a lock step of the aligner in the same cycle
     - lvds_rx lock state
     - the realign wins
   * - counter clear and an event in the same cycle
     - counters of lvds_rx, egress_framer and both mapper sides
     - the clear wins, and the event of that cycle is not counted
   * - host read and an increment in the same cycle
     - a 32-bit unit counter
     - the read returns the value before that cycle's increment
   * - host read and events of the same service
     - ``service_counters`` partial counts
     - events already in the read-modify-write pipeline are in the value, the
       read goes ahead of the events waiting in the input's queue and of an
       event arriving in that cycle, and no event is lost. The queue holds
       one event for each earlier read that met the same unbroken run of
       events on the input, and it never fills in the converter
   * - COUNTER_SELECT write while a read runs
     - ``service_counters``
     - the write is ignored with status OK, the running read completes
   * - core reset while a counter read runs
     - ``service_counters``
     - the read is abandoned and COUNTER_STATUS and COUNTER_DATA read 0.
       The counter values are kept, but the few events still in the input
       queues and the pipeline at the reset are not counted
   * - host snapshot and the visit of the same service
     - timestamper and loop engine state
     - new entry (forwarded), and the loop scan waits one cycle for the
       snapshot
   * - two commands for one service, in one batch or in batches before
       frame n0 + 4 of the first
     - command shadow
     - the later one is refused as busy (result 3), the first stands
   * - two share commands for one group before n0 + 4 of the first
     - shares
     - the later one is refused as busy
   * - a share change and an add or re-rate in one group, in one batch or in
       one multiframe
     - group admission
     - the entries are checked in queue order, each against the smaller of
       the share in force and the pending share and the larger of the load in
       force and the pending load, so either order keeps the group inside its
       share in every frame
   * - CMD_CONTROL clear and commit in one write
     - command queue
     - clear wins
   * - push or commit while a batch runs, commit with a refused push
     - command queue
     - refused, no effect
   * - clear while the batch waits for its frame position
     - command queue
     - the batch is cancelled, no entry is sent
   * - a command to send while core or loop is down
     - command delivery
     - refused because of a reset (result 4), no domain takes it
   * - reset of core or loop after the command is sent and before it is
       acknowledged
     - command delivery
     - sent again to that side when it is up and admitted on its
       acknowledge, or result 4 and STATUS bit 14 when that is not possible
       by position 500 of the multiframe
   * - a command taken by a domain and a reset of that domain after it
     - pending entries
     - kept, the command takes effect at n0
   * - SOFT_RESET bit 4 (ctrl) while a command batch runs
     - command delivery and shadow
     - the ctrl reset waits until the batch is done, so every entry of the
       batch is in the shadow first
   * - ctrl reset from the reset pin or from a loss of PLL A lock while an
       entry of a batch is in flight (pushed, its result and shadow write not
       yet written)
     - command delivery and shadow
     - the reset does not wait. The entry reads result 4 and is cancelled on
       both sides with the owed cancel, STATUS bits 15 and 16 are set, the
       entries before it are admitted and the later ones read 0. A reset in
       the cycle of the shadow write, before the write lands, counts as in
       flight
   * - SOFT_RESET bit 4 (ctrl) while a cancel is still owed to a side
     - command delivery
     - the cancel is kept and sent to that side once it is up and the frame
       copy has been taken again, the entry's result 4 stays readable, and
       STATUS bit 15 reads 1 until every side owed the cancel has
       acknowledged it
   * - cancel received by a side after the n0 of the cancelled command
     - service tables of that side
     - the command is in force on that side from n0 until the visit that
       applies the cancel, at the frame given in ``doc/spec.rst`` (Service
       commands), and the two sides can differ in that frame
   * - SOFT_RESET written while an earlier access is still outstanding
     - QSPI port
     - the write is refused and has no effect, because the port takes no
       transaction while an access is outstanding
   * - SOFT_RESET bit 4 written
     - its own transaction
     - the status is sent first, the ctrl reset follows when CS_N rises
   * - access to a domain held by SOFT_RESET bits 0 to 3
     - bridge
     - ends at once with status reset, no effect
   * - reset of a domain or loss of its clock during an access
     - bridge
     - the access ends with status reset, and a request caught by the
       reset is dropped
   * - a pause of a domain clock longer than 640 ns during an access
     - bridge of that domain
     - the pause check of the clock monitor resets the domain end, the
       access ends with status reset and its request is dropped
   * - ctrl reset while a domain holds a request
     - bridge
     - the domain end finishes the access and its acknowledge is dropped,
       and the next access starts only after the domain end has seen the
       request low
   * - ctrl reset while the ingress clock is present
     - rx reset
     - rx keeps running, because ``clock_reset`` freezes the presence before
       the monitor's drop of it arrives
   * - tx reset after an odd number of idle frames or underruns
     - egress_framer 0x0B, 0x0C
     - fault: the reset can count one event that did not occur
