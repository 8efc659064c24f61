# Murphi protocol models

The ownership, ordering and replay rules of the coefficient banks, the
calibration accumulators, the science accumulator banks with their readout and
the register service were model-checked with Rumur before their RTL was
written. The message model is split into three files because its parts share
no state, and checking them together would only multiply their state counts.
The fourth model follows the combiner and accumulator pipelines cycle by cycle.

| Model | Covers |
|---|---|
| `formal/murphi/messages.m` | coefficient bank ownership among solver, host load, pending swap and combiner, DSP and solver resets, calibration accumulator hand-off and window read |
| `formal/murphi/messages_readout.m` | A/B science banks by integration parity, readout after the last write, overrun, closing headers, DSP and sys resets |
| `formal/murphi/messages_register.m` | register service replay rule over a lossy, duplicating and reordering network, flash write, remote target in reset or without clock, bus timeout, host restart and SYNC |
| `formal/murphi/pipeline.m` | accumulator read-add-write pipeline with bank from the tag and first-frame overwrite, readout on port A, combiner coefficient read against the tag, swap at the boundary, coefficient writer |

## 1 Commands and tools

`make model` ran the three commands below for each model, in `build/model/`,
and `make model-selftest` ran them on planted copies (section 4). Both targets
live outside CI. A run fails when rumur or cc is missing, when the verifier
reports an error (an invariant, an assertion, a deadlock, a liveness property
or a cover that is never reached), or when it has not finished within
`MODEL_LIMIT` (300 s).

```
rumur --quiet --deadlock-detection stuck --threads 8 formal/murphi/MODEL.m --output build/model/MODEL.c
cc -std=c11 -O2 -mcx16 -o build/model/MODEL build/model/MODEL.c -lpthread
timeout 300 build/model/MODEL
```

The tools and the machine are listed below.

| Item | Value |
|---|---|
| Rumur | v2025.02.02-1 (Debian package rumur) |
| C compiler | cc (Debian 12.4.0-5) 12.4.0 |
| Verifier threads | 8 (`MODEL_THREADS`), on a 15-core machine |

Each model checks its invariants and assertions in every reachable state. A
message that arrives in a state that does not expect it fails an assertion.
Deadlock detection is in the "stuck" mode. Liveness in Rumur means that from
every reachable state some state meeting the condition can be reached, with no
fairness. To keep resets from satisfying it trivially, each message model has a
one-way `quiet` switch that stops resets, network faults and new work, and the
liveness condition requires `quiet`. Each named case (R6, R7, R12, an overrun, a
reset in mid-read) is a cover, and a cover that is never reached fails the run.

## 2 Results

`make model` gave the figures below, 158.8 s wall time including generation and
compilation, after the SYNC operation was added to the register model.

| Model | States | Rules fired | Verifier time | Result |
|---|---|---|---|---|
| messages | 413,316 | 1,993,980 | 15 s | no error, 4 covers reached |
| messages_readout | 102,272 | 327,104 | 0 s | no error, 3 covers reached |
| messages_register | 4,679,564 | 34,514,483 | 113 s | no error, 6 covers reached |
| pipeline | 2,196,874 | 15,863,650 | 12 s | no error, 3 covers reached |

The register model explores its states in about 20 s and spends the rest on
the liveness check. Before the host restart and SYNC were added it had
2,652,630 states and took 21 s.

The pipeline model was also run once by hand at 4 bins and a read-to-write
depth of 3: 52,903,474 states, 382,955,458 rules, 252 s on 8 threads, no error.
That size is too close to the time limit for `make model`, so the committed
size is 3 bins and depth 2.

## 3 Sizes and what each model leaves out

**messages.m** runs at 2 banks of 2 bins, 2 frames per integration, at most 2
frames between the aligner tag and the combiner read, one calibration point,
a window of 2 bins and a solver FIFO of 2. Set IDs are a 4-value scalarset
that stands for the data written, and a new set takes an ID that nothing holds.
It leaves out the host read-back of a bank, the second combiner (both read the
same tag and bank state), the tone commands and settling time, K and M above
one, and the bit-level req/ack handshake, which is a 2-entry FIFO here. Each
reset is one atomic step, because every crossing is reset as a whole. A
reference PLL unlock is the same step as a DSP reset.

**messages_readout.m** runs at 2 frames per integration, 2 frames in flight,
2 data packets per integration, a readout FIFO of 2 records and sequence
numbers modulo 16. The model has no time, so two rules stand for the rates.
No frame enters while the read engine holds a closing record that has no room
in the FIFO, or while the packetizer sends the abort list after a DSP reset,
because the packetizer drains the FIFO at link pace without back-pressure and
a frame here stands for half an integration. Resets are applied only while at
most 4 integrations are open, which keeps the open range (at most 9) within the
modulus. Header contents other than type, sequence number and count, the
packet bytes and the register traffic on the same link are left out.

**messages_register.m** runs at sequence numbers modulo 4, with 2 packets
held each way by a network that may lose, duplicate and reorder them. A copy
lives for at most two newer requests, the model's stand-in for a 16-bit
sequence number and a bounded packet lifetime. The targets are the flash
updater (ctrl_clk, always available) and one remote target behind a crossing
that may run, be in reset or lose its clock. Only write requests and SYNC are
modelled. The host may restart whenever it is in step, any number of times.
A restart forgets its sequence number and leaves its packets in the network.
The host then waits until the network holds no packet (the packet lifetime of
the interface's procedure), sends SYNC until it is answered with status 0, and
continues from the kept seq, or from 0 when nothing is kept. Each write carries
the host incarnation that sent it, a scalarset of 2, for the checker only. An
assertion shows that no packet is older than the last restart, so two values
tell the incarnations apart. A restart during the wait or the SYNC is left
out, since the host has sent nothing there but SYNC, which changes nothing.
The execution count of a write is cleared once no copy of it remains and the
host no longer waits for it, which keeps the state space small and cannot hide
a second execution. The 4,096-cycle timer is abstracted: the timeout fires only
when the request is still in the crossing and the target has no clock, so it
is taken to be longer than any answer of a running target. The race between
the asynchronous crossing reset and a target clock that returns in the same
cycle, read requests, malformed and multi-word requests and the loss of the
kept response at power-up are left out.

**pipeline.m** runs at 3 bins per frame, a read-to-write depth of 2 cycles,
2 frames per integration and one FFT register between the aligner tag and the
combiner. Products are 0 or 1 and sums are kept modulo 3, so a lost or doubled
product of 1 changes the sum. A coefficient set is a version bit per bank. The
bin stream has no gaps, as in the design. Resets (covered by the message
models), the calibration correlator (the same read-add-write structure), the
second combiner, the eight spectra (one is modelled) and the solver_clk
crossing of the coefficient writer are left out.

## 4 Planted bugs

`make model-selftest` edits a copy of a model with sed and requires the run to
stop on the named error. Each plant ran with one verifier thread, so the search
order and the error found are fixed. All 12 were caught, 72.9 s wall time.

| Plant | Model | Edit | Error reported | States |
|---|---|---|---|---|
| take_while_pending | messages | grant without the no-pending check (R7) | invariant "pending bank holds its set" | 2,200 |
| take_with_frames_in_flight | messages | grant without the in-flight check | invariant "owned bank is idle, drained and not pending" | 5,140 |
| dsp_reset_clears_active | messages | DSP reset sets the active bank to 0 (R6) | invariant "active bank holds its set" | 3,731 |
| host_write_without_grant | messages | port B takes a host write without the grant | invariant "pending bank holds its set" | 20,224 |
| no_overrun_at_boundary | messages_readout | no overrun when k+2 opens | first-frame write into a bank being read | 181 |
| sys_reset_keeps_sending | messages_readout | read engine goes on after a sys reset | readout record out of order | 94 |
| replay_any_other_seq | messages_register | every seq other than the kept one executes | invariant "no request executed twice" | 3,834 |
| sys_reset_clears_kept_response | messages_register | a sys reset forgets the kept response | invariant "no request executed twice" | 777 |
| timeout_keeps_request | messages_register | the timeout leaves the request in the crossing | remote target takes a request nobody waits for | 989 |
| bins_not_above_depth | pipeline | 2 bins at depth 2 | accumulator read meets an in-flight write | 30 |
| write_bank_from_read_stage | pipeline | write bank taken from the bin at the read | readout sum differs from the reference sum | 10,214 |
| combiner_reads_active_bank | pipeline | combiner uses the active bank, not the tag | swap splits a frame | 394 |

## 5 What the runs decided

The first readout model let the packetizer lag without bound. The read engine
then still held an overrun closing record while two more integrations finished,
and its one-entry queue overflowed. The fix is a rule of the design rather than
a deeper queue: the packetizer takes records at link pace and never waits on
the MAC for longer than one packet, so a closing record waits about one packet
time against an integration of at least 1 ms.

A first form of that rule stopped frames while three integrations were open.
Under it a sys reset deadlocked the model. The reset lost the records of the
integration being read, the read engine dropped that integration without a
record, and the packetizer waited for a record of a later integration that no
frame could bring. The read engine now pushes an aborted
closing record for the integration it was sending after a sys reset. Two resets
in a row still deadlocked, because the second lost that record, which showed
that the rule and not the design blocked progress, and the rule was replaced by
the one above. An integration whose records are all lost is closed as aborted
when a record of a later integration arrives, at most one integration later.

The register model with the replay rule as first written (a request whose seq
differs from the kept one is executed) executed a flash write twice: a copy of
request 1 arrived after request 2 had executed (plant replay_any_other_seq,
section 4). A sys reset that clears the kept response did the same with a plain
retry. The rules that passed are given in the table below.

| Case | Rule as first written | Rule checked |
|---|---|---|
| seq equals the kept seq | kept response, not executed | kept response, not executed |
| seq is the kept seq + 1, or nothing kept since power-up | executed | executed |
| any other seq | executed | dropped and counted |
| arrives while a request executes | status 4 | status 4, not kept |
| sys reset | kept response lost | kept seq and response cleared only at power-up |
| host restart | SYNC, then the kept seq + 1 at once | wait for the packet lifetime, SYNC, then the kept seq + 1 |

A host that restarts does not know the kept seq, and every request it sends
is dropped as a late copy, so the register model gained host restarts and the
SYNC operation. With SYNC sent at once after the restart, the model failed
"acknowledged request not executed exactly once" in 9 rules (4,193 states, one
thread, on a copy without the wait whose restarts were limited to states with
no older copy left). Write 1 was outstanding at the restart, SYNC reported
nothing kept, the host took seq 1 for its next write, the old copy of write 1
executed first, and its response acknowledged the new write, which the service
then answered from the kept response and never executed. A kept seq does not
help, because the outstanding request carries the kept seq + 1. The host
procedure now waits out the packet lifetime before the SYNC. Three more copies
were run by hand and each failed: SYNC answered with the kept seq instead of
busy while a request executes ("acknowledged request not executed exactly
once", 4,413 states), the wait removed from the restart rule alone ("copy
older than the last restart", as copies of several incarnations then meet),
and a service that never answers SYNC (liveness property, 1,570,448 states,
with the covers removed so that the liveness check runs). These plants are not
yet in `make model-selftest`.

The pipeline model with only the combiner register between the aligner tag and
the combiner read could not tell a tag-driven combiner from one that reads the
active bank register, because the tail of the previous frame had always left
by the time the swap committed. With one FFT register added, the register-driven
variant splits a frame at the swap. At 2 bins and depth 2 the accumulator reads
a bin one cycle before its previous write lands. The design has no bypass, so
every frame must hold more bins than the read-to-write depth.

## 6 Readout model with the count path in block RAM

The readout model gained the count table of the design in block RAM: count slots taken modulo 4
(`SLOTS`, 32 in the design), a count pass per frame that runs whole through a DSP reset and closes
the integration only after its last write, the read engine taking an integration's counts from its
slot, the abort walk taking the closed reset records' counts from the mirror, and the DSP reset
held until the limit has been taken with no pass in flight and the walk is done. A second DSP
reset during the hold merges into the first. Each count is one token a slot, the integration and
its frames added, not a value. The model was written and run while the RTL of the change was
being written, before its first commit, with the command of section 1:

    PASS messages_readout: 717136 states, 2442036 rules fired in 6s.

Every cover was reached, among them a DSP reset with a count pass in flight, a second DSP reset
while the first is held, and a reset record closed with counts from the mirror. Three planted
bugs were added to `make model-selftest`, and each was caught by the run of `scripts/murphi_run.sh`
on its copy, one verifier thread:

| Plant | Error |
|---|---|
| release_before_walk: the DSP reset released before the walk ends | reset record counts are not those of its own integration (24,577 states) |
| count_slot_shared: one count slot for every integration | count words read before the last pass or after the slot was reused (85 states) |
| slot_closed_before_pass_ends: the closing record at the pass's start and the limit without the wait | reset record counts are not those of its own integration (63 states) |

The other models were not run again for this section.
