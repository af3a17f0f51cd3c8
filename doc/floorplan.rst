==============================
nepheline-qrd Floorplan
==============================

1. Design
=========

The image has no placement constraints beyond its pins and the I/O cells that the
pins fix. Every logic cell, block RAM and multiplier is placed by nextpnr's static
placer from the netlist alone, so the floorplan below is that of the placer, read from
the placed and routed netlists of the runs in ``runs/full_image/record.md``. The die
is 127 tiles wide (X 0 at the left edge) and 96 tiles high (Y 0 at the top edge).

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

Block RAMs and multipliers sit in rows across the die. The subsystem's 156 block
RAMs and the platform's 10 fill them as given below, on seed 42 of the fourth run in
``runs/full_image/record.md``.

.. table:: Hard block rows

   ===========  ====  ==========  ==============================================
   Block        Row   Used        Users
   ===========  ====  ==========  ==============================================
   MULT18X18D   Y10   35          lanes
   MULT18X18D   Y34   35          lanes, pivot unit
   MULT18X18D   Y58   34          lanes, pivot unit
   DP16KD       Y22   41          lanes, rx bridge, reference store, weight FIFO,
                                  weight output, pivot unit, R store
   DP16KD       Y46   52 of 52    column banks, reference store, R store
   DP16KD       Y70   45          column banks
   DP16KD       Y82   28          lanes, column banks
   ===========  ====  ==========  ==============================================

4. Placement of the blocks
==========================

The subsystem covers the whole die. Its centre (X 40 to 90, Y 40 to 72) holds the
pivot unit, the R store and the sequencer among parts of the lanes and the column
banks, where the lanes' operand and result buses meet, and it is the most congested
part of the routing. The platform blocks are placed in the rows that the subsystem leaves free,
along the top edge and the upper left, and they spread far from their pins: the
transmitter's logic spans X 19 to 124 and the receiver's X 2 to 87 on seed 42. That
spread sets the worst paths of the rx and tx clocks.

5. Region constraints
=====================

Keeping each platform block in a rectangle beside its pins was tried with a
``--pre-place`` script that calls nextpnr's region functions. With the static placer
the strict legaliser did not finish in 25 minutes, and with the HeAP placer a carry
chain found no legal site, so no region constraint is used. The trial is recorded in
``runs/full_image/record.md``.
