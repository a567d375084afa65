# Murphi models

Runs of `make model` and `make model-faults` on commit 4f9bb47, rumur from
Debian, C compiled with `cc -O2 -mcx16`. The correct models run on two
threads, the fault variants on one so the trace is the shortest.

| Model | States | Time | Result |
|---|---|---|---|
| host_protocol | 5,028,934 | 112 s | pass, liveness "host can finish" holds |
| insert_pipeline | 738,503 | 111 s | pass, eight coverage points reached |

`make model` took 3 min 53 s, `make model-faults` 2 min 57 s.

## Sizes

- Host protocol: 2 commands per host run, 3 datagrams in flight, one board
  reset, one host restart, one spare time-out SYNC, epoch modulo 2, sequence
  numbers 0 to 6, nonces 1 to 4.
- Insertion pipeline: window of 3 clocks, lists of 2, 2 rows, 3 energies, 2
  links of which link 1 may fail. A run at 3 rows passed 1.9 M states but took
  545 s, over the five-minute limit, so 2 rows is the committed size.

## Fault variants

| Variant | Violation | States | Time |
|---|---|---|---|
| host_protocol.plan (no SYNC, no epoch check) | stale request executed after a later one | 196 | 0 s |
| host_protocol.no_sync | liveness "host can finish" violated | 204 | 0 s |
| host_protocol.no_epoch_check | stale request executed after a later one | 7,622 | 0 s |
| host_protocol.no_answer_tag | host accepted the answer of another request | 3,651 | 0 s |
| host_protocol.sync_answer_reused | host accepted the answer of another request | 4,229 | 0 s |
| host_protocol.epoch_wrap (two resets, epoch modulo 2) | request executed twice | 2,506 | 0 s |
| insert_pipeline.forward_row_only (review a) | bin count differs from the reference | 15,819 | 0 s |
| insert_pipeline.shared_touched (review b) | bin count differs from the reference | 183,623 | 8 s |
| insert_pipeline.read_to_window (review c) | bin count differs from the reference | 1,291,335 | 63 s |
| insert_pipeline.early_count_copy (review d) | bin count differs from the reference | 30,067 | 1 s |
| insert_pipeline.single_verdict (review e) | block-RAM list differs from the reference | 653,317 | 22 s |
| insert_pipeline.verdict_too_early | block-RAM list differs from the reference | 226,553 | 13 s |
| insert_pipeline.verdict_too_late | bin count differs from the reference | 13,851 | 1 s |

Three insertion faults run with one energy, because at full size they exceed
the limit on one thread (read_to_window ran 28 minutes without a verdict).
None of them depends on energy.

## Decisions the models forced

- Every EXEC carries the nonce of the SYNC that gave its number, and its answer
  echoes it. Without it a restarted host takes the answer of its old program's
  request for its own command.
- A SYNC answer is adopted only while the host waits for one. A duplicated SYNC
  answer otherwise sets the host back and a replay is taken as a new answer.
- The epoch must change at every host-domain reset, and a datagram must not
  outlive 65,536 of them.
- The link verdicts of event N+1 may be latched from window N clock 1 to window
  N+1 clock 1. Phase 55 lies inside, 91.7 ns before the latest point.
- Bin counts are final at window clock 38 and hold until the parity's next
  clock 0 (phase 171). Forwarding compares row and parity over one clock.

## What the models leave out

- Host protocol: command contents, the bridges' "in reset" answer, corrupted
  datagrams, ARP and IP, a second client, sequence-number wrap.
- Insertion pipeline: the clk120 and clk80 crossings (one clock domain), merge
  ranking and the lane mapping, counters, the formatter's read of the block-RAM
  copy and the slot lifetime, resets, failures on more than one link. The
  slot-reuse half of review finding 3 therefore rests on the
  `dense_then_same_rows` stimulus.

## Counterexamples as testbench cases

Each trace is to become a directed case. The host-protocol traces belong in
the host port testbench. The insertion traces map onto the stimuli
`back_to_back_boundary` (a), `dense_then_sparse` (c) and `crc_after_saturated`
(e); traces b and d have no directed case yet. Which of these run and pass is
in the README.
