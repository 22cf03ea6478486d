Interface
=========

The router meets the board at four interfaces: eight RGMII ports with their PHY management lines, one 512K x 72 pipelined synchronous SRAM, the host bus of the management processor, and two 25 MHz reference clock inputs. This document gives what each of them shows at the pins and what the host sees in the registers, fully enough for you to build bus models and checkers from it. Pin numbers, sites and banks are in Pinout. Clock frequencies, resets and crossings are in Clocks and resets, and the timing windows at the pins are derived in Interface timing budgets.

Ports
-----

Port ``p`` (0 to 7) of an RGMII group uses bit ``p`` of a one-bit signal and bits ``4p+3`` to ``4p`` of a nibble. Side ``s`` is 0 for the left edge (PHYs 0 to 3) and 1 for the right edge (PHYs 4 to 7). Every output is driven from a register clocked by the clock of its interface.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 11 53

   * - Signal
     - Width
     - Dir
     - Standard
     - Meaning
   * - ``ref_clk[1:0]``
     - 2
     - in
     - LVCMOS33
     - 25 MHz board reference, bit 0 to the upper-left PLL and bit 1 to the upper-right PLL
   * - ``host_clk``
     - 1
     - in
     - LVCMOS33
     - host bus clock, up to 50 MHz
   * - ``rgmii_rxc[7:0]``
     - 8
     - in
     - LVCMOS25
     - receive clock of port ``p``, 125 MHz from its PHY
   * - ``rgmii_rx_ctl[7:0]``
     - 8
     - in
     - LVCMOS25
     - RX_DV and RX_ER of port ``p``, double data rate
   * - ``rgmii_rxd[31:0]``
     - 32
     - in
     - LVCMOS25
     - receive data of port ``p``, double data rate
   * - ``rgmii_txc[7:0]``
     - 8
     - out
     - LVCMOS25
     - transmit clock of port ``p``, 125 MHz
   * - ``rgmii_tx_ctl[7:0]``
     - 8
     - out
     - LVCMOS25
     - TX_EN and TX_ER of port ``p``, double data rate
   * - ``rgmii_txd[31:0]``
     - 32
     - out
     - LVCMOS25
     - transmit data of port ``p``, double data rate
   * - ``phy_reset_n[7:0]``
     - 8
     - out
     - LVCMOS25
     - reset of PHY ``p``, active low, from PHY_RESET
   * - ``mdc[1:0]``
     - 2
     - out
     - LVCMOS25
     - management clock of side ``s``
   * - ``mdio[1:0]``
     - 2
     - inout
     - LVCMOS25
     - management data of side ``s``, weak pull-up
   * - ``phy_irq_n[1:0]``
     - 2
     - in
     - LVCMOS25
     - wired-OR interrupt of the PHYs of side ``s``, active low, weak pull-up
   * - ``sram_clk``
     - 1
     - out
     - LVCMOS33
     - SRAM clock, 150 MHz
   * - ``sram_addr[18:0]``
     - 19
     - out
     - LVCMOS33
     - SRAM word address
   * - ``sram_dq[71:0]``
     - 72
     - inout
     - LVCMOS33
     - SRAM data, bits 63:0 data and bits 71:64 SECDED check bits
   * - ``sram_ce_n``
     - 1
     - out
     - LVCMOS33
     - SRAM chip enable, active low
   * - ``sram_we_n``
     - 1
     - out
     - LVCMOS33
     - SRAM write enable, active low
   * - ``sram_adv_ld_n``
     - 1
     - out
     - LVCMOS33
     - SRAM advance or load, held low
   * - ``sram_oe_n``
     - 1
     - out
     - LVCMOS33
     - SRAM output enable, active low
   * - ``host_ad[15:0]``
     - 16
     - inout
     - LVCMOS33
     - host address and data, multiplexed
   * - ``host_ale``
     - 1
     - in
     - LVCMOS33
     - address latch enable, active high
   * - ``host_cs_n``
     - 1
     - in
     - LVCMOS33
     - chip select, active low, weak pull-up
   * - ``host_wr_n``
     - 1
     - in
     - LVCMOS33
     - write strobe, active low, weak pull-up
   * - ``host_rd_n``
     - 1
     - in
     - LVCMOS33
     - read strobe, active low, weak pull-up
   * - ``host_wait_n``
     - 1
     - out
     - LVCMOS33
     - wait, active low, push-pull
   * - ``host_irq_n``
     - 1
     - out
     - LVCMOS33
     - interrupt, active low level, push-pull
   * - ``host_reset_n``
     - 1
     - in
     - LVCMOS33
     - reset of the host domain only, active low, weak pull-up

The device drives no pin before configuration ends, and the board must keep ``host_wait_n``, ``host_irq_n``, ``sram_ce_n``, ``sram_we_n`` and ``phy_reset_n`` at a safe level until then. The host must not start a bus access before the device is configured.

RGMII
-----

Every port runs at 1000 Mb/s only. One byte crosses per clock cycle, the low nibble on the rising edge and the high nibble on the falling edge, and the control line carries two flags per cycle:

=============  ==============  ==================================
Clock edge     RXD or TXD      RX_CTL or TX_CTL
=============  ==============  ==================================
rising         data bits 3:0   RX_DV or TX_EN
falling        data bits 7:4   RX_DV xor RX_ER, TX_EN xor TX_ER
=============  ==============  ==================================

10 and 100 Mb/s are not supported. You must configure every PHY through MDIO to advertise and accept 1000BASE-T only. A PHY that links at a lower speed delivers a 2.5 or 25 MHz RXC with single-rate nibbles, and its frames are lost as bad frames.

The PHYs are strapped for RGMII internal delay in both directions. On receive the PHY delays RXC, so RXD and RX_CTL arrive centered between the RXC edges, and a PHY model in a testbench should change them midway between edges. On transmit the device launches TXD and TX_CTL with the TXC edge that they belong to, and the PHY delays TXC internally. A transmit monitor should sample a quarter period after each TXC edge.

Receive
~~~~~~~

RXC must be 125 MHz within 100 ppm. The receive MAC looks at RXD only while RX_DV is high. In-band status (RXD while RX_DV is low) is ignored, and so are false carrier and carrier extension codes, which are signalled with RX_DV low. The link state reaches the router only through ``PORT_CONTROL.link_up``, which you set from the PHY status that you read over MDIO, and through the receive clock monitor. RX_ER in any byte while RX_DV is high (falling-edge flag low), preamble and SFD included, makes the burst an error frame (``RX_ERROR``). Frame acceptance after the start frame delimiter is given in Specification, section Frame acceptance.

A port whose RXC stops is declared to have lost its receive clock between 0.9 and 1.1 µs after its last RXC edge (Clocks and resets, section Missing receive clock). ``PORT_STATUS.rx_clock`` then reads 0 and ``IRQ_STATUS.rx_clock_lost`` is set for the port. The bit is set only for a receive clock that ran since the last core reset, so a port whose RXC has not run since then, or stopped during the reset, shows ``rx_clock`` at 0 with the bit clear. A frame is complete once RXC has run four cycles after RX_DV falls, or three when its length is a multiple of four bytes, and a frame whose RXC stops sooner is cut by the receive reset that the loss asserts (Specification, section Resets).

When RXC returns, the port receives again without a device reset. It receives every frame whose SFD comes at least 156.4 ns after the first rising RXC edge back, and may ignore an earlier one, uncounted. The bound adds 8 RXC cycles for the first activity toggle to reach the core, 4 ``core_clk`` cycles to synchronize it and clear the lost flag, and 8 RXC cycles for the flag to reach the reset synchronizer, its three edges and the release edge four edges later (Specification, section Resets), less the 2 RXC cycles by which the MAC sees a byte after the pins.

Transmit
~~~~~~~~

TXC runs whenever the upper-right PLL is locked, also while the transmit domain is in reset. Every frame on TXD has this form:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Content
   * - Preamble
     - seven bytes 0x55 (nibbles 0x5, 0x5)
   * - Start frame delimiter
     - one byte 0xD5 (nibble 0x5 on the rising edge, 0xD on the falling edge)
   * - Frame
     - destination address through FCS, 64 to 1,522 bytes, padded to 64 when shorter
   * - Gap
     - TX_EN low for at least 12 TXC cycles (96 ns) before the next preamble

TX_CTL carries TX_EN on both edges, because the device never asserts TX_ER. TXD is zero while TX_EN is low. A copy whose cell rows hold an uncorrectable error is sent at full length with its FCS inverted bit for bit. A transmit-domain reset cuts the frame in progress: TX_EN falls after the last byte sent, and the frame therefore has no valid FCS. While the transmit domain is in reset, TX_CTL and TXD are low on every port. A core reset empties the transmit FIFOs instead, and each transmit MAC then ends the frame in progress after the bytes already sent with four bytes of inverted FCS.

SRAM
----

The SRAM is a 512K x 72 pipelined synchronous part with no-bus-turnaround operation (NBT or ZBT class) at 150 MHz. The board ties its clock enable low, its sleep input low and its byte write enables low, so every write stores all 72 bits. The device never uses the burst counter: ``sram_adv_ld_n`` is low at every clock edge, so every edge either loads a new command or deselects.

In this section, edge ``k`` is a rising edge of the clock at the ``sram_clk`` pin. The SRAM samples ADDR, CE_N, WE_N and ADV_LD_N at every edge. The forwarded clock is inverted, so the device changes ADDR, the control lines and DQ only near the falling edges at that pin, half a cycle before the SRAM samples them (Interface timing budgets, section SRAM).

=====  =====  ========  =========================================================
CE_N   WE_N   ADV_LD_N  Command at edge k
=====  =====  ========  =========================================================
0      1      0         read of ADDR, the SRAM drives the word for edge k+2
0      0      0         write of ADDR, the SRAM takes the word from DQ at edge k+2
1      1      0         deselect, DQ at edge k+2 is not driven by anyone
=====  =====  ========  =========================================================

Word ``w`` (0 to 5) of bucket ``b`` is at address ``{b[15:0], w[2:0]}``. Words 6 and 7 of every bucket are never read or written. On DQ, bits 63:0 hold the data word and bits 71:64 its SECDED check bits, which the device computes on every write and decodes on every read (Specification, section SRAM entry).

Bus rules
~~~~~~~~~

A checker of the SRAM pins should enforce these rules:

* Read data of a read at edge ``k`` is taken at edge ``k+2``. The SRAM drives DQ for it from edge ``k+1`` until just after edge ``k+2``.
* Write data of a write at edge ``k`` is driven by the device from the falling edge before edge ``k+2`` to the falling edge after it.
* Two deselect edges separate the last read command from the first write command. The device leaves DQ undriven for the data edge of the first deselect and turns its drivers on for the data edge of the second, one cycle before the first write data, with a value that the SRAM does not sample.
* One deselect edge separates the last write command from the next read command, and its data edge is free.
* DQ is never driven by both ends. Outside a commit the device does not drive DQ.
* ``sram_oe_n`` is low whenever the SRAM domain is out of reset, because the SRAM turns its own outputs on and off by cycle type.
* The six reads of a lookup come at six consecutive edges. Deselect edges may come between two lookups, and an entry command runs only between two lookups.

Lookup read
~~~~~~~~~~~

A lookup reads the six words of its bucket ``b`` at six consecutive edges, word 0 first. The next lookup (bucket ``c``) can start at the edge after word 5.

====  ====  ====  =====  ==========  ===============
Edge  CE_N  WE_N  OE_N   ADDR        DQ at this edge
====  ====  ====  =====  ==========  ===============
n     0     1     0      ``{b,0}``   earlier traffic
n+1   0     1     0      ``{b,1}``   earlier traffic
n+2   0     1     0      ``{b,2}``   word 0 of b
n+3   0     1     0      ``{b,3}``   word 1 of b
n+4   0     1     0      ``{b,4}``   word 2 of b
n+5   0     1     0      ``{b,5}``   word 3 of b
n+6   0     1     0      ``{c,0}``   word 4 of b
n+7   0     1     0      ``{c,1}``   word 5 of b
====  ====  ====  =====  ==========  ===============

An entry read from the host (``ENTRY_COMMAND`` read) is the same sequence for the bucket in ``ENTRY_BUCKET``.

Entry commit
~~~~~~~~~~~~

A commit writes the staged entry to bucket ``c`` with seven writes: word 1 with its valid bit clear, then words 0, 2, 3, 4 and 5, then word 1 as staged. The table shows a commit between a lookup of bucket ``b`` (last read at edge ``m``) and a lookup of bucket ``d``, with the three turnaround edges. ``w1i`` is staged word 1 with valid forced to 0 and its check bits recomputed. OE_N is low throughout.

====  ====  ====  ==========  ===================  ==============
Edge  CE_N  WE_N  ADDR        DQ at this edge      DQ driven by
====  ====  ====  ==========  ===================  ==============
m     0     1     ``{b,5}``   word 3 of b          SRAM
m+1   1     1     held        word 4 of b          SRAM
m+2   1     1     held        word 5 of b          SRAM
m+3   0     0     ``{c,1}``   free                 nobody
m+4   0     0     ``{c,0}``   not sampled          device
m+5   0     0     ``{c,2}``   ``w1i``              device
m+6   0     0     ``{c,3}``   word 0               device
m+7   0     0     ``{c,4}``   word 2               device
m+8   0     0     ``{c,5}``   word 3               device
m+9   0     0     ``{c,1}``   word 4               device
m+10  1     1     held        word 5               device
m+11  0     1     ``{d,0}``   word 1 as staged     device
m+12  0     1     ``{d,1}``   free                 nobody
m+13  0     1     ``{d,2}``   word 0 of d          SRAM
====  ====  ====  ==========  ===================  ==============

A commit that starts on an idle bus keeps the same lead: the device turns its drivers on for the data edge before the first write data. A commit takes ten edges of SRAM time between two lookups.

Reset
~~~~~

While the SRAM domain is in reset the device drives CE_N high, WE_N high, ADV_LD_N low, OE_N high and ADDR zero, and does not drive DQ. OE_N goes low again when the reset ends. ``sram_clk`` keeps running whenever the upper-left PLL is locked, so the SRAM sees deselects. Reset reaches these pins through the ``sram_clk`` registers, so they change only at the usual launch times. When the reset arrives with writes already issued, the device still drives their data at their data edges, so every write that the SRAM accepted stores the word that was meant for it. Nothing is guaranteed while the upper-left PLL is unlocked.

SRAM contents are undefined after power-up. You must commit every bucket, for example with an all-zero staged entry, before you enable a port, or lookups of unwritten buckets will count uncorrectable words.

Host bus
--------

The host bus is synchronous to ``host_clk`` (up to 50 MHz). The device samples every input at the rising edge of ``host_clk`` and changes its outputs just after a rising edge. Each row of the cycle tables below is one ``host_clk`` cycle and gives the values sampled at the rising edge that ends it. Every register is 16 bits wide and ``host_ad`` carries a 16-bit register address.

An access has an address cycle A, two or more data cycles D1, D2, and so on, and an idle cycle:

* In cycle A the host drives CS_N low, ALE high, the address on AD, and exactly one of RD_N and WR_N low.
* From D1 to the end of the access the host holds CS_N and its strobe low and ALE low. For a write it drives the data on AD, which the device samples at the end of D1. For a read it releases AD in D1, so D1 is the turnaround cycle.
* WAIT_N is high in D1. From D2 onward the host samples WAIT_N, and the access ends with the first data cycle in which WAIT_N is high. The earliest WAIT_N assertion is therefore D2.
* For a read the device drives AD from D2 through the last data cycle and releases it in the next cycle. AD holds valid data only in the last data cycle.
* After the last data cycle the host holds CS_N, RD_N and WR_N high for at least one cycle and does not drive AD in it.

ALE or a strobe sampled while CS_N is high is ignored. The device does not support an access that the host abandons before it ends, and a checker should flag one.

Write without wait (host-domain register, or any access while the core is not ready):

=====  ====  ===  ====  ====  ============  ============  ======
Cycle  CS_N  ALE  WR_N  RD_N  AD            AD driven by  WAIT_N
=====  ====  ===  ====  ====  ============  ============  ======
A      0     1    0     1     address       host          1
D1     0     0    0     1     write data    host          1
D2     0     0    0     1     write data    host          1
idle   1     0    1     1     undriven      nobody        1
=====  ====  ===  ====  ====  ============  ============  ======

Read without wait:

=====  ====  ===  ====  ====  ============  ============  ======
Cycle  CS_N  ALE  WR_N  RD_N  AD            AD driven by  WAIT_N
=====  ====  ===  ====  ====  ============  ============  ======
A      0     1    1     0     address       host          1
D1     0     0    1     0     undriven      nobody        1
D2     0     0    1     0     read data     device        1
idle   1     0    1     1     undriven      nobody        1
=====  ====  ===  ====  ====  ============  ============  ======

Read of a core-domain register with ``n`` wait cycles (a write waits the same way, with the host driving AD from D1 to the end):

=======  ====  ===  ====  ====  ============  ============  ======
Cycle    CS_N  ALE  WR_N  RD_N  AD            AD driven by  WAIT_N
=======  ====  ===  ====  ====  ============  ============  ======
A        0     1    1     0     address       host          1
D1       0     0    1     0     undriven      nobody        1
D2       0     0    1     0     not valid     device        0
D(n+1)   0     0    1     0     not valid     device        0
D(n+2)   0     0    1     0     read data     device        1
idle     1     0    1     1     undriven      nobody        1
=======  ====  ===  ====  ====  ============  ============  ======

Wait bounds
~~~~~~~~~~~

Addresses 0x0000 to 0x0003 are in the host domain and never wait. Every other address is in the core domain. Its access crosses to the core by a request and response handshake (Clocks and resets, section Clock-domain crossings), and WAIT_N stays low until the response returns. A core access waits at most ``ceil((4 + S) x 11.1 ns / T) + 5`` cycles, where ``S`` is the core service time in ``core_clk`` cycles and ``T`` the ``host_clk`` period. The bound counts the request bus loaded one cycle before its toggle, two synchronizer stages with one cycle of metastability allowance in each direction, the response bus loaded one cycle before its toggle and the output register of WAIT_N. The table holds for any ``host_clk`` up to 50 MHz, and the RTL must meet it.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Access
     - Core service, ``core_clk`` cycles
     - WAIT_N low, ``host_clk`` cycles at most
   * - Host-domain register
     - none
     - 0
   * - Core-domain address while ``STATUS.core_ready`` is 0
     - none
     - 0
   * - Any other core-domain read or write, except below
     - 4
     - 10
   * - Read of ``COUNTER_LOW``
     - 40
     - 30

Commands that take longer (entry and record commits, entry and record reads, MDIO frames) end their bus access within these bounds and report completion through a busy bit and an interrupt.

Core not ready
~~~~~~~~~~~~~~

``STATUS.core_ready`` is 1 only while the core domain is out of reset, has finished its start-up sweep and the request handshake is idle. An access to a core-domain address whose D1 ends while ``core_ready`` is 0 completes without wait in D2 with the not-ready status: a read returns 0xDEAD, a write has no effect, and ``STATUS.refused`` is set. An access that is already waiting when the core domain enters reset ends the same way within 4 cycles. Every core access is therefore either refused without effect or executed exactly once, whatever the number of accesses before the reset, odd or even. When the core reset ends, the core clears its tables and counters in at most 4,096 ``core_clk`` cycles (46 µs) before ``core_ready`` rises.

Host reset
~~~~~~~~~~

``host_reset_n`` resets the host domain only, that is the bus logic and the registers at 0x0000 to 0x0003. Forwarding goes on while it is low. The reset is asserted at once and ends at the second rising edge of ``host_clk`` at which ``host_reset_n`` is sampled high. An address cycle that ends at any later edge is served. While the host domain is in reset the device ignores the bus, holds WAIT_N and IRQ_N high and does not drive AD. After it ends, ``STATUS.core_ready`` reads 0 until the handshake has been rebuilt from the core side, which takes at most 32 ``host_clk`` cycles while the core runs.

PHY management
--------------

Each side has one MDIO master for its four PHYs, with IEEE 802.3 clause 22 frames. MDC is ``core_clk`` divided by 40 (2.25 MHz), high for 20 ``core_clk`` cycles and low for 20. MDC runs only during a frame and is low otherwise. MDIO is released between frames, so the board pull-up holds it high.

A frame has 64 bits. Bit ``k`` belongs to rising edge ``k`` of MDC within the frame. The master changes MDIO at the falling edges of MDC, and puts bit 0 on MDIO 20 ``core_clk`` cycles before the first rising edge. It samples a bit driven by the PHY one ``core_clk`` cycle before the rising edge of that bit, which collects the value that the PHY launched after the previous rising edge.

======  =============  ======================  =========================
Bits    Field          Write frame             Read frame
======  =============  ======================  =========================
0-31    preamble       32 ones, master         32 ones, master
32-33   start          01, master              01, master
34-35   operation      01, master              10, master
36-40   PHY address    most significant first  most significant first
41-45   register       most significant first  most significant first
46-47   turnaround     10, master              released, PHY drives 0 in 47
48-63   data           bit 15 first, master    bit 15 first, PHY
======  =============  ======================  =========================

The master releases MDIO at the falling edge before bit 46 of a read, and at the falling edge after bit 63 of a write. A frame lasts 20 + 64 x 40 = 2,580 ``core_clk`` cycles (28.7 µs), and ``busy`` clears at its end. If bit 47 of a read is 1, no PHY answered: ``MDIO_COMMAND.no_response`` is set and the data is whatever was sampled (0xFFFF with the pull-up alone).

``phy_reset_n[p]`` is the inverse of ``PHY_RESET`` bit ``p``. The register resets to 0x00FF, so every PHY is held in reset after a core reset until you clear its bit. The device does not time the pulse, so you must hold the bit for the PHY's minimum reset time. ``phy_irq_n[s]`` is synchronized into the core and shown as ``IRQ_STATUS.phy`` bit ``13+s``, which reads 1 while the line is low. You clear it at the PHY.

While the core is in reset, MDC is low, MDIO is released and every ``phy_reset_n`` is low.

Register map
------------

Registers are 16 bits wide at word addresses. The access types are RO (writes ignored), RW, W1C (write 1 to clear, 0 leaves the bit) and WO (reads return 0). Reserved bits read 0 and ignore writes. Unmapped core-domain addresses read 0, ignore writes and wait like any other core access. Host-domain registers take their reset values after configuration and on ``host_reset_n``, core-domain registers after configuration and on every core reset. The package ``router_regs_pkg`` holds the same addresses and bit positions for the RTL.

.. list-table::
   :header-rows: 1
   :widths: 15 22 14 12 37

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D52
     - device identifier
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x0102
     - major (15:8) and minor (7:0) version
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0x0020
     - readiness and sticky flags, bits 3:0 live
   * - 0x0003
     - ``CONTROL``
     - RW
     - 0x0000
     - domain reset holds
   * - 0x0004
     - ``IRQ_STATUS``
     - W1C, RO
     - 0x0000
     - pending interrupts
   * - 0x0005
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - interrupt enables
   * - 0x0006
     - ``PHY_RESET``
     - RW
     - 0x00FF
     - PHY reset holds
   * - 0x0007
     - ``FREE_CELLS``
     - RO
     - 0x0B00
     - cells on the free list
   * - 0x0008 + p
     - ``PORT_CONTROL[p]``
     - RW
     - 0x0010
     - port enable, link and default VLAN
   * - 0x0010 + p
     - ``PORT_STATUS[p]``
     - RO
     - live
     - port state
   * - 0x0018 + p
     - ``PORT_CHARGE[p]``
     - RO
     - 0x0000
     - cells charged to the port's queue
   * - 0x0020 + s
     - ``MDIO_COMMAND[s]``
     - WO, RW, RO
     - 0x0000
     - MDIO frame command and state
   * - 0x0022 + s
     - ``MDIO_DATA[s]``
     - RW
     - 0x0000
     - MDIO write or read data
   * - 0x0040
     - ``DISP_INDEX``
     - RW
     - 0x0000
     - displacement table index
   * - 0x0041
     - ``DISP_LOW``
     - RW
     - 0x0000
     - displacement
   * - 0x0042
     - ``DISP_HIGH``
     - RW
     - 0x0000
     - h1 select, a write stores the entry
   * - 0x0050 + 4w + k
     - ``ENTRY_WORD[w][k]``
     - RW
     - 0x0000
     - staged entry, word ``w`` (0 to 5), part ``k`` (0 to 3)
   * - 0x0068
     - ``ENTRY_BUCKET``
     - RW
     - 0x0000
     - bucket of the next entry command
   * - 0x0069
     - ``ENTRY_COMMAND``
     - WO
     - 0x0000
     - entry commit or read
   * - 0x006A
     - ``ENTRY_STATUS``
     - RO
     - 0x0000
     - entry command state
   * - 0x0070
     - ``RECORD_INDEX``
     - RW
     - 0x0000
     - interface number of the staged record
   * - 0x0071 + k
     - ``RECORD_DATA[k]``
     - RW
     - 0x0000
     - staged record, part ``k`` (0 to 3)
   * - 0x0075
     - ``RECORD_COMMAND``
     - WO
     - 0x0000
     - record commit or read
   * - 0x0076
     - ``RECORD_STATUS``
     - RO
     - 0x0000
     - record command state and active epoch
   * - 0x0077
     - ``RECORD_OUTER``
     - RW
     - 0x0000
     - outer part of the staged record
   * - 0x0078
     - ``OUTER_TPID``
     - RW
     - 0x88A8
     - outer TPID of the next record commit
   * - 0x0080
     - ``COUNTER_SELECT``
     - RW
     - 0x0000
     - counter kind and index
   * - 0x0081
     - ``COUNTER_LOW``
     - RO
     - 0x0000
     - snapshot and bits 15:0
   * - 0x0082
     - ``COUNTER_HIGH``
     - RO
     - 0x0000
     - bits 31:16 of the snapshot
   * - 0x0090 + p
     - ``PUNT_CONTROL[p]``
     - RW
     - 0x0000
     - control frame classes sent to the host
   * - 0x0098 + p
     - ``PUNT_RATE[p]``
     - RW
     - 0x0008
     - policer rate, cells per millisecond
   * - 0x00A0 + p
     - ``PUNT_BURST[p]``
     - RW
     - 0x0030
     - policer burst, cells
   * - 0x00A8
     - ``PUNT_STATUS``
     - RO
     - 0x0000
     - frame ready and store level
   * - 0x00A9
     - ``PUNT_DATA``
     - RO
     - 0x0000
     - next 16 bits of the head frame, a read advances
   * - 0x00AA
     - ``PUNT_COMMAND``
     - WO
     - 0x0000
     - discard the head frame
   * - 0x00B0
     - ``INJECT_LENGTH``
     - RW
     - 0x0000
     - inject frame length, a write rewinds the data pointer
   * - 0x00B1
     - ``INJECT_DATA``
     - WO
     - 0x0000
     - next two bytes of the inject frame
   * - 0x00B2
     - ``INJECT_PORTS``
     - RW
     - 0x0000
     - ports to send the inject frame on
   * - 0x00B3
     - ``INJECT_COMMAND``
     - WO
     - 0x0000
     - send
   * - 0x00B4
     - ``INJECT_STATUS``
     - RO
     - 0x0000
     - inject state and result

Global registers
~~~~~~~~~~~~~~~~

``STATUS`` (0x0002, host domain):

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 8 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``core_ready``
     - RO
     - live
     - core out of reset, start-up sweep done and handshake idle
   * - 1
     - ``core_pll_locked``
     - RO
     - live
     - upper-left PLL locked
   * - 2
     - ``tx_pll_locked``
     - RO
     - live
     - upper-right PLL locked
   * - 3
     - ``sram_ready``
     - RO
     - live
     - SRAM domain out of reset
   * - 4
     - ``refused``
     - W1C
     - 0
     - a core access completed with the not-ready status since the bit was cleared
   * - 5
     - ``core_reset_seen``
     - W1C
     - 1
     - ``core_ready`` has been 0 since the bit was cleared
   * - 6
     - ``inject_aborted``
     - W1C
     - 0
     - a core reset began while an inject was in progress (``INJECT_STATUS.busy`` as last seen by the host domain)

``core_reset_seen`` is set at every host-domain reset as well, because the handshake is rebuilt then. When you find it set, every core register, table and counter may have been reset, and every entry commit that had not completed may have been cut.

``inject_aborted`` is kept in the host domain, because a core reset clears ``INJECT_STATUS``. The host domain holds a synchronized copy of ``INJECT_STATUS.busy``, and the bit is set when a core reset begins while that copy is 1. The copy lags the core by a few ``host_clk`` cycles, so for a core reset within that time of the end of an inject the bit may or may not be set. Only a host-domain reset or a write of 1 clears it.

``CONTROL`` (0x0003, host domain). A set bit holds its domain in reset, and Specification, section Resets gives the effect of each:

==========  ==============  ======  =====  ========================================
Bits        Field           Access  Reset  Meaning
==========  ==============  ======  =====  ========================================
0           ``core_reset``  RW      0      hold the core domain in reset
1           ``sram_reset``  RW      0      hold the SRAM domain in reset
2           ``tx_reset``    RW      0      hold the transmit domain in reset
15:8        ``rx_reset``    RW      0      bit ``8+p`` holds receive domain ``p``
==========  ==============  ======  =====  ========================================

``IRQ_STATUS`` (0x0004) and ``IRQ_ENABLE`` (0x0005) have the same layout. ``IRQ_ENABLE`` bits are RW with reset 0. ``host_irq_n`` is low while any bit is set in both. A new event sets its bit even in the cycle in which you clear it.

==========  =================  ======  =====  ==============================================================================
Bits        Field              Access  Reset  Set when
==========  =================  ======  =====  ==============================================================================
7:0         ``rx_clock_lost``  W1C     0      bit ``p``: port ``p`` lost a receive clock that ran since the last core reset
8           ``ecc``            W1C     0      an uncorrectable word was read from the SRAM or the cell buffer
9           ``entry_done``     W1C     0      an entry command completed or was cut
10          ``record_done``    W1C     0      a record command completed
12:11       ``mdio_done``      W1C     0      bit ``11+s``: the MDIO frame of side ``s`` ended
14:13       ``phy``            RO      live   bit ``13+s``: ``phy_irq_n[s]`` is low
15          ``punt_ready``     RO      live   ``PUNT_STATUS.ready`` is 1
==========  =================  ======  =====  ==============================================================================

``punt_ready`` follows ``PUNT_STATUS.ready`` and cannot be cleared by a write. It falls when you have read or discarded the last frame in the store.

``host_irq_n`` follows the pending level within 3 ``core_clk`` and 4 ``host_clk`` cycles. After the write that clears the last pending bit completes, it is high within 4 ``host_clk`` cycles. While the core is in reset it is high.

``PHY_RESET`` (0x0006): bits 7:0, RW, reset 0xFF. Bit ``p`` holds ``phy_reset_n[p]`` low.

``FREE_CELLS`` (0x0007): bits 11:0, RO, the number of cells on the free list (2,816 after the start-up sweep). After traffic stops and every queue has drained, it reads 2,816 again.

Port registers
~~~~~~~~~~~~~~

``PORT_CONTROL[p]`` (0x0008 + p):

=====  =============  ======  =====  ====================================================================
Bits   Field          Access  Reset  Meaning
=====  =============  ======  =====  ====================================================================
0      ``enable``     RW      0      accept received frames. While 0, the port discards every frame whole and counts none
1      ``link_up``    RW      0      the PHY's link is up. While 0, the port's queue is flushed and admits no copy
15:4   ``pvid``       RW      1      VLAN of untagged and priority-tagged frames received on the port
=====  =============  ======  =====  ====================================================================

``PORT_STATUS[p]`` (0x0010 + p), all RO:

=====  =================  =========================================================
Bits   Field              Meaning
=====  =================  =========================================================
0      ``rx_clock``       the receive clock runs, as defined under RGMII, Receive
1      ``link_up``        ``PORT_CONTROL.link_up`` and ``rx_clock`` are both 1
2      ``rx_in_reset``    the receive domain is held in reset (CONTROL or clock loss)
3      ``flushing``       the link is down and the queue still holds copies
=====  =================  =========================================================

``PORT_CHARGE[p]`` (0x0018 + p): bits 8:0, RO, the cells charged to the port's queue (0 to 320). Every admitted copy charges its packet's cell count until it is released, and the copy whose release frees the chain keeps its charge until the reclaim walker has returned the chain's last cell (Specification, section Buffer reserve).

MDIO registers
~~~~~~~~~~~~~~

``MDIO_COMMAND[s]`` (0x0020 + s). Writing with ``start`` set while ``busy`` is 0 starts a frame with the written fields and ``MDIO_DATA[s]``. Writing with ``start`` clear only updates the fields. While ``busy`` is 1, writes to ``MDIO_COMMAND[s]`` and ``MDIO_DATA[s]`` are ignored.

=====  ================  ======  =====  ==================================================
Bits   Field             Access  Reset  Meaning
=====  ================  ======  =====  ==================================================
15     ``start``         WO      0      start a frame
14     ``read``          RW      0      1 for a read frame, 0 for a write frame
13     ``busy``          RO      0      a frame is in progress
12     ``no_response``   RO      0      bit 47 of the last read frame was 1
9:5    ``phy``           RW      0      PHY address
4:0    ``register``      RW      0      register address
=====  ================  ======  =====  ==================================================

``MDIO_DATA[s]`` (0x0022 + s): bits 15:0, RW. It holds the data of a write frame, and after a read frame the 16 bits read.

Displacement table
~~~~~~~~~~~~~~~~~~

The table has 4,096 entries of 18 bits, one per value of h2 (Specification, section Bucket hashing). After a core reset every entry is zero.

==============  =====  ================  ======  ===============================================================
Register        Bits   Field             Access  Meaning
==============  =====  ================  ======  ===============================================================
``DISP_INDEX``  11:0   ``index``         RW      entry number. A write also loads the entry into DISP_LOW and DISP_HIGH
``DISP_LOW``    15:0   ``displacement``  RW      displacement
``DISP_HIGH``   1:0    ``select``        RW      h1 function select. A write stores select and DISP_LOW into the entry at index
==============  =====  ================  ======  ===============================================================

To change an entry, write ``DISP_INDEX``, then ``DISP_LOW``, then ``DISP_HIGH``. To read one, write ``DISP_INDEX`` and read the other two. The index does not advance by itself.

SRAM entries
~~~~~~~~~~~~

``ENTRY_WORD[w][k]`` at 0x0050 + 4w + k holds bits ``16k+15`` to ``16k`` of data word ``w`` of the staged entry. The word formats are in Specification, section SRAM entry. Check bits are not staged. ``ENTRY_BUCKET`` (0x0068, bits 15:0) names the bucket of the next command.

``ENTRY_COMMAND`` (0x0069, WO): bits 1:0 are 1 for a commit and 2 for a read, and other values are ignored. A commit writes the staged words to the bucket in the order given in section Entry commit and leaves the staging unchanged. A read copies the six corrected words of the bucket into the staging. A command written while the SRAM domain is in reset waits until the domain leaves reset. A read cut by an SRAM-domain reset starts again from word 0 when the domain leaves reset.

``ENTRY_STATUS`` (0x006A), all RO:

=====  ==================  ==========================================================================
Bits   Field               Meaning
=====  ==================  ==========================================================================
0      ``busy``            a command is queued or running. While it is set, staging writes and commands are ignored
1      ``interrupted``     the last commit was cut by an SRAM-domain reset. Cleared when a commit is accepted
2      ``uncorrectable``   the last read found an uncorrectable word. Its staged data is as read
3      ``corrected``       the last read corrected at least one word
=====  ==================  ==========================================================================

``busy`` clears, and ``IRQ_STATUS.entry_done`` is set, within 1 µs of the command write while the SRAM domain is out of reset. That bound covers the eight lookups that can be outstanding (Specification, section Lookup crossing) at 40 ns each, the ten edges of the burst and the crossings both ways. A cut commit leaves the bucket with its old entry or invalid, never with words of two entries under a valid word 1, and you must then repeat the commit. A reset that arrives after the last write was accepted can leave the new entry in place with ``interrupted`` set, and the repeat is then harmless.

Interface records
~~~~~~~~~~~~~~~~~

``RECORD_INDEX`` (0x0070, bits 7:0) is the interface number. ``RECORD_DATA[k]`` (0x0071 + k) holds bits ``16k+15`` to ``16k`` of the 64-bit record, whose format is in Specification, section Interface records. After a core reset every record in every copy is zero, so every leg is pruned as disabled.

``RECORD_OUTER`` (0x0077) holds the outer part of the staged record, which the egress copy uses for the outer-tag push (Specification, section Interface records):

=====  ===============  ======  ==========================================================
Bits   Field            Reset   Meaning
=====  ===============  ======  ==========================================================
15:13  ``outer_pcp``    0       PCP of the outer tag
12     ``push``         0       1: the copy gets an outer tag in front of the inner part
11:0   ``outer_vid``    0       VID of the outer tag
=====  ===============  ======  ==========================================================

``OUTER_TPID`` (0x0078) is the TPID that the outer tags of the next epoch carry. It resets to 0x88A8, and 0x9100 or 0x8100 suit older provider equipment. A write changes no copy and no record by itself. The value is taken by the next record commit, with the record, into the set that the commit makes active, so each epoch keeps its own outer TPID and every copy is tagged with the TPID of the epoch that admitted it. To change only the TPID, read any record and commit it again. ``OUTER_TPID`` reads the staged value, and no register shows the TPID of the active epoch. A value written and not yet committed is therefore not in effect, and the next commit of any interface applies it to every pushing interface, so write ``OUTER_TPID`` with the value that you want in effect before every commit, for example after a restart of the host program.

``RECORD_COMMAND`` (0x0075, WO): bits 1:0 are 1 for a commit and 2 for a read, and other values are ignored. A commit writes the 64-bit staged record to all sixteen lane copies, and the record with its outer part to the egress copy, as described under Requests that meet. A read copies the record of the active epoch into ``RECORD_DATA`` and its outer part into ``RECORD_OUTER``. A read returns the reserved bits 8:0 of the record as 0 and leaves ``OUTER_TPID`` as it is. Because a read fills both parts, a read, a change of one field and a commit leave the other fields of that interface, its outer part among them, as they were. The staging registers keep their values after a commit, and each commit takes ``RECORD_DATA`` and ``RECORD_OUTER`` as they stand. When you stage a record whole, write ``RECORD_OUTER`` too, with 0 for no push, or the interface takes the outer part of the record staged before it.

While ``RECORD_STATUS.busy`` is set, writes of ``RECORD_INDEX``, ``RECORD_DATA``, ``RECORD_OUTER`` and ``OUTER_TPID`` are ignored. A core reset clears every record and outer part in every copy, sets ``OUTER_TPID`` and the outer TPID of both epochs to 0x88A8, and clears ``RECORD_OUTER``.

``RECORD_STATUS`` (0x0076), all RO:

=====  ===============  ==========================================================================
Bits   Field            Meaning
=====  ===============  ==========================================================================
0      ``busy``         a command is running. While it is set, staging writes and commands are ignored
1      ``epoch``        the active egress record set. It toggles when a commit takes effect
2      ``draining``     a commit waits for the copies of the inactive epoch to be released
=====  ===============  ==========================================================================

A read clears ``busy`` within 1 µs. A commit clears it within 1 µs plus the time that the copies of the inactive epoch take to leave, at most 249.0 µs at line rate whether or not an inject is in progress (Specification, section Record update). While every port either transmits or has its link down, ``busy`` therefore clears within 250 µs of the commit. The bound holds for inject frames of 53 bytes or more, and every inject frame must be at least that long. A port whose transmit domain is held in reset with its link up keeps its copies, and ``busy`` then stays set until you release the reset or clear ``link_up``. ``IRQ_STATUS.record_done`` is set when ``busy`` clears.

Counters
~~~~~~~~

``COUNTER_SELECT`` (0x0080) names a counter by its kind (bits 5:0) and its index (bits 15:8). Reading ``COUNTER_LOW`` (0x0081) takes a snapshot of the selected counter and returns its bits 15:0. Reading ``COUNTER_HIGH`` (0x0082) returns bits 31:16 of the latest snapshot and takes none. Writing ``COUNTER_SELECT`` does not change the snapshot. A kind that the table does not list, or an index out of range for its kind, returns a snapshot of 0.

.. list-table::
   :header-rows: 1
   :widths: 7 27 14 52

   * - Kind
     - Name
     - Index
     - Counts
   * - 0
     - ``COPIES_SENT``
     - interface
     - the copies of ``TX_FRAMES``, by leg, including those later cut or corrupted
   * - 1
     - ``BYTES_SENT``
     - interface
     - bytes of those copies, destination address through FCS
   * - 2
     - ``ENQUEUE_DROPS``
     - interface
     - copies dropped at enqueue, banked by slot position
   * - 3
     - ``PRUNED_DISABLED``
     - interface
     - legs pruned as disabled, banked by lane
   * - 4
     - ``PRUNED_ARRIVAL``
     - interface
     - legs pruned as the arrival interface, banked by lane
   * - 5
     - ``PRUNED_BOUNDARY``
     - interface
     - legs pruned at a scope boundary, banked by lane
   * - 6
     - ``PRUNED_TTL``
     - interface
     - legs pruned by the TTL threshold, banked by lane
   * - 7
     - ``PRUNED_MTU``
     - interface
     - legs pruned by the MTU, banked by lane
   * - 8
     - ``RX_GOOD``
     - port
     - frames received without a MAC error
   * - 9
     - ``RX_BYTES``
     - port
     - bytes of those frames, destination address through FCS
   * - 10
     - ``RX_FCS_ERROR``
     - port
     - frames with a bad FCS
   * - 11
     - ``RX_ERROR``
     - port
     - frames with RX_ER, or a byte other than 0x55 before the SFD
   * - 12
     - ``RX_RUNT``
     - port
     - frames shorter than 64 bytes
   * - 13
     - ``RX_TOO_LONG``
     - port
     - frames cut at 1,522 bytes
   * - 14
     - ``RX_OVERFLOW``
     - port
     - frames lost to a full receive FIFO
   * - 15
     - ``RX_NOT_MULTICAST``
     - port
     - frames that are not IPv4 multicast
   * - 16
     - ``RX_HEADER_ERROR``
     - port
     - frames that failed an IPv4 header check
   * - 17
     - ``RX_TTL_EXPIRED``
     - port
     - frames received with TTL 0 or 1
   * - 18
     - ``RX_NO_BUFFER``
     - port
     - frames that met an empty free list
   * - 19
     - ``LOOKUP_MISS``
     - port
     - lookups without a valid matching entry
   * - 20
     - ``LOOKUP_UNCORRECTABLE``
     - port
     - lookups with an uncorrectable word
   * - 21
     - ``RPF_FAIL``
     - port
     - frames dropped by the arrival check of their entry
   * - 22
     - ``TX_FRAMES``
     - port
     - copies and inject frames whose first word entered the transmit FIFO
   * - 23
     - ``TX_BYTES``
     - port
     - bytes of those frames as sent, destination address through FCS
   * - 24
     - ``TX_ABORTED``
     - port
     - copies and inject frames whose writing into the transmit FIFO was cut by a transmit-domain reset
   * - 25
     - ``RX_ABORTED``
     - port
     - partial frames aborted when the receive domain entered reset
   * - 26
     - ``COPIES_FLUSHED``
     - interface
     - copies released by a queue flush
   * - 27
     - ``TX_CORRUPTED``
     - port
     - copies sent with an inverted FCS after an uncorrectable cell row
   * - 28
     - ``LOOKUP_DISCARDED``
     - 0
     - lookup responses discarded on a sequence mismatch
   * - 29
     - ``SRAM_CORRECTED``
     - 0
     - SRAM words corrected, in lookups and entry reads
   * - 30
     - ``BUFFER_CORRECTED``
     - 0
     - 64-bit quarters of cell rows corrected
   * - 31
     - ``BUFFER_UNCORRECTABLE``
     - 0
     - 64-bit quarters of cell rows found uncorrectable
   * - 32
     - ``PUNT_FRAMES``
     - port
     - control frames handed to the punt engine
   * - 33
     - ``PUNT_POLICED``
     - port
     - control frames dropped for too few policer tokens
   * - 34
     - ``PUNT_DROPS``
     - port
     - control frames dropped for lack of punt store room or punt charge
   * - 35
     - ``INJECT_FRAMES``
     - port
     - inject frames whose first word entered the transmit FIFO
   * - 36
     - ``INJECT_DROPS``
     - port
     - inject frames of the port's share dropped (link down, flushing or transmit reset)

The exact event behind each count is in Specification, section Counters. For every interface, each leg that reaches evaluation is counted in exactly one of ``COPIES_SENT``, ``ENQUEUE_DROPS``, ``COPIES_FLUSHED`` and the five prune kinds, so once traffic stops and the queues are empty their sum equals the legs offered.

Every counter is 32 bits wide and wraps modulo 2^32. It never saturates and is cleared only by a core reset. No host access clears a counter, so you take differences between snapshots. A byte counter of a port at line rate wraps in 34 s, so read it at least every 30 s.

A banked kind is kept as partial counts, one per bank: sixteen lane banks for the prune kinds and eight slot-position banks for ``ENQUEUE_DROPS``. Its value is the 32-bit total plus every partial count, modulo 2^32. A fold of one counter reads each partial count and sets it to zero in one read-modify-write of its bank, merging any increment of that cycle, and adds the sum to the total. A read of ``COUNTER_LOW`` folds the selected counter and then takes the total as the snapshot. A background sweep folds every banked counter at least once every 8,192 ``core_clk`` cycles, and every partial count is at least 14 bits wide, so no partial count can wrap between two folds at one increment per cycle.

A snapshot includes every event that retired before the request reached the core, and none that retired after the access completed. An event that retires while the read is in progress, in any bank, is counted in this snapshot or in the next, never lost and never counted twice. A checker can therefore require, for each read, that the value lies between the reference count at the start of the address cycle and the reference count at the end of the access.

Control frames
~~~~~~~~~~~~~~

Control frames are the IGMP, PIM and link-local frames that the parser sends to the host instead of looking them up (Specification, section Control-plane path). ``PUNT_CONTROL[p]`` (0x0090 + p) chooses the classes of port ``p``. A frame is a control frame of the first enabled class that it matches, in the order of the table:

=====  ==================  ======  =====  ==================================================================
Bits   Field               Access  Reset  A frame of port ``p`` is a control frame when
=====  ==================  ======  =====  ==================================================================
0      ``igmp``            RW      0      its IP protocol is 2
1      ``pim``             RW      0      its IP protocol is 103
2      ``link_local``      RW      0      its destination address is in 224.0.0.0/24, whatever its protocol
=====  ==================  ======  =====  ==================================================================

The class recorded for the frame is that of the first enabled bit that matches, so an IGMPv3 report to 224.0.0.22 is of class IGMP when bit 0 is set and of class link-local when only bit 2 is set. With every bit clear, the port behaves as in release 1.1.

``PUNT_RATE[p]`` (0x0098 + p) and ``PUNT_BURST[p]`` (0x00A0 + p) set the port's policer, a token bucket that counts cells:

===============  =====  ===========  ======  =====  =========================================================
Register         Bits   Field        Access  Reset  Meaning
===============  =====  ===========  ======  =====  =========================================================
``PUNT_RATE``    3:0    ``rate``     RW      8      cells added per millisecond, 0 to 15
``PUNT_BURST``   7:0    ``burst``    RW      48     most cells that the bucket holds, 0 to 255
===============  =====  ===========  ======  =====  =========================================================

The bucket holds tokens in sixteenths of a cell. Every 62.5 µs (5,625 ``core_clk`` cycles, one counter for all ports) it becomes ``min(tokens + rate, 16 × burst)``, so ``rate`` sixteenths per tick make ``rate`` cells per millisecond. A core reset fills every bucket with 16 × 48 tokens. A write changes the bucket at the next tick and not before, and a ``burst`` written below the tokens held cuts them at that tick. A frame of more cells than ``burst`` is always policed, so with ``burst`` 0 every control frame of the port is, and with ``rate`` 0 the port lives on the tokens it holds. The reset values are sized in Specification, section Policer.

``PUNT_STATUS`` (0x00A8), all RO:

=====  ===========  ============================================================================
Bits   Field        Meaning
=====  ===========  ============================================================================
15     ``ready``    a whole frame is at the head of the punt store
11:0   ``level``    store words reserved, 0 to 2,048: frames handed off and not yet read or discarded
=====  ===========  ============================================================================

``PUNT_DATA`` (0x00A9, RO) returns the next 16 bits of the head frame at each read. The first two reads return the frame's descriptor, bits 31:16 and then 15:0. The reads after them return the stored frame, destination address first, two bytes at a time with the earlier byte in bits 15:8. The stored frame is the frame as received, with its tag if it had one and without its FCS. If its length is odd, the last read returns the last byte in bits 15:8 and 0 in bits 7:0. A frame of ``n`` bytes therefore takes ``2 + ceil(n / 2)`` reads, and the read that returns its last byte frees its words and brings the next frame to the head. A read while ``ready`` is 0 returns 0 and changes nothing. Because 0 is also a valid descriptor half, read ``PUNT_DATA`` only after ``ready`` has read 1.

Descriptor (``punt_descriptor_t``):

=================  ======  ==========================================================================
Field              Bits    Meaning
=================  ======  ==========================================================================
uncorrectable      31      a quarter of a cell row read for the frame was uncorrectable. The frame is
                           still delivered whole, with every correctable quarter corrected
tagged             30      the frame arrived with an 802.1Q tag
class              29:28   0 IGMP, 1 PIM, 2 link-local
vlan               27:16   arrival VLAN, the VID of the tag or the port's ``pvid``
reserved           15      0
port               14:12   arrival port
reserved           11      0
length             10:0    stored bytes, L − 4, 60 to 1,518
=================  ======  ==========================================================================

``PUNT_COMMAND`` (0x00AA, WO): writing 1 to bit 0 (``discard``) frees the rest of the head frame, whether or not you have read part of it, and brings the next frame to the head. It is ignored while ``ready`` is 0.

Inject
~~~~~~

The inject buffer holds one frame of up to 1,526 bytes, without its FCS, which the device sends on a set of ports. The frame is sent as written. The transmit MAC pads it to 60 bytes with zeros and appends the FCS, and nothing else is changed, so a frame for a tagged port must carry its tag.

=====================  =====  ================  ======  =====  =====================================================================
Register               Bits   Field             Access  Reset  Meaning
=====================  =====  ================  ======  =====  =====================================================================
``INJECT_LENGTH``      10:0   ``length``        RW      0      frame length in bytes without the FCS, 1 to 1,526. A write also sets the data pointer to byte 0
``INJECT_DATA``        15:0   ``data``          WO      0      two frame bytes at the data pointer, the earlier byte in bits 15:8. The pointer then advances by 2
``INJECT_PORTS``       7:0    ``ports``         RW      0      bit ``p``: send on port ``p``
``INJECT_COMMAND``     0      ``send``          WO      0      send the frame in the buffer
=====================  =====  ================  ======  =====  =====================================================================

Writes of ``INJECT_DATA`` past byte 2,047 are ignored. The frame is bytes 0 to ``length`` − 1 of the buffer, and a byte written beyond it is not sent. The buffer keeps the frame after a send, so writing ``INJECT_COMMAND`` again sends the same frame again, and ``INJECT_PORTS`` can be changed in between. A core reset leaves the buffer contents undefined and sets ``INJECT_LENGTH`` and ``INJECT_PORTS`` to 0.

A send is taken when all of these hold:

* ``busy`` is 0,
* ``length`` is 1 to 1,526 and ``ports`` is not 0,
* exactly ``ceil(length / 2)`` writes of ``INJECT_DATA`` were made since the last write of ``INJECT_LENGTH``.

A send that is taken clears ``aborted``, ``dropped`` and ``refused`` and sets ``busy``. A send that is not taken changes nothing but ``refused``. The count rule keeps a frame whose writes were cut by a core or host reset from going out with a good FCS, and a core reset sets ``length`` to 0. The count is kept after a send, so a send repeated without new data sends the same frame. Every inject frame must have 53 bytes or more, because shorter frames lengthen the wait of a record commit (section Interface records). Pad a shorter frame with zeros to 60 bytes.

While ``busy`` is 1, writes of ``INJECT_LENGTH``, ``INJECT_DATA``, ``INJECT_PORTS`` and ``INJECT_COMMAND`` are ignored and set ``refused``, so the frame and the mask cannot change under a send.

``INJECT_STATUS`` (0x00B4), all RO:

=====  ===============  ==========================================================================
Bits   Field            Meaning
=====  ===============  ==========================================================================
0      ``busy``         a send is in progress. It clears when every port of the mask has sent or
                        dropped the frame
1      ``aborted``      a transmit-domain reset cut the frame on at least one port of the last send
2      ``refused``      since the last send that was taken, a write or a send was ignored: a write of
                        an inject register while ``busy`` was 1, or a send that broke a rule above
15:8   ``dropped``      bit ``8+p``: port ``p`` dropped its share of the last send
=====  ===============  ==========================================================================

The ports of the mask are served one at a time in ascending order. A port drops its share, counts it in ``INJECT_DROPS`` and sets its ``dropped`` bit when its link is down (``PORT_STATUS.link_up`` is 0), its queue is flushing, or its transmit domain is in reset, either when its turn comes or when its reader is about to start the frame. Otherwise its reader stops at its next copy boundary, waits until the transmit FIFO has room for the whole frame, and moves the frame ahead of the next queued copy. ``INJECT_FRAMES``, ``TX_FRAMES`` and ``TX_BYTES`` count the frame when its first word enters the FIFO, with ``max(length, 60) + 4`` bytes, and ``COPIES_SENT`` does not. A frame that is in the FIFO counts as sent even if a later transmit-domain reset loses it. No port is granted while ``RECORD_STATUS.draining`` is 1, and a reader whose move has not started puts its grant aside until ``draining`` falls, so no inject frame enters a FIFO during a commit's wait. ``busy`` can therefore stay set for as long as a record commit waits, besides the time of the sends (at most about 29 µs per port with a full queue, Specification, section Inject).

Control-plane procedures
------------------------

These procedures let the management processor act as the IGMP querier and learn the groups that hosts join. They use the registers of sections Control frames and Inject, and the entry commit of Specification, sections Entry commit and Installing groups.

Reading reports
~~~~~~~~~~~~~~~

1. For each port that faces receivers, set ``PUNT_CONTROL`` bit 0 (IGMP), and bit 1 (PIM) if the router takes part in PIM. Set bit 2 only if every link-local group of the port is meant for the host, because it also takes frames such as OSPF and VRRP to 224.0.0.5 or 224.0.0.18 off the link's other routers.
2. Keep ``PUNT_RATE`` and ``PUNT_BURST`` at their reset values unless the port has many receivers. Keep the sum of ``PUNT_RATE`` over the ports at 109 or less, less if you need the bus for other work, and ``PUNT_BURST`` at 24 or more where long PIM messages must pass (Specification, section Policer).
3. Set ``IRQ_ENABLE`` bit 15, or poll ``PUNT_STATUS``.
4. While ``PUNT_STATUS.ready`` reads 1, read ``PUNT_DATA`` twice for the descriptor, then ``ceil(length / 2)`` times for the frame. The IP header starts at byte 14 of the frame, or 18 when ``tagged`` is set. A frame with ``uncorrectable`` set may hold a wrong byte, so drop it, or let its checksum decide. To skip the rest of a frame that you do not need, write 1 to ``PUNT_COMMAND``.
5. Read ``PUNT_POLICED`` and ``PUNT_DROPS`` of each port from time to time. A rising count means lost reports, which the next general query brings back. Bursts on several ports at once are dropped in ``PUNT_DROPS`` even within each port's policer (Specification, section Bursts on several ports).

When your program starts, and again after a reset of the host domain alone, write 1 to ``PUNT_COMMAND`` before the first read of ``PUNT_DATA``. The core keeps its position in the head frame across a host reset, and the discard makes your reads start at the descriptor of the next frame. After a core reset the store is empty, and ``STATUS.core_reset_seen`` tells you so.

Installing and removing groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A report names a group (IGMPv2) or a group with its sources (IGMPv3). The lookup key is the pair of source and group, so each (S,G) needs its own entry. For a group joined without sources, install an entry for each source that you know sends to it, for example from PIM or from your configuration. The leg that serves the report's port and VLAN is the interface of that port and ``vlan`` of the descriptor, whose record you set as in section Interface records.

1. To add a leg, build the entry with the new leg added and ``leg_count`` raised. If the key has no entry yet, install it by the procedure of Specification, section Installing groups. If it has one, commit the new entry into the same bucket.
2. To remove a leg after a leave or a timeout of the group's membership, commit the entry without that leg into the same bucket, or an invalid entry when no leg remains.
3. Wait for ``ENTRY_STATUS.busy`` to clear after each commit, and repeat a commit whose ``interrupted`` bit is set.

Before you remove the last receiver of a group on a port after an IGMPv2 leave, send a group-specific query on that port by the procedure below, with the group in bytes 42 to 45 and as the destination, and remove the leg only if no report answers it.

Sending general queries
~~~~~~~~~~~~~~~~~~~~~~~

A general query goes to 224.0.0.1 with TTL 1 and the Router Alert option. The frame below is an IGMPv2 general query with a maximum response time of 10 s, untagged, from the example addresses 02:00:00:00:00:01 and 192.0.2.1. Put your own source addresses in bytes 6 to 11 and 26 to 29 and recompute the IP header checksum. The frame is padded to 60 bytes with zeros, because every inject frame must have 53 bytes or more (section Inject). For a tagged port, insert the tag at bytes 12 to 15 and set ``INJECT_LENGTH`` to 64.

========  ============================  ============================================
Bytes     Value                         Field
========  ============================  ============================================
0-5       01 00 5E 00 00 01             destination MAC of 224.0.0.1
6-11      02 00 00 00 00 01             source MAC
12-13     08 00                         EtherType IPv4
14        46                            version 4, IHL 6
15        C0                            type of service, internetwork control
16-17     00 20                         total length 32
18-21     00 00 00 00                   identification, flags and fragment offset
22        01                            TTL 1
23        02                            protocol IGMP
24-25     82 15                         header checksum for the addresses shown
26-29     C0 00 02 01                   source address 192.0.2.1
30-33     E0 00 00 01                   destination address 224.0.0.1
34-37     94 04 00 00                   Router Alert option
38        11                            IGMP type, membership query
39        64                            maximum response time, 100 × 0.1 s
40-41     EE 9B                         IGMP checksum
42-45     00 00 00 00                   group address, 0 for a general query
46-59     00                            padding
========  ============================  ============================================

1. Wait until ``INJECT_STATUS.busy`` reads 0.
2. Write ``INJECT_LENGTH`` = 60, then 30 writes of ``INJECT_DATA`` with the bytes of the table in pairs, the earlier byte in bits 15:8 (0x0100, 0x5E00, 0x0001, 0x0200, 0x0000, 0x0001, 0x0800, 0x46C0, 0x0020, 0x0000, 0x0000, 0x0102, 0x8215, 0xC000, 0x0201, 0xE000, 0x0001, 0x9404, 0x0000, 0x1164, 0xEE9B, 0x0000, 0x0000 and seven times 0x0000).
3. Write ``INJECT_PORTS`` = 0xFF to send on every port, or one bit per port when each port has its own source address, and write 1 to ``INJECT_COMMAND``.
4. Wait until ``busy`` reads 0, and read ``INJECT_STATUS``. If ``refused`` is set, the send was not taken (its count of ``INJECT_DATA`` writes did not match the length, for example after a reset), so write the frame again from step 2. A port whose ``dropped`` bit is set had its link down or its queue flushing. Send to it again when it is up. If ``aborted`` is set, a transmit reset cut the frame, so send it again.
5. Repeat every query interval (125 s by default) with ``INJECT_COMMAND`` alone, because the buffer keeps the frame and the count of its writes. Check ``STATUS.inject_aborted`` and ``core_reset_seen`` first. After a core reset, and after a reset of the host domain alone, write the frame again from step 2.

Requests that meet
------------------

Where the outcome is free, a checker must accept each outcome listed and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Entry commit and a lookup of the same bucket
     - A lookup computes its bucket when its request is granted. A lookup granted before the ``ENTRY_COMMAND`` write completed reads the old entry, because the device holds the burst until every such lookup has read the SRAM. You can therefore switch a displacement entry and then invalidate the old bucket without a wait. A lookup granted after ``busy`` cleared reads the new entry, and one granted while ``busy`` was set reads one of them, whole. No lookup reads between the writes of one burst.
   * - Entry commit and an SRAM-domain or core reset
     - The burst stops. The bucket holds its old entry, is invalid, or holds the new entry. After an SRAM-domain reset ``ENTRY_STATUS.interrupted`` is set. A core reset clears ``ENTRY_STATUS``, and ``STATUS.core_reset_seen`` tells you to repeat every commit that had not completed.
   * - Entry read and a commit
     - Commands run one at a time. A command written while ``busy`` is set is ignored.
   * - Displacement write and a lookup using that entry
     - A lookup reads the table once, when its request is granted, and sees the old or the new entry whole (order free). Every lookup granted after the ``DISP_HIGH`` write completed sees the new entry.
   * - Record commit and the lanes
     - The lanes change records only between packets. Each packet is evaluated in both passes with one set of lane records and carries the epoch that matches it. Packets evaluated after ``RECORD_STATUS.busy`` cleared use the new record. Packets evaluated while it was set use the old or the new set, whole.
   * - Record commit and queued copies
     - Each copy is rewritten with the record of its own epoch. The commit waits, with ``draining`` set, until no copy of the inactive epoch is outstanding, so it never changes a record that a queued copy will use. The commit first replays the previous commit's record into the inactive set, then writes the new record there and in the lanes, then makes that set active.
   * - Record commit with pushed copies queued
     - A queued copy keeps the outer part and the outer TPID of its own epoch, whether the commit turns the push of its interface on or off or changes its outer VID or PCP. Copies of packets evaluated after ``busy`` cleared are rewritten with the new record, outer part and TPID.
   * - ``OUTER_TPID`` write with pushed copies queued
     - The write changes no queued copy. The next commit takes the value into the set that it makes active, so pushed copies of packets evaluated after that commit's ``busy`` cleared carry the new TPID, and every copy of the older epoch keeps the old one.
   * - Two record commits
     - The second command is ignored while ``busy`` is set. A commit written after ``busy`` cleared may wait for the copies that the first commit moved to the old epoch.
   * - Two releases of one packet
     - Both are applied in either order. The packet's count reaches zero exactly once and its chain is reclaimed once (Specification, section Cell lifetime).
   * - Flush and an admission
     - A flush releases only bundle words that are visible, which they become after the packet's refcount write has retired. Words admitted before the queue saw the link go down are released by the flush once visible and counted in ``COPIES_FLUSHED``. Copies offered after that are dropped at enqueue and counted in ``ENQUEUE_DROPS``.
   * - Admission to a queue and a charge return of the same port
     - The admission compares the port's charge before that cycle's return, and the return counts from the next cycle. A copy that would fit only after the return is dropped at enqueue and counted in ``ENQUEUE_DROPS``.
   * - ``PORT_CONTROL.link_up`` written to 0 while a copy is read on that port
     - The copy being read is finished and sent with a valid FCS. Every copy of the port that the reader had not started when the write completed is flushed, even if ``link_up`` is written back to 1 before the reader reaches it. Copies offered while the port is down are dropped at enqueue, and copies offered once it is up again are admitted and sent after the older copies have been flushed.
   * - ``PORT_CONTROL.enable`` or ``pvid`` written while frames arrive
     - Each frame is handled whole with one value. Frames that start on the wire after the write completed use the new value, and frames in reception or in the receive FIFO at that time use either.
   * - Counter read and an increment
     - The increment is in this snapshot or the next, as given under Counters.
   * - Counter select written between the low and high reads
     - ``COUNTER_HIGH`` returns the upper half of the snapshot of the earlier ``COUNTER_LOW`` read.
   * - W1C write and a new event on the same bit
     - The bit stays set.
   * - Host access during a core reset
     - The access completes without wait, a read returns 0xDEAD, a write has no effect, and ``STATUS.refused`` is set. A waiting access ends the same way within 4 cycles.
   * - Host access just after a core reset
     - The first access whose D1 ends after ``STATUS.core_ready`` became 1 is executed exactly once, and so is every later one, whether the accesses before the reset were odd or even in number.
   * - Host access and ``host_reset_n``
     - An access cut by the host reset may or may not take effect (order free). After the reset the first core access is executed exactly once, as soon as ``core_ready`` reads 1.
   * - ``PUNT_CONTROL`` written while frames arrive
     - Each frame is classified whole with one value. Frames that start on the wire after the write completed use the new value, and frames in reception or in the receive FIFO at that time use either.
   * - Control frames of several ports offered in one cycle
     - The hand-off takes them round-robin, so frames of different ports that end close together reach the store in either order (order free). Frames of one port reach it in arrival order.
   * - Control frames of several ports and a full punt charge or store
     - A frame that finds the punt charge plus its cells above 24, or too little store room, is counted in ``PUNT_DROPS`` of its port whatever its tokens, and its tokens are kept. Which frames of a burst on several ports are taken depends on their order at the hand-off. A checker must accept any outcome within the bound of Specification, section Bursts on several ports, and each frame must be counted once.
   * - Hand-off decision and a store free, a charge return or a policer tick in the same cycle
     - The decision uses the level, charge and tokens of the cycle before, and the free or return counts from the next cycle. A frame that would fit only after it is counted in ``PUNT_DROPS``. A tick and a take in one cycle both apply. For a frame decided within a few cycles of a free, a return or a tick, a checker must accept either of the two outcomes that the old and new values give, and nothing else.
   * - ``PUNT_RATE`` or ``PUNT_BURST`` write and a tick
     - The value takes effect at the first tick that the core sees after the write. A tick during the access may use either value (order free).
   * - ``PUNT_DATA`` read and a frame becoming ready
     - If the head frame was ready when the read reached the core, the read returns its next 16 bits and advances. Otherwise it returns 0 and changes nothing. For a frame that becomes ready during the access either happens (order free), so read ``PUNT_STATUS.ready`` first.
   * - ``PUNT_DATA`` read and the descriptor of the next frame being written
     - The read that frees a frame brings the next frame to the head. ``PUNT_STATUS.ready`` reads 0 until that frame's descriptor is written, and a read of ``PUNT_DATA`` issued after ``ready`` read 1 always returns the next 16 bits of the head frame.
   * - ``PUNT_COMMAND.discard`` and a ``PUNT_DATA`` read
     - Host accesses run one at a time in bus order. A read after a discard returns the first descriptor half of the next frame if it is ready, and 0 otherwise. A discard of a frame that becomes ready during the access either discards it or is ignored (order free).
   * - Punt engine slot and a reader, link or refcount request in the same cycle
     - The engine's request is served in its slot and the other request is granted at the next cycle of its arbiter, at most one cycle later. An ADMIT and an ALLOC link write go ahead of the slot.
   * - Inject send and a link going down
     - A port that is down when its turn comes, or when its reader is about to start the frame, drops its share (``INJECT_DROPS``, ``dropped`` bit). A frame whose move has started is sent whole with a valid FCS. For a link that goes down within a few cycles of the reader's check a checker must accept either: the whole frame on the wire with ``INJECT_FRAMES`` counted, or no frame with ``INJECT_DROPS`` counted, never a part of the frame and never both counts.
   * - Inject send and a flush
     - A port whose queue is flushing when its turn comes or at its reader's check drops its share. A flush that starts after the move does not stop it, and the flushed copies are counted in ``COPIES_FLUSHED`` as without inject.
   * - Inject and queued copies of the same port
     - The copy being written is finished first, and the inject frame goes ahead of the next queued copy. On the wire the frame appears whole between two copies, or alone on an idle port.
   * - Inject and a record commit
     - No port is granted while ``RECORD_STATUS.draining`` is 1, so the ports of the mask that were not yet granted wait for the drain and ``INJECT_STATUS.busy`` stays set. A reader that holds a grant and has not started its move puts the grant aside while ``draining`` is 1, sends its copies, and moves the frame at its first copy boundary after the drain. A move that has started finishes. The readers see ``draining`` one cycle after it rises, so a move may start in that cycle (order free), and it lies whole in the transmit FIFO within the bound of the commit's wait. No inject frame enters a FIFO later during the drain, and the wait is the 249.0 µs given under Interface records.
   * - Inject register writes while ``INJECT_STATUS.busy`` is 1
     - Writes of ``INJECT_LENGTH``, ``INJECT_DATA``, ``INJECT_PORTS`` and ``INJECT_COMMAND`` are ignored and set ``INJECT_STATUS.refused``. A write during the access in which ``busy`` clears is executed, or ignored with ``refused`` set (order free), so wait for ``busy`` to read 0.
   * - Two sends
     - The second is ignored while ``busy`` is 1 and sets ``refused``. Once ``busy`` has read 0 it is taken, and sends the same frame if no data was written in between.
   * - Send and the writes of the frame
     - A send is taken only when exactly ``ceil(length / 2)`` writes of ``INJECT_DATA`` were made since the last write of ``INJECT_LENGTH``. Otherwise nothing is sent and ``refused`` is set. A write of ``INJECT_LENGTH`` after the data rewinds the pointer, so write the length first.
   * - Inject and a transmit-domain reset
     - A port held in reset drops its share. A frame being moved is cut, counted in ``TX_ABORTED`` and in ``INJECT_FRAMES``, and sets ``INJECT_STATUS.aborted``. The engine goes on with the next port. A frame already whole in the transmit FIFO is lost with it and stays counted in ``INJECT_FRAMES``, as a copy stays counted in ``COPIES_SENT``, and sets no flag.
   * - Core reset during a punt
     - Frames in the hand-off queue, the engine and the store are lost. ``PUNT_STATUS`` reads 0 after the reset, every counter is cleared and ``PUNT_CONTROL`` is 0 again. A ``PUNT_DATA`` read during the reset is refused like any core access.
   * - Core reset during an inject
     - ``INJECT_STATUS`` reads 0 after the reset and ``STATUS.inject_aborted`` is set. A frame on the wire ends with an inverted FCS, and the ports of the mask not yet served send nothing. For a reset within a few ``host_clk`` cycles of the end of the inject, ``inject_aborted`` may or may not be set (order free).
   * - Core reset during the writes of an inject frame
     - ``INJECT_LENGTH`` and the count of writes are 0 after the reset, and the writes made after it land from byte 0. A send before the frame is written again from ``INJECT_LENGTH`` is refused, because its length is 0 or its count does not match.
   * - Host reset during the writes of an inject frame
     - A write cut by the reset may or may not have stored its two bytes and advanced the pointer (order free), and the core keeps the pointer and the count. Write ``INJECT_LENGTH``, which rewinds the pointer, and the whole frame again before the next send. A send without that is refused unless the count happens to match the length. An inject already in progress goes on.
   * - Host reset during the reads of a punt frame
     - A read cut by the reset may or may not have advanced the head frame (order free), and the core keeps its position in it. Write ``PUNT_COMMAND.discard`` and go on with the next frame, whose first read returns its descriptor.
   * - Two MDIO commands to one side
     - The second command, and any write to that side's ``MDIO_DATA``, is ignored while ``busy`` is set. The two sides are independent and can run frames at the same time.
