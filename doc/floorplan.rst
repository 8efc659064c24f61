Floorplan
=========

1 Design
--------

The production top is placed by nextpnr-ecp5 with the static placer. A pre-place script,
constraints/floorplan.py, constrains chosen units to rectangular regions of the die before placement,
and every other cell is placed freely. The die is addressed in tiles, X 2 to 124 from left to right
and Y 2 to 93 from top to bottom. Its block RAM and multiplier sites lie in rows across the whole
width, which fixes much of the placement before any region is drawn.

================  ===========================  ============================================
Resource          Rows (Y)                     Sites
================  ===========================  ============================================
MULT18X18D        10, 34, 58                   52 a row, X 4 to 119, 156 in all
DP16KD            22, 46, 70, 82               52 a row, X 4 to 120, 208 in all
================  ===========================  ============================================

The pins set the other fixed points: the ADCs of polarization A on the left (bank 6) and of
polarization B on the right (bank 3), both at Y 46 to 80, RGMII at the top near X 71 to 85 (bank 1),
and the PLLs in the top corners. The design uses 66% of the block RAMs and 69% of the multipliers,
so the FFTs, correlators and combiners spread along the rows wherever sites remain.

2 Regions
---------

The script defines the two regions below and the two multiplier regions of section 2.1.

==========  ========================  ==============================================================
Region      Tiles (X, Y)              Units
==========  ========================  ==============================================================
host_link   50 to 112, 2 to 30        host link (u_net), readout packetizer, readout FIFO block RAM,
                                      the MAC-side stream slice
capture_    40 to 88, 44 to 63        capture aligner (u_capture.u_aligner), the four crossing
core                                  FIFOs of the capture inputs and the aligner head of each
==========  ========================  ==============================================================

The readout reads the science accumulators at the bottom of the die in dsp_clk and hands its packets
to the MAC at the top in sys_clk. Its crossing FIFO is registered on the write side, so the dsp_clk
side can sit by the accumulators, but the packetizer's decisions drive the FIFO's read enable and
the stream directly. In run 7 the placer put the FIFO's block RAM at X 10 with the packetizer at
X 73, or the stream slice 26 rows from the packetizer, and sys_clk missed by up to 10%. The region
keeps the packetizer, its block RAM and the MAC together, and the stream crosses the die through two
register slices, one at each end.

The aligner reads the four crossing FIFOs in one cycle, and each FIFO's read request and registered
empty flag form a loop with the head register of that input: the head's marker bits decide the
request, and the request enables the head register and reads the FIFO. Without a region the FIFOs
sat by their pins on both sides of the die and the aligner between them, spread from X 13 to X 116,
and in run 13 the loop of an input crossed the die two or three times (up to 9.5 ns of route
against 1.1 ns of logic; dsp_clk 94.4 to 123.7 MHz on three seeds). Each head register and its read
request now sit in the capture channel beside the FIFO (u_head), and the aligner sends the head
only registers, so the loop itself no longer passes through the aligner. Synthesis flattens the
unit and may still share the head's request terms with the aligner's logic, so the region stays.
It keeps the aligner, the FIFOs and the heads together in the middle of the die. The FIFOs'
write sides reach it from the pins in cap_clk, a route of about 40 columns between registers.

The region first spanned columns 44 to 84 and rows 47 to 60. With the capture change of run 17
(1,918 LUTs and 160 LUT RAM cells in it), the static placer's strict legalisation never ended on
seeds 1 and 3, although the region was short of no site by count. Widened to columns 40 to 88 and
rows 44 to 63, it legalised seed 1, which then met every clock (run record "Full-size place and
route", run 17).

2.1 Multipliers by clock
^^^^^^^^^^^^^^^^^^^^^^^^

A DSP block spans nine tiles of a multiplier row and holds four MULT18X18D sites (MULT18_0 and
MULT18_1 at its first two tiles, MULT18_4 and MULT18_5 at its fifth and sixth). The four share four
clock lines, CLK0 to CLK3, and nextpnr times every register of a MULT18X18D on the clock of its CLK0.
When the placer puts multipliers of two clocks into one block, one of them has its registers on
CLK2 and is timed on the other's clock. In runs 11 and 12 this happened on every seed (run record
"Full-size place and route", run 12). The script therefore gives the four solver_clk multipliers the
DSP block whose first tile is X 87, Y 34, beside the solver, and every dsp_clk multiplier the other
152 sites. The regions are built from the multiplier sites themselves, and the script stops if a
multiplier has other than one clock or a region is short of sites. scripts/check_timing.py reads the
routed netlist and fails for every multiplier register on a clock line other than CLK0's.

3 Groups of cells
-----------------

The packer ties some cells into groups that must sit together: carry chains (FCO to FCI), wide LUTs
(OFX to FXA and FXB) and LUT RAM with its write logic (WDO, WADO, WCKO and WREO). A region is given
by cell name prefix, and names come from the nets, so one group can hold cells of two units. The
script therefore joins the cells of each group through these ports and gives the whole group the
region that most of its named members have. A group split over two regions can never be legalised.

4 Regions tried and left out
----------------------------

A fuller floorplan was tried in run 6: each polarization's capture channels by its pins, the aligner
and all four crossing FIFOs in one region between them, each polarization's FFTs and calibration
correlator in its half of the die, the combiners beside them, the science correlator over the block
RAM rows 70 and 82, and the host link by bank 1. The static placer did not finish legalising it in
over an hour on two seeds, both before and after the groups of section 3 were kept together, and
the heap placer had not finished its analytic placement after 35 minutes. The placement of the
units without regions (run record "Full-size place and route") shows each FFT spread along its
block RAM and multiplier rows over most of the die width, which the rows themselves force at this
fill.

The script checks that every region holds enough sites of each type for the cells constrained to
it and stops otherwise, because a region without a site type its cells need leaves the placer
searching without end.

5 Results with the region
-------------------------

In the release run (run record "Full-size place and route", run 11) two of four seeds met every
clock with the region as nextpnr reports them, with sys_clk at 136.9 and 132.1 MHz; neither
passes the multiplier clock check of section 2.1, which was added later. On the committed seed the register
master's request logic was spread across the region, one of its LUTs 34 columns from the rest, and
sys_clk missed. The region holds more than the host link needs, so the placer is free to spread a
small unit inside it. A smaller region for the register master, beside the register service, was
not tried. Seeds with the region routed in 55 to 150 minutes, against about 75 minutes without it
in run 9.

In run 12 (f8044c0), with the register master's request load formed from flip-flops, sys_clk passed
on every finished seed, 129.0 to 133.3 MHz. The two dsp_clk paths that limited it, the readout
engine's read index and the capture aligner's read request of an input on the far side of the die,
are paths between units that the region does not place. The multiplier blocks of section 2.1 were
added after that run.
