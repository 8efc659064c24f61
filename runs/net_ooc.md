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
