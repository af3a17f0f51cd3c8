==============================
nepheline-qrd Floorplan
==============================

1. Design
=========

Besides its pins and the I/O cells that the pins fix, the image fixes only twelve
platform block RAMs, which ``flow/anchors.py`` places beside their pins before
placement (section 5). Every other logic cell, block RAM and multiplier is placed by
nextpnr's static placer from the netlist, so the floorplan below is that of the
placer, read from the placed netlists of the runs in ``runs/full_image/record.md``.
The die is 127 tiles wide (X 0 at the left edge) and 96 tiles high (Y 0 at the top
edge).

2. Fixed sites
==============

The pins put each interface on its own edge of the die, as the pin and bank plan
requires. The sites that the pins and clocks fix are given below.

.. table:: Fixed sites

   ====================  =======================  ==========================================
   Interface             Sites                    Cells fixed by them
   ====================  =======================  ==========================================
   LVDS receive          X0, Y20 to Y83           edge clock sync on the bank 7 bridge
                         (banks 7 and 6)          (X0/Y46), its divider, DELAYF and IDDRX2F
                                                  beside each pin
   LVDS transmit         X126, Y14 to Y44         edge clock sync and divider of bank 2
                         (bank 2)                 (X126/Y46), ODDRX2F beside each pin
   HyperRAM              X126, Y47 to Y56         edge clock sync of bank 3 (X126/Y47),
                         (bank 3)                 DQSBUFM, DDRDLL, I/O gearing
   USB FIFO bridge       Y0, X4 to X121           registered pins in the I/O cells
                         (banks 0 and 1)
   Oscillator, reset     X126, Y11                main PLL at the upper right (X125/Y4)
   USB clock             Y0, X4                   USB PLL at the upper left (X1/Y4)
   ====================  =======================  ==========================================

The core, USB and HyperRAM clocks enter the global network at the top centre
(X67/Y0), the tx clock at the right (X123/Y46) and the rx clock at the left
(X3/Y46).

3. Hard block rows
==================

Block RAMs and multipliers sit in rows across the die. Each column bank buffer
and the R store keep one 2,048 x 9 block per 9 bits of their 72-bit word, so every
data bit enters and leaves exactly one block, and the banks take 128 of the 202
block RAMs in use. The rows are filled as given below, on seed 42 of the seventh
run in ``runs/full_image/record.md``.

.. table:: Hard block rows

   ===========  ====  ==========  ==============================================
   Block        Row   Used        Users
   ===========  ====  ==========  ==============================================
   MULT18X18D   Y10   40          lanes
   MULT18X18D   Y34   33          lanes, pivot unit
   MULT18X18D   Y58   31          lanes, pivot unit
   DP16KD       Y22   52 of 52    column banks, lanes, reference store, rx
                                  bridge, weight FIFO, weight output
   DP16KD       Y46   52 of 52    column banks, lanes, reference store, rx bridge
   DP16KD       Y70   52 of 52    column banks, lanes, reference store
   DP16KD       Y82   46          lanes, column banks, R store, pivot unit
   ===========  ====  ==========  ==============================================

With 202 of 208 block RAMs in use the placer has almost no choice of block RAM
site, so a lane's q cache and d store can land several rows away from its
multipliers.

4. Placement of the blocks
==========================

The subsystem covers the whole die. Its centre (X 40 to 90, Y 40 to 72) holds the
pivot unit, the R store and the sequencer among parts of the lanes and the column
banks, where the lanes' operand and result buses meet, and it is the most congested
part of the routing. Without anchors the platform blocks are placed in the rows that the subsystem
leaves free, along the top edge and the upper left, and they spread far from their
pins (on seed 42 of the fourth run the transmitter's logic spans X 19 to 124 and the
receiver's X 2 to 87), which sets the worst paths of the rx and tx clocks. With the
anchors of section 5 (seed 42 of the seventh run), the receiver lies in X 3 to 27 and
Y 4 to 50 beside its pins, the capture writer next to it in X 11 to 30, and the
transmitter in X 115 to 124 and Y 6 to 27 (the central 80 percent of each block's
cells).

5. Anchored block RAMs and region constraints
==============================================

The block RAMs of three platform blocks are fixed by BEL attribute, which the static
placer honours, so that the logic connected to them is drawn toward their pins. The
sites are given below.

.. table:: Anchored block RAMs

   ==========================  ==========  ===================================
   Memory                      Blocks      Sites
   ==========================  ==========  ===================================
   rx bridge                   8           row Y46, X4 to X19
   weight FIFO                 2           row Y22, X118 and X120
   weight output buffer        2           row Y22, X114 and X116
   ==========================  ==========  ===================================

On seeds 42 and 11 of the seventh run the anchors raised the core clock's estimate
after placement from 40.5 and 44.8 MHz to 52.6 and 51.3 MHz and lowered the peak
routing demand estimate, while the tx estimate fell (seventh run in ``runs/full_image/record.md``).

Keeping each platform block in a rectangle beside its pins was tried with a
``--pre-place`` script that calls nextpnr's region functions. With the static placer
the strict legaliser did not finish in 25 minutes, and with the HeAP placer a carry
chain found no legal site, so no region constraint is used.
