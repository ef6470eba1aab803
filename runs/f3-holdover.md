# Acquiring services at a loss of frame lock

A service that was added and had no container yet stayed acquiring through
an rx reset or a loss of ingress frame lock. Its timestamper snapshot, its
loop engine snapshot and its descriptor all read state 3, while active
services entered holdover. The specification (Holdover, Reset frames) puts
every service in force into holdover at that point.

## Cause and fix

The timestamper's walk ended in W3 with one test for every holdover cause,
and that test took only `ST_ACTIVE` entries, so the pass that follows the
fall of `rx_locked` never posted a holdover entry for an acquiring service.
The mapper and the loop engine handle such an entry already. The loop
engine runs the filter with e = 0 in every state but idle, which sets
F = clamp(F_nom + (I >>> 8)). That is F_nom for a service that never had a
container (I = 0 since its add), and a new F for one that a core reset sent
back to acquiring, because a core reset keeps the loop's F and I.

We now keep the loss of frame lock apart from the stopped tick. A fall of
`rx_locked` sets `lock_fell`, the next pass start takes it into
`pass_lock`, and the flag travels with the step through W1 and W2. W2
registers `w3_active` and `w3_hold_acquiring` from the kept state flops, so
W3 tests single flops where it compared the state field before. An add
applied while the lock is lost stays acquiring, and a stopped tick still
holds active services only. The holdover counter event (id 6) is gated with
`w3_active`, so an entry from acquiring is posted but not counted.

The model held every service that the loop had as not idle at loop frame
n_b. The loop applies an add at loop frame n0-3, so an add in force from
n_b+1 to n_b+3 was held as well, while the timestamper leaves it
acquiring. The model now holds the services that the core has as not idle
at the step of n_b.

## Tests

| Test | Before (RTL and model of d56c357) | After (d2e07b4) |
| --- | --- | --- |
| `tb_timestamper` | 20 passed, 3 failed | 23 passed, 0 failed |
| `make -C tests/model test` | 26958 passed, 1 failed | 26959 passed, 0 failed |
| top case `acquiring` | 27 passed, 1 failed (reset-rx 13 checked, 5 failed) | 28 passed, 0 failed |

The before runs used the new benches with `rtl/arrival_timestamper.sv` and
`model/src/converter.cpp` of d56c357, built in a copy of the tree. Lines of
the top case before the mend:

```
FAIL reset-rx: egress frame 3372 in the rx reset: descriptor 0x0CA5 of service 300, state 2 expected
FAIL reset-rx: service 300 after the rx reset: timestamper state 3, loop engine state 3, 2 expected
FAIL reset-rx: service 302 after the rx reset: timestamper state 3, loop engine state 1, 2 expected
FAIL reset-rx: service 302 in holdover: F 0x3011B8FB, clamp(F_nom + (I >>> 8)) = 0x30007696 with I 7771789
```

and after it:

```
note: service 300 after the rx reset: timestamper state 2, loop state 2, F 0x50000000 (0x50000000 before), I 0, ...
note: service 302 after the rx reset: timestamper state 2, loop state 2, F 0x30007696 (0x3011B8FB before), I 7771789, ...
```

Each new check was seen to fail on a planted fault of the mended RTL:

| Plant | Result |
| --- | --- |
| counter event not gated by `w3_active` | `tb_timestamper` 20 passed, 3 failed; top `acquiring` counters 43 checked, 2 failed ("service 300 holdover counter reads 1 ..., the traces give 0 to 0") |
| `pass_lock` taken from `pass_holdover` (stopped tick holds acquiring services) | `tb_timestamper` 21 passed, 2 failed |
| acquiring held whenever `rx_locked` is low (a later add goes to holdover) | `tb_timestamper` 22 passed, 1 failed |

Top cases on d2e07b4 (`make -C tb/top CASE`), each with the class count of
its README row: acquiring 28 of 28, resets 31 of 31, held 29 of 29,
heldhold 30 of 30, clockoff 27 of 27, epochs 25 of 25, short 27 of 27,
c4 28 of 28, accept 28 of 28, d1 25 of 25, clocks 28 of 28, batchreset
28 of 28. `make -C tb/unit/ingress test` gives 50 passed, 0 failed, and
`make lint` and `make -C tb/unit/ingress lint` pass.

## Timing

`arrival_timestamper` out of context at 133 MHz, the commands of
`runs/ooc-ingress.md` run by hand on this unit alone, seeds 1 to 4:

| RTL | MHz | LUT4 | TRELLIS_FF |
| --- | --- | ---: | ---: |
| d56c357 | 151.40, 151.03, 152.86, 159.11 | 945 | 2241 |
| d2e07b4 | 164.77, 161.45, 165.76, 150.83 | 978 | 2247 |

The critical path of the slowest seed runs from the fresh-flag read to
`s4_body`, outside the walk.

## Not run

No layout of the whole design, sign-off, coverage, netlist smoke run,
`make -C tb/top planted`, `make release` or the model's statistics. The
statistics driver does not post rx reset records, so the model change does
not reach it.
