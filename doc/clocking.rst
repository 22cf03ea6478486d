Clocks and resets
=================

The router runs on twelve clocks. Two PLLs at the upper corners turn the
25 MHz board reference into the core, SRAM and transmit clocks. Each PHY
supplies its own receive clock, and the management processor supplies the
host clock. Every clock reaches its loads through the primary (global) clock
network, and every transfer between two clocks goes through an asynchronous
FIFO, a handshake or a synchronizer listed under `Clock-domain crossings`_.
The numeric settings are collected in ``doc/io_settings.txt``, and the I/O
timing that depends on them is derived in Interface timing budgets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Clock
     - Frequency
     - Source
     - Reaches
   * - ``core_clk``
     - 90 MHz
     - upper-left PLL, CLKOP
     - the whole datapath, MDC and MDIO registers
   * - ``sram_clk``
     - 150 MHz
     - upper-left PLL, CLKOS
     - SRAM controller and SRAM I/O registers, forwarded as the SRAM CLK
   * - ``tx_clk``
     - 125 MHz
     - upper-right PLL, CLKOP
     - eight transmit MACs and their ODDRX1F cells, forwarded as TXC
   * - ``rx_clk[0..7]``
     - 125 MHz ±100 ppm
     - RXC of each PHY on a PCLKT pin
     - its own IDDRX1F cells, receive MAC and FIFO write side
   * - ``host_clk``
     - up to 50 MHz
     - management processor on PCLKT0_0 (C17)
     - host bus I/O registers and host port

The receive clocks enter on the PCLKT pins of the side banks.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 18 34

   * - Clock
     - Bank
     - Pin
     - Function
     - PHY
   * - ``rx_clk[0]``
     - 7
     - N6
     - PCLKT7_1
     - PHY 0
   * - ``rx_clk[1]``
     - 7
     - P6
     - PCLKT7_0
     - PHY 1
   * - ``rx_clk[2]``
     - 6
     - P5
     - PCLKT6_1
     - PHY 2
   * - ``rx_clk[3]``
     - 6
     - R7
     - PCLKT6_0
     - PHY 3
   * - ``rx_clk[4]``
     - 2
     - N27
     - PCLKT2_1
     - PHY 4
   * - ``rx_clk[5]``
     - 2
     - P27
     - PCLKT2_0
     - PHY 5
   * - ``rx_clk[6]``
     - 3
     - P28
     - PCLKT3_1
     - PHY 6
   * - ``rx_clk[7]``
     - 3
     - R26
     - PCLKT3_0
     - PHY 7

MDC is not a clock in the FPGA. It is a ``core_clk`` register output
divided by 40 (2.25 MHz), and MDIO is timed against it at the pins. A divide
by 36 would give exactly 2.5 MHz, but a reference that runs 50 ppm fast would
then push MDC past the 400 ns minimum period of IEEE 802.3 clause 22.

PLL settings
------------

Both PLLs use the CLKOP output as feedback (``FEEDBK_PATH = "CLKOP"``), so
the VCO runs at the phase detector frequency times ``CLKFB_DIV`` times
``CLKOP_DIV``. The zero-phase setting of an output follows the convention of
the Project Trellis ``ecppll`` tool: ``CLKOP_CPHASE`` is half of
``CLKOP_DIV`` rounded down, and a secondary output at zero degrees takes the
same CPHASE as the primary.

.. list-table:: Upper-left PLL (reference on ULC_GPLL1T_IN, B3)
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Derivation
   * - ``CLKI_DIV``
     - 5
     - phase detector at 25 MHz / 5 = 5 MHz
   * - ``CLKFB_DIV``
     - 18
     - VCO at 5 MHz × 18 × 5 = 450 MHz
   * - ``CLKOP_DIV``
     - 5
     - ``core_clk`` = 450 MHz / 5 = 90 MHz
   * - ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 2, 0
     - ⌊5 / 2⌋
   * - ``CLKOS_ENABLE``
     - ``"ENABLED"``
     -
   * - ``CLKOS_DIV``
     - 3
     - ``sram_clk`` = 450 MHz / 3 = 150 MHz
   * - ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - 2, 0
     - equal to the primary, so zero degrees
   * - ``CLKOS2_ENABLE``
     - ``"DISABLED"``
     - no SRAM capture clock, see below

.. list-table:: Upper-right PLL (reference on URC_GPLL1T_IN, B29)
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Derivation
   * - ``CLKI_DIV``
     - 1
     - phase detector at 25 MHz
   * - ``CLKFB_DIV``
     - 5
     - VCO at 25 MHz × 5 × 5 = 625 MHz
   * - ``CLKOP_DIV``
     - 5
     - ``tx_clk`` = 625 MHz / 5 = 125 MHz
   * - ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 2, 0
     - ⌊5 / 2⌋

Every other EHXPLLL parameter keeps its default. Give both instances the
attributes that ``ecppll`` writes for the loop filter (``ICP_CURRENT = 12``,
``LPF_RESISTOR = 8``, ``MFG_ENABLE_FILTEROPAMP = 1``, ``MFG_GMCREF_SEL = 2``)
and the ``FREQUENCY_PIN_*`` attributes of each used pin, so that nextpnr
derives the output clock constraints itself.

The limits below are those coded in ``ecppll`` (Project Trellis). The ECP5
and ECP5-5G Family Data Sheet gives them in its sysCLOCK PLL timing table,
whose text was not available to check, so they are assumed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Allowed (assumed)
     - Upper left
     - Upper right
   * - Input frequency
     - 8 to 400 MHz
     - 25 MHz
     - 25 MHz
   * - Phase detector
     - 3.125 to 400 MHz
     - 5 MHz
     - 25 MHz
   * - VCO
     - 400 to 800 MHz
     - 450 MHz
     - 625 MHz
   * - Outputs
     - 10 to 400 MHz
     - 90 and 150 MHz
     - 125 MHz

The upper-left PLL runs its phase detector at 5 MHz and its VCO 50 MHz above
the minimum. The VCO must be a multiple of 450 MHz to give both 90 MHz and
150 MHz, and with CLKOP as feedback a reference divide of 5 is the only one
that reaches it. Feeding back from CLKOS instead (``CLKI_DIV = 1``,
``CLKFB_DIV = 6``, ``FEEDBK_PATH = "CLKOS"``) would give the same VCO with the
phase detector at 25 MHz. That setting has not been tried, and the plan keeps
CLKOP feedback. The PLL's jitter is not known, and the budgets carry an
assumed figure for it.

SRAM capture clock
~~~~~~~~~~~~~~~~~~

The SRAM read budget closes with positive setup and hold slack with the DQ
input registers on ``sram_clk`` itself (see the SRAM section of
Interface timing budgets), so CLKOS2 stays disabled. If board
measurements move the read window, CLKOS2 can be enabled as a lagging copy of
``sram_clk`` with ``CLKOS2_DIV = 3`` and a lag of (``CLKOS2_CPHASE`` − 2 +
``CLKOS2_FPHASE`` / 8) VCO cycles of 2.222 ns, which is 0.278 ns per FPHASE
step. That adds a thirteenth primary clock and a capture-to-``sram_clk``
transfer that nextpnr does not time, so budget that transfer before you use
it.

Primary clock network
---------------------

Each clock reaches the primary network through a DCCA and takes one of its 16
channels, so the twelve clocks take 12 of them. nextpnr-ecp5 0.11.1 gives a
clock whose loads include anything but a flip-flop clock, a LUT RAM write
clock or an I/O register clock only one of channels 0 to 7, and that includes
the clock pins of a block RAM. It visits the DCCAs one at a time, gives each
the lowest free channel, and routes a clock that finds none of its channels
free in general routing without a warning. It visits the DCCAs that it
inserts itself first, in the order of their load counts from the smallest, and
those of the netlist after them.

The plan therefore keeps block RAM on two clocks only and fixes the order:

* Only ``core_clk`` and ``tx_clk`` clock block RAM. The receive FIFO crosses
  into the core through a 16-word FIFO in LUT RAM and lies in a block RAM on
  ``core_clk`` (see the MAC design), so no ``rx_clk[i]`` reaches a block RAM.
* ``rtl/io/clock_reset.sv`` instantiates the DCCAs of the eight receive
  clocks, ``host_clk`` and ``sram_clk``. nextpnr inserts the two for
  ``core_clk`` and ``tx_clk`` and visits them first, so they take channels 0
  and 1.

The global routing lines of the nextpnr log name every clock that reached the
primary network, and ``flow/report.py`` fails a run in which any of the twelve
is missing. The first place and route of the whole design, before this rule,
left ``core_clk`` and ``tx_clk`` in general routing: ten clocks then drove
block RAM, and the eight receive clocks took channels 0 to 7 first.

Keep every clock off LUT and flip-flop data pins as well (MDC is generated as
data for this reason).

A probe design was placed and routed to check this plan. It held both PLLs with the settings above, the eight RXC pins, each
feeding five DELAYG and IDDRX1F receive cells, eight transmit groups of
ODDRX1F cells on ``tx_clk``, a forwarded ``sram_clk`` and registered I/O on
``sram_clk`` and ``host_clk``. It is not kept in the repository.

.. list-table:: Probe design, nextpnr-ecp5 0.11.1, ``--85k --package CABGA756 --speed 8``
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Seeds 1 to 4
   * - Clocks promoted to the primary network
     - 12, on channels 0 to 11
   * - DCCA used
     - 12 of 56
   * - IOLOGIC cells with ``DELAY.DEL_VALUE`` 39 in the configuration
     - 40 of 40 receive inputs
   * - Bitstream
     - packed by ``ecppack`` (seed 1)

The same run, with a post-route script that read the routed delay of every
clock net, showed that nextpnr gives the primary network no delay. It
reports 0.25 ns from a PCLKT pin to its DCCA and 0.15 ns from a PLL output to
its DCCA, and 0 ns from there to every load. The clock insertion delay that
the RGMII and host budgets need therefore cannot be read from the router,
and those budgets use an assumed range instead (see
Interface timing budgets).

Resets
------

Every clock domain has its own reset. It is asserted asynchronously, so it
acts even while the domain's clock is stopped, and released synchronously on
the third edge of the domain's own clock. The reset synchronizer of every
domain starts in the reset state at the end of configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Domain
     - Asserted while any of these holds
     - Notes
   * - ``host_clk``
     - RESET_N low
     - resets the host port and the CONTROL register only, so a reboot of the
       management processor does not stop forwarding
   * - ``core_clk``
     - either PLL not locked, or ``CONTROL.core_reset`` set
     - held until both PLLs lock
   * - ``sram_clk``
     - upper-left PLL not locked, or ``CONTROL.sram_reset`` set
     - outstanding lookups become counted misses in the core
   * - ``tx_clk``
     - upper-right PLL not locked, or ``CONTROL.tx_reset`` set
     - the egress reader drops the rest of a cut copy
   * - ``rx_clk[i]``
     - upper-left PLL not locked, core in reset, ``CONTROL.rx_reset[i]`` set,
       or ``rx_clk[i]`` missing
     - released on the first activity toggle after the clock returns

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset reaches every unit through flops of the unit's own, so that
no reset net spans the die and every unit leaves reset in the same cycle.
The copies are set by the synchronizer's output at once (``SRMODE``
``ASYNC``) and release two ``core_clk`` cycles behind it. The units
themselves apply the reset synchronously. The fan-out unit takes a one-stage
copy and registers it once more for each lane, drop bank and block, and each
of those copies is set at once as well. The MAC FIFOs take the
synchronizer's output itself, because they must hold their other side while
the core clock is stopped. Each transmit MAC has its own ``tx_clk`` reset
synchronizer. The copies carry the ``keep`` attribute, because yosys
otherwise merges identical flops back into one. Every copy starts asserted
at the end of configuration (``REGSET`` ``SET``). A copy that started at 0
would let its unit run for one or two ``core_clk`` edges on its power-up
state before the core reset arrives.

The copies must not wait for a clock edge to assert. A PLL that loses lock
stops its outputs, and a copy clocked from the stopped output would still
read 0 on the first edges after the clock returns. The units would then run
those edges on the state they held before the stop, and the host port would
serve a request toggle that the host had already refused. nextpnr times the
reset input of an ``ASYNC`` flop like a data input, so the release of every
copy is still checked against ``core_clk``.

Pins during a reset
~~~~~~~~~~~~~~~~~~~

The pins that the core drives to the PHYs take the core reset in their I/O
registers, and the host bus outputs take the host-domain reset in theirs, so
each pin reaches its reset level while its clock is stopped.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Pin
     - Reset
     - Level
     - Register
   * - ``PHY_RESET_N[7:0]``
     - ``core_reset``
     - low
     - ODDRX1F, ``RST``
   * - ``MDC[1:0]``
     - ``core_reset``
     - low
     - ODDRX1F, ``RST``
   * - ``MDIO[1:0]``
     - ``core_reset``
     - released (high-impedance)
     - enable flop preset, ODDRX1F and input flop cleared
   * - ``WAIT_N``, ``IRQ_N``
     - ``host_pin_reset``
     - high
     - output flop (FD1S3BX) preset
   * - ``AD[15:0]``
     - ``host_pin_reset``
     - released (high-impedance)
     - enable flop preset, output flop (FD1S3DX) and input flop cleared

``host_pin_reset`` comes from a second synchronizer of RESET_N beside that of
``host_reset``. It is asserted at once with it, so RESET_N sets these pins
with ``host_clk`` running or stopped, and it is released one ``host_clk``
edge earlier (two stages instead of three). The early release lets the AD
capture flops, which the cell's reset line also clears, sample an address
cycle that ends at the edge that releases ``host_reset``. The bus logic holds
WAIT_N and IRQ_N high and the AD enables off until ``host_reset`` is
released, so the pins keep their reset levels through that edge. An ODDRX1F
can only clear its output, which is the wrong level for WAIT_N and IRQ_N, so
the host outputs use plain flops in the I/O cells.

An I/O cell has one reset line for its input, output and enable registers,
so the input flops of MDIO and AD are cleared with the others. The IOLOGIC
reset mode is left at its default, ``ASYNC``. The registers stay in the I/O
cells, so the MDC, MDIO and host bus timing at the pins does not change.

The transmit MAC clears the registers in front of its ODDRX1F cells on
``tx_reset`` without a ``tx_clk`` edge, so the first TXC edge after a stop
sends idle (TX_CTL low). The ODDRX1F cells themselves keep their last value
while TXC is stopped, which the PHY does not sample, because it sees no TXC
edge.

Asynchronous FIFOs
~~~~~~~~~~~~~~~~~~

Each asynchronous FIFO is reset as a unit. Both sides synchronize the other
side's reset state (asynchronous assertion, two-stage release) and combine it
with their own. Both pointers are held at zero, and both ends report not
ready, until each side has seen the other leave reset. A reset on either side
therefore empties the FIFO on both sides, and neither side can read or write
a stale pointer.

The write side takes its ready flag from registers. It compares the write
pointer, and the write pointer one word on, with the synchronized read
pointer in gray code, and the push of each cycle picks one of the two
results for the next. A place freed by the reader is therefore offered one
write cycle after its pointer arrives. The flag can only be late to rise,
never late to fall, and no word is written into a full FIFO.

Missing receive clock
~~~~~~~~~~~~~~~~~~~~~

Each receive domain drives an activity toggle from bit 3 of a free-running
counter, which changes every 8 ``rx_clk`` cycles (64 ns). The core
synchronizes the toggle, and because a change lasts more than five
``core_clk`` cycles, it sees every one. It counts ``core_clk`` cycles since
the last change. At 90 cycles (1 µs) the port's clock is declared missing. The core then
asserts the port's receive reset, aborts the partial frame, releases its
cells and resets its receive FIFO as a unit. When the toggle changes again,
the core releases the reset, and the port receives every frame whose SFD
comes at least 156.4 ns after the first RXC edge back (Interface, section
Receive).

The counter behind the toggle must not be reset by the domain's own reset.
Otherwise the domain, once held because its clock went missing, would never
toggle again and would stay in reset for good.

Host port during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host domain keeps a synchronized copy of the core-ready flag and of both
PLL lock signals. While the core is not ready, a core access completes at
once with a not-ready status instead of holding WAIT_N, and the request
handshake is rebuilt from the host side when the core reset ends. The core
adopts the host's request toggle as already answered when its start-up
sweeps end, so a request that the host refused while the core was not ready
is never served, even one whose toggle was launched just before the core
clock stopped.

Configuration bits
~~~~~~~~~~~~~~~~~~

The CONTROL register and the identification and status registers at 0x0000
to 0x0003 live in the host domain, and every other register that the host
writes lives in the core domain. The receive and transmit MACs and the SRAM
controller take no host setting in their own domains. A CONTROL bit that
holds another domain in reset (core, SRAM, transmit, receive) reaches it as
one of the reset sources above, through that domain's reset synchronizer.
``PORT_CONTROL.enable`` only makes the port's parser discard frames and does
not reset the receive domain.

Clock-domain crossings
----------------------

Every crossing uses two-stage synchronizers. The bound keeps every bit of a
gray-coded pointer or handshake bus within one period of the faster of the
two clocks, which is stricter than the gray code needs (one period of the
launching clock). The bound is that period,
taken at the fast limit of each clock (reference +50 ppm, receive clock
+100 ppm, host clock 50 MHz), less 1.0 ns for the launching clock-to-output
time, the capturing setup time and the difference in insertion delay between
two primary clocks, which nextpnr does not model. It is rounded down to
0.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 8 22 16 18

   * - Crossing
     - Count
     - Direction
     - Synchronizer
     - Bound (ns)
   * - Receive crossing FIFO write pointer, 5-bit gray
     - 8
     - ``rx_clk[i]`` to core
     - 2 stages per bit
     - 6.9
   * - Receive crossing FIFO read pointer, 5-bit gray
     - 8
     - core to ``rx_clk[i]``
     - 2 stages per bit
     - 6.9
   * - Transmit FIFO write pointer, 10-bit gray
     - 8
     - core to ``tx_clk``
     - 2 stages per bit
     - 6.9
   * - Transmit FIFO read pointer, 10-bit gray
     - 8
     - ``tx_clk`` to core
     - 2 stages per bit
     - 6.9
   * - Lookup request FIFO write pointer, 10-bit gray
     - 1
     - core to ``sram_clk``
     - 2 stages per bit
     - 5.6
   * - Lookup request FIFO read pointer, 10-bit gray
     - 1
     - ``sram_clk`` to core
     - 2 stages per bit
     - 5.6
   * - Lookup response FIFO write pointer, 10-bit gray
     - 1
     - ``sram_clk`` to core
     - 2 stages per bit
     - 5.6
   * - Lookup response FIFO read pointer, 10-bit gray
     - 1
     - core to ``sram_clk``
     - 2 stages per bit
     - 5.6
   * - Entry staging words (``staged_parts``), read into ``write_stage_data``
     - 1
     - core to ``sram_clk``
     - held while an entry command is busy, read only after the command has crossed the lookup request FIFO
     - 5.6
   * - Entry read-back words and flags (``readback_words``, ``readback_uncorrectable``, ``readback_corrected``, ``readback_corrected_words``), copied into ``staged_parts``, ``uncorrectable``, ``corrected`` and ``corrected_words``
     - 1
     - ``sram_clk`` to core
     - loaded in the edge that flips the done toggle, copied on the synchronized toggle
     - 5.6
   * - FIFO reset state, each side to the other
     - 36
     - both ways, per FIFO
     - 2 stages, asynchronous assertion
     - bound of that FIFO
   * - Host request toggle
     - 1
     - host to core
     - 2 stages
     - 10.1
   * - Host request bus (address, write data, direction)
     - 1
     - host to core
     - sampled every cycle, used from the edge at which the synchronized toggle changes
     - 10.1
   * - Host response toggle
     - 1
     - core to host
     - 2 stages
     - 10.1
   * - Host response bus (read data, status)
     - 1
     - core to host
     - loaded on the synchronized toggle
     - 10.1
   * - Core-ready flag
     - 1
     - core to host
     - 2 stages
     - 10.1
   * - PLL lock, each PLL
     - 2
     - PLL to host
     - 2 stages
     - 19.0
   * - Inject busy, read as ``STATUS.inject_aborted`` when a core reset begins
     - 1
     - core to host
     - 2 stages
     - 10.1
   * - SRAM domain reset, read as ``STATUS.sram_ready``
     - 1
     - ``sram_clk`` to host
     - 2 stages
     - 19.0
   * - PLL lock, each PLL
     - 2
     - PLL to core, SRAM and transmit resets
     - reset synchronizer
     - 10.1, 5.6, 6.9
   * - Receive activity toggle
     - 8
     - ``rx_clk[i]`` to core
     - 2 stages
     - 6.9
   * - Receive reset (missing clock, ``CONTROL.rx_reset``, core reset)
     - 8
     - core to ``rx_clk[i]``
     - reset synchronizer
     - 6.9
   * - CONTROL reset bits (core, SRAM, transmit, receive)
     - 11
     - host to ``core_clk``, ``sram_clk``, ``tx_clk``, ``rx_clk[i]``
     - reset synchronizer
     - not bounded, asynchronous assertion
   * - RESET_N pin
     - 2
     - pin to ``host_clk``
     - reset synchronizers of the host domain and of its pins
     - not bounded, asynchronous assertion
   * - PHY interrupt, left and right
     - 2
     - pin to core
     - 2 stages
     - 10.1

The two entry buses of the lookup unit have the bound of the other crossings
between ``core_clk`` and ``sram_clk``, one period of ``sram_clk`` at +50 ppm
(6.67 ns) less 1.0 ns. Staging writes are refused while a command is busy, so
the staging words are still when the SRAM side reads them, and the read-back
words settle a whole SRAM cycle plus the synchronizer delay before the core
copies them.

The launching side of a request bus loads the bus one cycle before it flips
the toggle, and the far side loads the bus only after its synchronized toggle
has changed. The bus then has at least one capturing period plus the
synchronizer delay to settle, and the 10.1 ns bound keeps it inside that. The
core side of the host request bus samples it in every cycle and uses the
sample taken at the edge at which the second synchronizer stage changes. That
sample comes at least one host cycle plus one core cycle after the bus was
loaded, so the same bound holds.

MDIO input is not a crossing. The PHY drives it in response to MDC, which is
itself a ``core_clk`` register, and it is sampled by a ``core_clk`` input
register at a fixed point of the MDC period (see the MDIO budget).

Checking the bounds
~~~~~~~~~~~~~~~~~~~

The bounds are checked against the routed design, because nextpnr does not
time any path between two clocks. Run nextpnr-ecp5 with ``--report`` and
``--detailed-timing-report``. For every crossing net, the routed delay from
the launching register to the first synchronizer stage (the per-sink
``delay`` of that net in the report) must not exceed the bound. Two further
rules apply to every synchronizer:

- the first stage is named with the suffix ``_meta``, so the check can find
  every crossing by its capturing register,
- no logic sits between the launching register and the first stage, or
  between the two stages.

The four handshake buses (host request, host read data, entry staging and
entry read-back) pass through multiplexers, so they are measured as paths in
the routed SDF. For every capturing register of a bus, the largest delay from
the output of any register of the launching clock to its data pin, logic
included, must not exceed the bound. The clock-to-output time of the
launching register is left out, because the 1.0 ns of the bound holds it.
Every bit of a bus must be reached, which is 33 for the host request
(``sampled_address``, ``sampled_data``, ``sampled_write``), 16 for the AD
output registers, 64 for ``write_stage_data`` and 389 for the read-back copy
(six words of 64 bits, two flags and the 3-bit count).

The mean time between failures of the synchronizers has not been computed,
because no metastability figures for the ECP5 were found.
