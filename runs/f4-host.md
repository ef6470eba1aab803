# Host side: refused push with commit, registered ctrl request, SETPOINT over a ctrl reset

The RTL of these runs is that of 3caa4f7 (branch f4-host). The runs marked
"before" use the RTL of d56c357 with the new tests.

## Push with commit onto a full queue

`command_processor` accepted a commit that came with a push whenever the
queue already held entries, so a 513th CMD_PUSH with bit 31 after 512 pushes
was refused for the full queue (0xA3) and still committed the 512 entries.
The reverse path was also wrong. A push with commit before the processor was
ready was refused for its commit and still queued its entry. Either way an
error status had an effect.

The handshakes now work out the room for each part and take a push with
commit only when both parts fit. No other write pushes and commits at once.

## SOFT_RESET bit 4 request

`soft_rst_ctrl` was `soft_reset[4] & qspi_idle & ~cmd_busy` in LUTs, and
`cmd_busy` decodes the binary state of the command processor. Inside a batch
several state bits change at once (S_DRAIN to S_FETCH, S_LOADS to S_SUM,
S_DECIDE or S_WAIT_ACK to S_FETCH), so the decode can pass through idle for
the skew of those routes and the ref synchronizer can take it as a request.
The request is now a ctrl flop. The ctrl reset clears that flop as it clears
`soft_reset[4]`, and `clock_reset` holds the reset for 16 ref cycles from the
rising edge, so the reset neither ends early nor stays on. Every other
request into `clock_reset` was already a flop or an OR of flops, and
`clock_reset` is unchanged.

The glitch needs routing skew, so no simulation shows it. The test is the
source check of `tb/unit/cdc`. It now synthesizes `host_resets` (clock_reset,
host_interface and the host's reset leaves, wired as in converter_top) and
checks reset_sync and reset_leaf chains as well as sync_bits. A data stage
must sample a flop, port, constant or PLL LOCK. The asynchronous input of a
synchronizer flop must be one of those or an OR of them, which the script
works out from the LUT contents.

## SETPOINT

SETPOINT was reset with the other host registers, and the core takes it as
the live setpoint, so a ctrl reset moved S back to 164 under traffic. It is
now a flop without reset, 164 at configuration, like the shares.

## Results

| Check | Before | After |
|---|---|---|
| `make -C tb/unit/host` | 387 passed, 6 failed | 393 passed, 0 failed |
| `make -C tb/unit/cdc sources`, host_resets flow | 132 bits, 1 failed | 133 bits, 0 failed |
| same, nofsm | 132 bits, 1 failed | 133 bits, 0 failed |
| `make -C tb/unit/cdc` (all benches and sources-fault) | | passed |
| `make -C tb/top short` | | 27 passed, 0 failed |
| `make -C tb/top admit` | | 26 passed, 0 failed |
| `make -C tb/top resets` | | 31 passed, 0 failed |
| `make -C tb/top batchreset` | | 28 passed, 0 failed |
| `make lint` | | passed |
| `tb/unit/host/ooc.sh` seeds 1 and 2, ctrl_clk | 82.61, 82.62 MHz | 82.77, 84.21 MHz |

The out-of-context "before" runs used a worktree of d56c357 on the same
machine (`bash tb/unit/host/ooc.sh 1 <worktree>`). The host bench had 378
checks on d56c357 before the new cases.

Host bench, before:

```
FAIL at 1920047 ns: a refused push with commit queues nothing: read 0x0013 status 0xa0 data 0x00000001, want 0xa0 0x00000000
FAIL at 19689427 ns: full queue after the refused push with commit: read 0x0013 status 0xa0 data 0x00030200, want 0xa0 0x00020200
FAIL at 19717627 ns: full queue still waits for a commit: read 0x0013 status 0xa0 data 0x00030200, want 0xa0 0x00020200
FAIL at 19725827 ns: commit of the full queue: write 0x0012 status 0xa3, want 0xa0
FAIL at 23860827 ns: setpoint kept over ctrl reset: read 0x0006 status 0xa0 data 0x000000a4, want 0xa0 0x00000096
FAIL at 23887227 ns: setpoint level in core 164, 1 changes over the ctrl reset
387 passed, 6 failed
```

Source check, before, the same in both modes:

```
FAIL u_clock_reset.u_soft_ctrl_sync.meta[0] samples the output of LUT4 u_clock_reset.u_soft_ctrl_sync.in_LUT4_Z (soft_rst_ctrl), not a flop
132 synchronizer bits take a flop, port or constant, 1 failed
```

and after:

```
PASS u_clock_reset.u_soft_ctrl_sync.meta[0] samples a flop, reset u_clock_reset.ref_rst
PASS u_clock_reset.u_ctrl_rst.chain[0] is set by OR of u_clock_reset.u_ctrl_rst.rst_in_LUT4_Z_B[0], ~pll_a_lock, u_clock_reset.ref_rst
133 synchronizer bits take a flop, port or constant, 0 failed
```

The check was seen to fail on bad input. `sources-fault` synthesizes
`bad_sources.sv` and requires the check to reject both of its synchronizers
(`FAIL u_decode_sync.meta[0] samples the output of LUT4 ...` and `FAIL
u_and_rst.chain[0]: reset input is LUT4 ..., not an OR of flops, ports or
constants`). The target itself failed with rc 2 when its expected text was
altered. A missing netlist and a netlist without the top module each give
one FAIL line and rc 1.

## Not run or not checked

- The host bench under Icarus, the other top-level cases, `make -C tb/top
  planted` and the planted-fault table were not run.
- No full-design synthesis, layout or crossing check of a routed netlist.
- `host_resets` repeats the wiring of converter_top, so a later change there
  is not seen by the source check until the wrapper follows it.
- The check finds synchronizers by the net names `meta` and `chain`. The
  reset flag of each bridge, set asynchronously by `dom_rst | ctrl_rst`, is
  not among them.
- A ctrl reset from the pin or from PLL A that asserts in the setup window
  of a SETPOINT write can leave a mix of old and new bits, as it can for the
  shares. A ctrl reset from SOFT_RESET bit 4 waits for CS_N high and cannot
  meet a write.
- A ctrl reset still clears SOFT_RESET bits 0 to 3 and so releases a domain
  the host held in reset, as documented. A core reset sets the core copy of
  the setpoint to 164 until a few cycles after the hold ends.
