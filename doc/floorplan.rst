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

The script defines the single region below.

==========  ========================  ==============================================================
Region      Tiles (X, Y)              Units
==========  ========================  ==============================================================
host_link   50 to 112, 2 to 30        host link (u_net), readout packetizer, readout FIFO block RAM,
                                      the MAC-side stream slice
==========  ========================  ==============================================================

The readout reads the science accumulators at the bottom of the die in dsp_clk and hands its packets
to the MAC at the top in sys_clk. Its crossing FIFO is registered on the write side, so the dsp_clk
side can sit by the accumulators, but the packetizer's decisions drive the FIFO's read enable and
the stream directly. In run 7 the placer put the FIFO's block RAM at X 10 with the packetizer at
X 73, or the stream slice 26 rows from the packetizer, and sys_clk missed by up to 10%. The region
keeps the packetizer, its block RAM and the MAC together, and the stream crosses the die through two
register slices, one at each end.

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
clock with the region, with sys_clk at 136.9 and 132.1 MHz. On the committed seed the register
master's request logic was spread across the region, one of its LUTs 34 columns from the rest, and
sys_clk missed. The region holds more than the host link needs, so the placer is free to spread a
small unit inside it. A smaller region for the register master, beside the register service, was
not tried. Seeds with the region routed in 55 to 150 minutes, against about 75 minutes without it
in run 9.
