Floorplan
=========

The device is a grid of 126 by 95 logic tiles. The RGMII banks lie along the left edge (ports 0
to 3) and the right edge (ports 4 to 7) between rows 26 and 65, the SRAM pins along the top edge
between columns 6 and 116, and the host bus pins along the bottom edge between columns 96 and 119
(Pinout). Block RAMs stand in four rows (22, 46, 70 and 82), each with thirteen groups of four
EBRs, one group every nine columns from column 4 to column 120.

``flow/floorplan.py`` gives nextpnr its regions before placement (``--pre-place``). Every other
cell is placed freely.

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
   * - ``buffer_slice_0`` to ``_3``
     - three EBR groups each, row 46, columns 13 to 120
     - EBR ``j`` (bits 36j to 36j+35) of all eleven cell buffer banks
   * - ``buffer_slice_4`` to ``_7``
     - three EBR groups each, row 70, columns 4 to 111
     - EBR ``j`` of all eleven banks

The MAC regions keep each receive domain within reach of its IDDRX1F cells and each transmit
FIFO next to its ODDRX1F cells. Without them the placer drew the receive MACs towards the core,
and the receive clocks varied between 65 and 133 MHz from seed to seed for the same logic.

The cell buffer is placed by bit slice rather than by bank. Each of the 288 write bits goes to
one EBR in every bank, and each read bit is ORed over the eleven banks, so with the eleven EBRs of
a slice side by side both networks stay within three EBR groups. Placed by bank, or freely, each
bit spans the whole die.

Each side keeps at least twelve EBR sites inside its MAC region, for the eight MAC FIFOs of that
side: row 22 and one group of row 46 (left) or of row 70 (right).
