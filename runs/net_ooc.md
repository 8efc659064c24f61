# Host link out-of-context timing and utilization

## 1 Design and flow

The host link (net_link) holds the RGMII receive MAC on rgmii_rxc, the receive FIFO into sys_clk in one EBR
(2,048 x 9), the Ethernet, ARP, IPv4 and UDP parser, the register service with its two-page response buffer in
one EBR (128 x 32 used), the register bus master on ctrl_clk with its two word crossings, the network register
block and the transmitter with its arbiter, header builder, CRC and RGMII transmit registers. It was
synthesized alone and placed and routed out of context on the LFE5U-85F, speed grade 8, CABGA554. The flow is
`make net-ooc NET_FREQ=F NET_SEED=N`, which runs Yosys once and then:

    yosys: read_slang ... --top net_link; synth_ecp5 -top net_link -nowidelut
    nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
        --freq F --seed N --json build/net/ooc/net_link.json --report ... --log ...

--freq sets one target for all three clocks. The runs used 125 MHz, the requirement of sys_clk and rgmii_rxc
(port rx_clk), and 167 MHz, the aim of a third in hand. ctrl_clk runs at 50 MHz and is over-constrained by both.
For every seed the two targets gave the same placement and the same frequencies.

## 2 Utilization

The table below gives the resources of seed 1 (nextpnr utilisation report) with the readout from its own run
record (Readout out-of-context timing and utilization, section 2), against the budget of the Ethernet, UDP,
register bus and readout unit.

| Resource                           | Host link | Readout | Together | Budget |
|------------------------------------|-----------|---------|----------|--------|
| LUT4 (TRELLIS_COMB)                | 2,981     | 1,448   | 4,429    | 4,500  |
| LUT RAM write ports (TRELLIS_RAMW) | 24        | 24      | 48       |        |
| Flip-flops (TRELLIS_FF)            | 2,288     | 857     | 3,145    |        |
| EBR (DP16KD)                       | 2         | 1       | 3        | 4      |

    Info:         logic LUTs:   2287/83640     2%
    Info:         carry LUTs:    408/83640     0%
    Info:          RAMW LUTs:     48/20910     0%
    Info:               DP16KD:       2/    208     0%
    Info:           TRELLIS_FF:    2288/  83640     2%
    Info:         TRELLIS_COMB:    2981/  83640     3%

Yosys reports 2,287 LUT4, 204 CCU2C, 24 TRELLIS_DPR16X4 and 2 DP16KD. The distributed RAM holds the 18 link
counters (32 x 32) and the four requester address slots (64 x 8). The same RTL synthesized without
-nowidelut takes 3,008 TRELLIS_COMB (seed 1), because the wide-LUT mapping splits the many byte multiplexers
into more LUT4s. With the readout the unit then takes 4,456 LUTs, so it stays inside the budget either way,
with 71 or 44 LUTs to spare.

## 3 Results

The table below gives the maximum frequency after routing on each seed. Every seed meets 125 MHz on all three
clocks. No seed reaches the 167 MHz aim on sys_clk.

| Seed | sys_clk    | rx_clk     | ctrl_clk   |
|------|------------|------------|------------|
| 1    | 152.93 MHz | 216.64 MHz | 169.78 MHz |
| 2    | 159.82 MHz | 180.64 MHz | 185.29 MHz |
| 3    | 156.52 MHz | 175.78 MHz | 175.99 MHz |
| 4    | 164.58 MHz | 202.92 MHz | 158.73 MHz |

    Info: Max frequency for clock 'ctrl_clk': 169.78 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock   'rx_clk': 216.64 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  'sys_clk': 152.93 MHz (PASS at 125.00 MHz)

The slowest sys_clk path of seed 1 is the transmitter's header byte lookup, from the header position register
through the 42-byte table of one frame type into the registered header byte. The other near-critical paths run
from the register service's pull handshake into its state and from the arbiter into the frame field enables,
each with about 1.5 ns of routing between the service and the transmitter.

## 4 Crossings

The routed delays between clocks were read from the end of each log (after routing). The largest over the four
seeds are given below. The slowest path of each pair, as reported for seed 1, ends in the first flip-flop of a
synchronizer or in the destination register of a word crossing whose source is held until the destination has
taken it. The other crossing nets were not listed one by one.

| From     | To       | Largest delay | Crossing |
|----------|----------|---------------|----------|
| ctrl_clk | sys_clk  | 1.39 ns       | register response word (cdc_word), reset synchronizers |
| sys_clk  | ctrl_clk | 1.48 ns       | register request word (cdc_word), reset synchronizers |
| rx_clk   | sys_clk  | 1.17 ns       | committed write pointer (gray), receive event counts (gray), FIFO reset |
| sys_clk  | rx_clk   | 1.13 ns       | read pointer (gray), FIFO reset |

## 5 History

The first complete synthesis took 2,843 LUT4 and 526 CCU2C, about 3,900 LUTs, which left the readout almost
nothing. The counters were moved from flip-flops into distributed RAM updated from pending bits, the four ADC
register targets became one (the capture unit serves the whole 0x0300 block), the requester addresses moved
from registers into the four-slot table, and magnitude comparisons against constants, which Yosys builds as
carry chains, were replaced by region flags and bit tests.

The first place and route of the reduced design gave 85 MHz on sys_clk and 156 MHz on rx_clk. The sys_clk path
ran from the byte counter through the address table and the checksum adder, and the rx_clk path through the
FIFO's space subtraction into its write pointer. The table index and the destination byte were registered two
slots ahead, the checksum operands were registered, the header byte was looked up one slot ahead, the service's
payload byte was taken one slot early into the transmitter, the counter RAM visit was split into a read and a
write cycle, the arbitration was made one cycle before the frame starts, and the FIFO's full flag and commit
were registered. The table below compares the first and the final runs (seed 1, --freq 167).

| Run                 | sys_clk    | rx_clk     | TRELLIS_COMB |
|---------------------|------------|------------|--------------|
| first place, route  | 85.16 MHz  | 156.10 MHz | 2,938        |
| final               | 152.93 MHz | 216.64 MHz | 2,981        |

On the RTL of 798c3d8, where the register service picks its header byte by four position bits and
registers its last-byte flag, `make net-ooc` (seed 1, --freq 167) gave sys_clk 156.01 MHz and rx_clk
160.54 MHz, both below the 167 MHz aim. The slowest sys_clk path now runs from the register block's read
index into the register master's reset level, and the rx_clk path through the receive FIFO's pointer
compare into its write pointer enable.

## 6 Not checked

Hold timing is not reported by nextpnr-ecp5 for these runs and was not checked. The out-of-context mode routes
the clocks on general routing, so the figures will move when the unit is placed in the full design with its
clocks on the global network. The I/O timing of the RGMII pins belongs to the top level and is not part of
these runs.

## 7 Rerun with the output-register rewrite

`make net-ooc` now passes the synthesized netlist (net_link.mapped.json) through scripts/ebr_outreg.py
before nextpnr, as the full-size flow does, and places the rewritten net_link.json. The figures below were
made on the RTL of f8044c0 (registered guard expiry in the register master, the crossing's held word loaded
in every ready cycle) with the rewrite script of ee64f77, by
`make net-ooc BUILD=build/ooc_outreg NET_SEED=N` for seeds 1 to 4 at --freq 167. The rewrite moved no port:

    total: 0 block RAM ports moved to the output register, 0 flip-flops removed

Neither block RAM qualifies. The receive FIFO's read register has an enable and a reset, and the register
service's buffer is mapped in 36-bit mode, with its read data passing through the multiplexer that Yosys
adds for a read of the word being written. The rewritten netlist holds the same content as the synthesized
one, so these figures are those of the f8044c0 RTL alone.

The table below gives the maximum frequency after routing, with the seed 1 figures of the 798c3d8 run of
section 5 for comparison. No seed reaches 167 MHz on sys_clk. ctrl_clk runs at 50 MHz and meets its own
aim of 66.7 MHz on every seed.

| Run             | sys_clk           | rx_clk            | ctrl_clk   |
|-----------------|-------------------|-------------------|------------|
| 798c3d8, seed 1 | 156.01 MHz (fail) | 160.54 MHz (fail) | 173.31 MHz |
| f8044c0, seed 1 | 155.26 MHz (fail) | 186.60 MHz        | 187.37 MHz |
| f8044c0, seed 2 | 157.21 MHz (fail) | 162.00 MHz (fail) | 183.49 MHz |
| f8044c0, seed 3 | 158.58 MHz (fail) | 172.98 MHz        | 150.76 MHz |
| f8044c0, seed 4 | 156.59 MHz (fail) | 182.55 MHz        | 171.14 MHz |

    Info: Max frequency for clock   'rx_clk': 186.60 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 187.37 MHz (PASS at 167.00 MHz)
    ERROR: Max frequency for clock  'sys_clk': 155.26 MHz (FAIL at 167.00 MHz)

The host link still misses the 167 MHz aim on sys_clk on every seed, by 8.4 to 11.7 MHz (5.0 to 7.0%), and
on rx_clk on seed 2 by 5.0 MHz. On seeds 1 to 3 the sys_clk limit is a read of the register service's buffer
into the register master's request word (seeds 1 and 2) or the register block's write data (seed 3). The
block RAM is read without its output register, so 4.44 ns of the path is cell delay before any routing:

    clk-to-q  4.26  4.26 Source u_service.buffer.0.0.DOB11
    routing   0.95  5.21 Net u_service.buffer.0.0_DOB11[1] (60,46) -> (63,47)
    logic     0.18  5.39 Source u_service.ram_q_LUT4_Z_27.F
    routing   1.05  6.44 Net bus_wdata[29] (63,47) -> (52,49)
    setup     0.00  6.44 Source u_master.request_word_TRELLIS_FF_Q_41.M

This leaves 1.55 ns of the 5.99 ns period for routing, which the placer did not find on any seed. The path
existed at 798c3d8 as well, where the register block's read index into the register master limited seed 1
at 6.41 ns. That path now limits seed 4 (6.39 ns, 4.91 ns of it routing). The rewrite cannot take the
buffer path, because the port is in 36-bit mode and its data reaches the registers through a LUT. Closing
it needs the buffer's read data registered once more in the fabric, or the buffer mapped so that its output
register can be used. Neither was done here.

The rx_clk limit is the same path as at 798c3d8, from the FIFO's synchronized read pointer through the
space compare into the write pointer enable, 1.66 ns of logic and 3.70 to 4.52 ns of routing. The ctrl_clk
limit runs through the register master's result logic into the result register enables.

The utilization of seed 1 is 3,045 TRELLIS_COMB (3,027 at 798c3d8), 2,335 TRELLIS_FF (2,334), 24
TRELLIS_RAMW and 2 DP16KD.

The target now writes the report under a temporary name and renames it only when nextpnr succeeds, as the
other out-of-context targets do. Each of the four seeds above stopped the target and left no report.json,
so the next `make net-ooc` runs it again. Hold and the crossing delays were not read in these runs.

## 8 Header lookup and destination byte registered in two steps

On the RTL of 5a6ce0d (register buffer read through a fabric register, receive drops counted across
resets, registered malformed decision) `make net-ooc` misses 167 MHz on sys_clk on seeds 1 and 2.
The buffer read no longer limits any seed. Both limits end in the transmitter's registered header
and destination bytes:

- seed 1 (157.88 MHz): from the table index register through the address table's LUT RAM and the
  choice of its slot by frame role into the registered destination byte, six LUTs, 6.33 ns with
  4.68 ns routing;
- seed 2 (156.94 MHz): from a frame field register through the 42-byte header lookup into the
  registered header byte, seven LUTs, 6.37 ns with 4.72 ns routing.

The destination byte now registers the table byte and the stream settings byte separately, each
from the table index, and picks one after the registers by a registered source flag. The header
byte is looked up in two registered steps: a position counter one cycle ahead of the old one
selects one byte of each group of eight by its low bits into six group registers, and the old
position picks a group a cycle later. Every field of the header is written at least two cycles
before the lookup reads it (the checksum at header byte 3, read at byte 22), so the bytes on the
wire are the same. The host link bench passes unchanged.

The figures below were made by the commands of `make net-ooc` (NET_FREQ 167), run by hand, two
seeds side by side, on 5a6ce0d and on its working tree with the change. Seeds 3 and 4 were run on
the change only.

| Run              | sys_clk           | rx_clk     | ctrl_clk   |
|------------------|-------------------|------------|------------|
| 5a6ce0d, seed 1  | 157.88 MHz (fail) | 185.60 MHz | 180.96 MHz |
| 5a6ce0d, seed 2  | 156.94 MHz (fail) | 208.51 MHz | 181.00 MHz |
| changed, seed 1  | 171.00 MHz        | 203.25 MHz | 184.74 MHz |
| changed, seed 2  | 171.61 MHz        | 216.36 MHz | 181.13 MHz |
| changed, seed 3  | 167.17 MHz        | 203.33 MHz | 176.40 MHz |
| changed, seed 4  | 172.21 MHz        | 217.01 MHz | 185.53 MHz |

    Info: Max frequency for clock   'rx_clk': 203.33 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'ctrl_clk': 176.40 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock  'sys_clk': 167.17 MHz (PASS at 167.00 MHz)

Every clock meets 167 MHz on all four seeds. Seed 3 clears sys_clk by 0.17 MHz only, on a path from
the transmitter's source register through the service's byte take into the enable of its buffer
fetch registers (5.98 ns, 4.51 ns routing). Seed 1 is limited by the service's payload byte choice
into the transmitter's service byte register (5.85 ns).

The change adds 55 flip-flops and 24 LUTs: seed 1 takes 3,080 TRELLIS_COMB (3,056 before), 2,383
TRELLIS_FF (2,328), 24 TRELLIS_RAMW and 2 DP16KD. Hold and the crossing delays were not read.
