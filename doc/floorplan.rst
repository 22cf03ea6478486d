Floorplan
=========

The device is a grid of 126 by 95 logic tiles. The RGMII banks lie along the left edge (ports 0
to 3) and the right edge (ports 4 to 7) between rows 26 and 65, the SRAM pins along the top edge
between columns 6 and 116, and the host bus pins along the bottom edge between columns 96 and 119
(Pinout). Block RAMs stand in four rows (22, 46, 70 and 82), each with thirteen groups of four
EBRs, one group every nine columns from column 4 to column 120.

``flow/floorplan.py`` gives nextpnr its regions before placement (``--pre-place``) and fixes every
block RAM on the site that ``constraints/ebr_sites.csv`` gives it. Every other cell is placed
freely.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Region
     - Columns, rows
     - Cells
   * - ``left_ports``
     - 1 to 20, 18 to 74
     - receive and transmit MACs of ports 0 to 3, with their FIFOs
   * - ``right_ports``
     - 106 to 125, 18 to 74
     - receive and transmit MACs of ports 4 to 7, with their FIFOs
   * - ``sram_engine``
     - 16 to 110, 1 to 16
     - the SRAM side of the lookup unit
   * - ``sram_check``
     - 60 to 96, 1 to 10
     - inside ``sram_engine``: the fabric registers of the read word and the syndrome registers
   * - ``buffer_slice_0`` to ``_3``
     - three EBR groups each, row 46, columns 13 to 120
     - EBR ``j`` (bits 36j to 36j+35) of all eleven cell buffer banks
   * - ``buffer_slice_4`` to ``_7``
     - three EBR groups each, row 70, columns 4 to 111
     - EBR ``j`` of all eleven banks
   * - ``port_0_reader``
     - 21 to 44, 46 to 66
     - the egress reader of port 0, without its queue
   * - ``punt_handoff``
     - 62 to 90, 42 to 66
     - the punt hand-off: held offers, arbiter, decision, policers, store level and queue

The reset synchronizer of each receive and transmit domain is kept in the MAC region of its port,
and the SRAM clock's reset synchronizer in ``sram_engine``. ``flow/floorplan.py`` fails when the
whole design leaves a region empty or when an image with the I/O ring lacks one of these 17
synchronizers, so that a renamed cell cannot drop out of its region unseen.

The MAC regions keep each receive domain within reach of its IDDRX1F cells and each transmit
FIFO next to its ODDRX1F cells. Without them the placer drew the receive MACs towards the core,
and the receive clocks varied between 65 and 133 MHz from seed to seed for the same logic.

The cell buffer is placed by bit slice rather than by bank. Each of the 288 write bits goes to
one EBR in every bank, and each read bit is ORed over the eleven banks, so with the eleven EBRs of
a slice side by side both networks stay within three EBR groups. Placed by bank, or freely, each
bit spans the whole die. Each 64-bit quarter is stored beside its check byte in slices ``2q`` and
``2q + 1``, so it is encoded and checked within its own pair of slices.

The reader of port 0 has a region because its queue's three block RAMs stand on rows 22, 46
and 82 (``constraints/ebr_sites.csv``). Left to the placer, the reader split into a cluster of
about 1,100 cells on rows 48 to 63 and one of about 500 on rows 80 to 95, and its copy sequencing
crossed between them four times. The path from ``copies`` into ``record_index`` then had 9.0 to
9.7 ns of routing in 9 logic levels and missed the core clock on four of eight seeds (run record
"Core clock across seeds"). The region keeps the reader around its larger cluster and right of
``left_ports``. Its 24 by 21 tiles hold the reader's 864 logic cells and 958 flip-flops at about a
quarter of their capacity. The queues of ports 3, 4 and 6 are split as well, but no path of their
readers limited a seed.

The punt hand-off has a region because, placed freely, it spread over columns 47 to 124 and rows
29 to 76 on every finished seed of the netlist of ``4771963`` (release 1.2 run record): its held
offers between columns 47 and 92, its arbiter around (87, 39), its decision registers between
columns 51 and 95 and its policers around column 105. The path from a held offer through the
arbiter and the request multiplexer into the decision registers (10 logic levels) then limited the
core clock on every failing seed, at 11.3 to 12.0 ns. In the region's 29 by 25 tiles, between the
parsers of both sides and the punt engine, the hand-off's 1,286 logic cells and 661 flip-flops take
about a fifth of the logic cells and a ninth of the flip-flops. The answer to a parser, a register
followed by 3 or 4 logic levels, then crosses at most half the die.

On the same seeds the transmit reset synchronizers of ports 0 to 3 stood at columns 100 to 108, near
the right edge, while their MACs sit at columns 1 to 20. The hop of port 1's reset, 5.4 to 6.0 ns,
limited the transmit clock on every seed (123.7 to 148.5 MHz). The SRAM clock's reset synchronizer
stood near the host pins on rows 87 to 89, about 75 rows from the SRAM side of the lookup unit, and
limited the SRAM clock on three seeds (5.4 to 5.5 ns).

The read word reaches the SECDED check through two registers: the input registers in the I/O
cells along the top edge, and ``read_word`` in the fabric, so that the hop from a pin at either end
of columns 6 to 116 has a cycle with no logic of its own. Placed freely within ``sram_engine``,
``read_word`` spread over columns 20 to 106 on seed 1 of ``00ca045`` (release 1.2 run record),
beside its pins, while the syndrome registers that it feeds stood at columns 74 to 90. The long hop
then fell in the cycle with the syndrome's two LUT levels: ``read_word`` at (21, 2) into
``syndrome_lower`` at (81, 3), 2.83 ns of its 5.54 ns, which set that seed's SRAM clock to
180.4 MHz. ``sram_check`` holds ``read_word`` and the syndrome registers in columns 60 to 96, so
that the hop from the farthest pin (column 6, 54 columns) is taken by ``read_word``'s cycle, which
has no logic.

The parsers are left to the placer. A region beside the MACs for the parsers' logic (their row
registers excluded) lengthened the placed wire by 17 % and gave more overuse, because the parsers'
rows and lookup requests go to the middle of the die (run record "Fourth place and route of the whole design").

Each side keeps at least twelve EBR sites inside its MAC region, for the eight MAC FIFOs of that
side: row 22 and one group of row 46 (left) or of row 70 (right).

Each MAC FIFO is placed by its port's pins. The receive pins of ports 2, 3, 6 and 7 lie between
rows 47 and 53, and with their receive FIFOs on row 22 the crossing FIFO in LUT RAM was pulled
across about 27 rows between the IDDRX1F cells and the block RAM. Ports 2 and 3 then had the least
receive clock margin of the design (130.8 to 141.7 MHz against 125 MHz on the four seeds of
``e36a5e0``). The table now gives these sites:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Port
     - Receive pins, rows
     - Transmit pins, rows
     - Receive FIFO
     - Transmit FIFO
   * - 0, 1
     - 38 to 44
     - 26 to 35
     - row 22
     - row 22
   * - 2, 3
     - 47 to 53
     - 56 to 65
     - row 46
     - row 46
   * - 4, 5
     - 38 to 44
     - 26 to 35
     - row 46 (port 4), row 22 (port 5)
     - row 22
   * - 6, 7
     - 47 to 53
     - 56 to 65
     - row 70
     - row 70

The left region has only four free sites on row 46, and the right region only one, so ports 0, 1
and 5 keep their receive FIFOs on row 22, about 20 rows from their pins.

Whole-design runs with this table (seeds 1 and 2, ``TIMING_ALLOW_FAIL=1``, on the RTL with the
registered copies of the receive clock monitor's flag) gave these receive clock figures, against
the same seeds of ``e36a5e0``. Seeds 3 and 4 were not run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Receive clock
     - Seed 1 before
     - Seed 1 after
     - Seed 2 before
     - Seed 2 after
   * - port 2
     - 134.0 MHz
     - 178.9 MHz
     - 136.8 MHz
     - 157.2 MHz
   * - port 3
     - 147.1 MHz
     - 164.8 MHz
     - 130.8 MHz
     - 170.3 MHz
   * - worst of the eight
     - 134.0 MHz
     - 141.5 MHz (port 5)
     - 130.8 MHz
     - 142.4 MHz (port 0)

Hold and the crossing check passed on both seeds. The transmit clock reached 140.6 and 142.6 MHz
(149.2 and 143.4 MHz before).

The table of these sites was refined from the routed netlist of the seed 1 whole-design run of
``e36a5e0`` (``EBR_PLACEMENT`` below). Besides 14 of the 16 MAC FIFOs, 35 other EBRs changed
site. Most moved within their group, but the two halves of the displacement table swapped between
rows 22 and 82, and drop bank 1 moved from row 22 to row 82.

Block RAM sites
---------------

The static placer spreads the logic and the block RAMs together, and snaps the block RAMs to their
four rows once they overlap little. The logic is not spread again around the snapped block RAMs, so
each block RAM drags its nets with it. On the netlist of ``e4731f4`` (seed 1) the snap raised the
half-perimeter wirelength from 464,000 to 777,000, and the placement ended at 858,000. With every
block RAM fixed from the start, the placer spreads the logic around them, and the same netlist on
the same seed ended at 658,000 (run record of the third place and route).

``constraints/ebr_sites.csv`` is generated by ``flow/ebr_sites.py`` from a placement of the whole
design and must not be edited by hand. The cell buffer's EBRs go to their slice region in bank
order, so that banks 0 to 3, 4 to 7 and 8 to 10 each fill one group of four sites. A MAC FIFO goes
to the free site of its MAC region that is nearest, in Manhattan distance, to the data and control
pins of its own direction (RXD and RX_CTL for a receive FIFO, TXD and TX_CTL for a transmit FIFO).
Its own logic is not counted, because that logic is placed wherever the FIFO stands. Every other
EBR goes to the free site that is nearest, in Manhattan distance weighted by net size, to the cells
that it connects to, inside its region where it has one. ``make ebr-sites`` places the design with free
block RAMs (``EBR_SITES=none``) and writes a new table. Run with ``EBR_PLACEMENT`` set to a placement
made with the table, it refines the table instead. With ``EBR_KEEP=constraints/ebr_sites.csv`` it
keeps every site that the table already gives and places only the block RAMs that the table does
not name. The four EBRs of the punt store and the one of the inject buffer were placed that way, on row 82
beside the host's block RAMs, and no other EBR moved.

``flow/floorplan.py`` stops nextpnr if a block RAM of the design has no site in the table or the
table names a block RAM that the design does not have, so a table that no longer matches the
netlist cannot be used silently. Run ``make ebr-sites`` after a change that renames or adds a block
RAM.
