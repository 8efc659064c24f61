# Host receiver rate

## 1 Run

scripts/stream_rate.py starts `python -m host receive` on the loopback interface and sends it 3,000
integrations of the model's packets (64 data packets of 1,056 bytes and one 92-byte closing header each,
spectra of 1,024 bins), paced to a chosen integration time. It reads the receiver's totals and fails unless
every closing header and data packet arrived. The runs below used the host package of ced42ce, on a build
machine of 15 cores shared with other jobs (load average 6 to 8), with `net.core.rmem_max` at 4 MiB, so the
receiver's socket buffer was 8 MiB as Linux counts it.

```
python3 scripts/stream_rate.py --period 0.001 --group 100
period 1 ms, 65 packets an integration, 3000 sent in 3.00 s (335 sends behind the pace), group 100
closing headers received 2800 of 3000, data packets lost 13735 of 192000 (7.15%), load average 6.6 on 15 cores
```

## 2 Results

The table lists every run of ced42ce. The sender is a Python loop on the same machine, so it fell behind its
pace in some integrations and then sent the next ones back to back.

| Integration | Group | Closing headers received | Data packets lost | Result |
|---|---|---|---|---|
| 1 ms (N = 122) | 100 | 2,747 of 3,000 | 16,237 of 192,000 (8.46%) | fail |
| 1 ms | 100 | 2,800 of 3,000 | 13,735 (7.15%) | fail |
| 1 ms | 1,000 | 2,653 of 3,000 | 24,336 (12.68%) | fail |
| 2 ms | 100 | 3,000 of 3,000 | 0 | pass |
| 2 ms | 100 | 3,000 of 3,000 | 0 | pass |
| 5 ms | 100 | 3,000 of 3,000 | 0 | pass |

## 3 Cause and fixes

The first receiver (7fa764d) decoded each data packet into NumPy on arrival, read the socket with a
time-out, which makes Python poll before every read, and wrote each file in the receiving thread with an
indented JSON side file. The receiver of fd1ff1a keeps each packet's body as received and converts the whole
integration once at its closing header, drains the socket with non-blocking reads and waits in poll only
when it is empty, and writes the files in a thread of their own with the side file one line an integration.
ced42ce changes no file of the receiver. Both were run with the same script, the older package copied out of
its commit beside the current model. The rebuild time is the Assembler's time for 300
integrations of packets already in memory, taken three times with a short script that is not kept.

| Receiver | Rebuild from memory | 1 ms, files of 100 | 2 ms, files of 100 |
|---|---|---|---|
| 7fa764d | 1.35 to 1.38 ms an integration | 61.45% and 63.19% lost | 26.90% lost |
| ced42ce | 0.32 to 0.34 ms an integration | 7.15% and 8.46% lost | none lost, twice |

The cause of the loss left at 1 ms was not isolated. The receiver and its writer share one interpreter, and
the writer copies 6.5 MB of sums for each file of 100 integrations while the receiver waits for it. No run was made on a host with a
free core, a larger `rmem_max` or a real link, and the device was not involved, so these figures bound the
host software only. Every loss was reported by the receiver as lost data packets or missing closing
headers.
