..
   ===========================================================================
   floorplan.rst  Placement of the units, copies and block RAMs on the die
   ===========================================================================

#####################################
Alexandrite Payload Switch: Floorplan
#####################################

1 Design
========

The image is placed on the LFE5U-85F (126 tile columns, 95 rows) by
nextpnr-ecp5 with ``flow/floorplan.py`` run before placement. The script fixes
three things and leaves the rest to the timing-driven placer: the columns of
the three copies of every triplicated register, the sites of the 64 egress
ring block RAMs, and the block beside its pins in which each port's copy cells
are placed. The pins themselves are fixed by the pin and bank plan: ports 0 to
3 on the left edge, ports 4 to 7 on the right, the references, host and alarms
on the top edge.

The placer puts the units where their nets pull them. In the placement of
the release commit d18e438, seed 1, the middle 80 % of each unit's cells lay
as given in the next table (tile columns from the left, rows from the top).
That placement passed the region check, but its routing did not finish
within the flow's 90 minutes (runs/pnr_full_5.md), so the last routed
placement is that of d8e139e. Its units lay within four tiles of these,
except the egress, which reached column 95 where it now reaches 104.

.. table::

   ==========  =========  =========
   Unit        Columns    Rows
   ==========  =========  =========
   ports 0-3   3 to 24    7 to 87
   ports 4-7   98 to 123  9 to 78
   ingress     16 to 72   9 to 48
   realigner   20 to 96   35 to 85
   egress      42 to 104  45 to 89
   control     50 to 117  3 to 39
   ==========  =========  =========

2 Copy regions
==============

Region *k* is every tile column *x* with *x* mod 9 = 3 *k* or 3 *k* + 1, rows
2 to 92, so the three copies' pairs of columns interleave with one free
column between the pairs of two copies.
Every cell under an instance named ``u_copy<k>`` is constrained to region *k*
(the radiation document, section 3). The placement runs twice. A first
placement without the regions gives each copy cell the spot where its nets
pull it, and the second binds every copy cell at the nearest legal place in
its region to that spot, before the placer places the rest of the netlist
around them. The columns of each region are given in the next table.

.. table::

   ======  ============================  =======
   Region  Columns                       Count
   ======  ============================  =======
   0       9n and 9n + 1, from 9 to 118  26
   1       9n + 3 and 9n + 4, 3 to 121   28
   2       9n + 6 and 9n + 7, 6 to 124   28
   ======  ============================  =======

The distributed RAMs held once per copy are copy cells as well. The script
finds them by name (``LUTRAM_COPIES``): any under a ``u_copy<k>`` instance,
the pending commits and their addresses in the commit unit
(``u_commit.g_pend[k].u_ram`` and ``u_commit.g_pend[k].u_mac``) and the record
banks of the egress queue manager (``u_qm.g_copy[k]``). The netlist of commit
d18e438 holds 113 DPR16X4 per copy in them (4, 29 and 80). nextpnr-ecp5 packs
a DPR16X4 into seven cells that must share one tile: four RAM LUTs in slices A
and B, and the write port (RAMW) with two reserved LUTs in slice C. A tile
therefore holds one distributed RAM, and its slice D is left to other logic.
Each RAM is bound whole at the nearest tile of its copy's columns whose slices
A to C are free, measured from its first-placement spot, before the single
copy cells are bound. The distributed RAMs kept once (the FIFO output slots,
the realigner queue, the error log and the fill's two address RAMs) are placed
by the placer. On a placement of commit 595418b, seed 1, whose netlist held 84
DPR16X4 per copy before the address RAMs were added, the RAMs moved 1.83 tiles
on average from their first-placement spots, and the region check passed with
1,764 RAM cells, 588 per copy, among 29,020 copy cells
(runs/lutram_regions.md).

Constraining the copy cells to their regions and leaving them to the placer
was tried three times and never legalised in reasonable time, and binding
the copies of one register in the three columns of one column triple made
every clock slower (runs/pnr_full_3.md, runs/pnr_full_4.md section 1).

Each copy owns pairs of adjacent columns rather than single columns because
the copy cells are 55 % of the logic cells. With one column in six per copy,
no route of the netlists of commits d18e438 and 2b1f59d finished, while the
same netlist placed without regions routed in 15 minutes. Pairs, two columns
in nine per copy, lowered the placed wirelength of 2b1f59d by 12 % and let
router1 advance about three times as fast; bands of four columns in fifteen
gave more wirelength than pairs (runs/pnr_full_6.md).

3 Port blocks
=============

The pins of two ports share one band of rows at one edge. Each port's copy
cells are bound within a block of 24 columns beside its band, at the nearest
legal place in their region to their first-placement spot moved into the
block. The MACs, FIFOs and other logic of the port gather around them, so the
nets that cross the die to the ingress and egress are the registered signals
of the unit interface (the unit interface chapter, section 3). The blocks are
given in the next table.

.. table::

   =====  =====  ==========  ==========
   Ports  Edge   Columns     Rows
   =====  =====  ==========  ==========
   0, 1   left   2 to 24     14 to 44
   2, 3   left   2 to 24     47 to 89
   4, 5   right  101 to 124  14 to 44
   6, 7   right  101 to 124  47 to 89
   =====  =====  ==========  ==========

The same blocks given as region constraints on all of a port's cells did not
legalise in 25 minutes (runs/pnr_full_4.md, section 2).

4 Block RAM sites
=================

Each egress ring's eight block RAMs take eight neighbouring sites of one
block RAM row, two rings to a row. Left to the placer, all 64 went into the
two lowest rows and the ring, realigner and transmit read wiring there
overflowed the routing (runs/pnr_full_3.md). The sites are given in the next
table, as the row of block RAM tiles and the index of the first of the
ring's eight sites in that row, counted from the left.

.. table::

   ====  ====  ===========
   Ring  Row   First site
   ====  ====  ===========
   0     22    12
   4     22    32
   1     46    12
   5     46    32
   2     70    12
   6     70    32
   3     82    12
   7     82    32
   ====  ====  ===========

The other 49 block RAMs (forwarding table, staging, commit queue, realigner,
descriptors, statistics, error log) are placed by the placer.

5 Clock resources
=================

The receive clocks enter on PCLK pins, the references on the input pins of
PLL A and PLL B, and the fabric clock leaves DCS0; the clock lines are
planned in runs/clock_lines.md. The placement of PLLs, DCS and DCCs follows
from these pins and is not constrained by the floorplan.
