Interface timing budgets
========================

nextpnr times neither the I/O nor any path between two clocks, so every
external interface of the router is budgeted here by hand. Each budget adds up
the delays from the launching register to the capturing register, with the
board and the external part in between, and states the slack that remains at
the worst corner of every term. A positive slack means that the interface
meets its timing. Terms are combined at their worst-case extremes, even where
two of them would in practice track each other, so the results are on the
safe side.

Figures marked (A) are assumed. They come from a model, from a standard or
data sheet whose text was not available to check, or from engineering
judgement, and each one must be confirmed before the board is released. The
settings that these budgets decide are listed in ``doc/io_settings.txt``, and
the clocks are described in Clocks and resets.

Figures
-------

FPGA cell delays are the speed grade 8 values of the Project Trellis timing
database (``cells.json``, cells ``PIO`` and ``IOLOGIC``), which models the
vendor's timing data. They are model values without a guaranteed minimum, so
every output path gets an allowance for load and corner on top.

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 28

   * - Symbol
     - Figure
     - Value (ns)
     - Source
   * - t_ib25
     - LVCMOS25 input buffer, pad to cell
     - 0.826 to 0.876
     - Trellis model (A)
   * - t_ib33
     - LVCMOS33 input buffer, pad to cell
     - 0.921 to 0.970
     - Trellis model (A)
   * - t_ob25
     - LVCMOS25 output buffer, cell to pad
     - 1.736 to 1.766
     - Trellis model (A)
   * - t_ob33
     - LVCMOS33 output buffer, cell to pad
     - 1.819 to 2.193
     - Trellis model (A)
   * - t_oz33
     - LVCMOS33 output enable, cell to pad
     - 2.113 to 2.542
     - Trellis model (A)
   * - t_oddr
     - ODDRX1F, clock to cell output
     - 0.739 to 0.743
     - Trellis model (A)
   * - t_oreg
     - output register, clock to cell output
     - 1.018
     - Trellis model (A)
   * - t_tsreg
     - output-enable register, clock to cell output
     - 0.763
     - Trellis model (A)
   * - tSU_iddr, tH_iddr
     - IDDRX1F setup and hold
     - 0.305, 0.197
     - Trellis model (A)
   * - tSU_ireg, tH_ireg
     - input register setup and hold
     - 0.317, 0.258
     - Trellis model (A)
   * - t_load
     - load and corner allowance on every output path
     - ±0.3
     - judgement (A)
   * - t_slow
     - extra delay of SLOWSLEWRATE outputs
     - up to 1.0
     - judgement (A)
   * - t_tap
     - one DELAYG tap
     - 0.025, range 0.020 to 0.030
     - judgement (A)
   * - G
     - primary network, from a PCLKT input buffer to an I/O cell in the
       same or the next bank
     - 0.7 to 1.3
     - inferred, see below (A)
   * - G_host
     - primary network, PCLKT0_0 to the I/O cells of bank 4
     - 0.7 to 1.6
     - G plus 0.3 for the longer route (A)
   * - t_duty
     - edge placement of a forwarded PLL clock falling edge, jitter included
     - ±0.2
     - judgement (A)
   * - t_jit
     - PLL period jitter over several cycles
     - ±0.15
     - judgement (A)
   * - t_skew
     - skew between two I/O cells of one interface on the same primary clock
     - 0.2 (SRAM), 0.1 (one RGMII port)
     - judgement (A)
   * - t_match
     - board length mismatch within an RGMII port or the SRAM bus
     - ±0.1
     - board rule (A)
   * - t_pcb
     - SRAM trace, one way
     - 0.2 to 0.5
     - board rule (A)
   * - t_hskew
     - host clock against host bus, at the FPGA pins
     - ±0.5
     - board rule (A)

The primary network delay G cannot be read from the router, because nextpnr
gives the primary network no delay (see Clocks and resets). It is inferred
from the delay modes that nextpnr-ecp5 programs for a DELAYG, which are 59
taps for ``SCLK_ZEROHOLD`` and 39 taps for ``SCLK_CENTERED``. A zero-hold
input register on a primary clock needs a data delay of at least G plus
tH_ireg, so 59 taps of 25 ps (1.475 ns) put G at 1.22 ns or less. A centered
capture needs G to exceed the data delay by about half the difference between
setup and hold, so 39 taps (0.975 ns) put G near 1.0 ns. The range 0.7 to
1.3 ns widens that estimate for corner and position.

External parts
~~~~~~~~~~~~~~

The SRAM class is a 512K × 72 pipelined synchronous SRAM with no bus
turnaround (NBT, also sold as ZBT) in a 200 MHz speed bin with 3.3 V I/O, run
at 150 MHz. Its pipeline follows the IDT application note "A Comparison of
Zero Bus Turn-around (ZBT) SRAMs and Late Write SRAMs" (section Comparison).
The address is sampled on one clock edge. The read data is driven after the
next edge and is sampled by the controller on the edge after that, and the
write data is sampled by the SRAM on that same second edge.

.. list-table::
   :header-rows: 1
   :widths: 14 44 16 26

   * - Symbol
     - Figure
     - Value (ns)
     - Source
   * - tKQ
     - SRAM clock to output valid, maximum
     - 3.2
     - 200 MHz NBT class (A)
   * - tKQX
     - SRAM clock to output hold, minimum
     - 1.5
     - 200 MHz NBT class (A)
   * - tKQLZ
     - SRAM clock to output driven, minimum
     - 1.0
     - 200 MHz NBT class (A)
   * - tKQHZ
     - SRAM clock to output released, maximum
     - 3.2
     - 200 MHz NBT class (A)
   * - tS, tH
     - SRAM input setup and hold
     - 1.4, 0.4
     - 200 MHz NBT class (A)
   * - tKH, tKL
     - SRAM clock high and low time, minimum
     - 2.0
     - 200 MHz NBT class (A)
   * - TsetupT, TholdT
     - PHY output data valid before and after RXC, internal delay on
     - 1.2 minimum
     - RGMII specification 2.0, timing table (A)
   * - TskewT
     - data to TXC skew at the transmitter, internal delay in the PHY
     - ±0.5
     - RGMII specification 2.0, timing table (A)
   * - Duty_G
     - RGMII clock duty cycle at 1000 Mb/s
     - 45 % to 55 %
     - RGMII specification 2.0, timing table (A)
   * - t_hco
     - host processor output delay from host_clk
     - 1.0 to 7.0
     - generic 50 MHz bus (A)
   * - t_hsu, t_hh
     - host processor input setup and hold
     - 5.0, 1.0
     - generic 50 MHz bus (A)
   * - MDC period, high, low
     - minimum
     - 400, 160, 160
     - IEEE 802.3 clause 22.2.2.11 (A)
   * - MDIO setup, hold
     - STA-driven MDIO against MDC rising, minimum
     - 10, 10
     - IEEE 802.3 clause 22.3.4 (A)
   * - MDIO delay
     - PHY-driven MDIO after MDC rising
     - 0 to 300
     - IEEE 802.3 clause 22.3.4 (A)

RGMII receive
-------------

The PHY adds its receive delay internally, so RXD[3:0] and RX_CTL arrive
centered on both edges of RXC. At the FPGA pins the data is valid from
TsetupT before to TholdT after each RXC edge, less t_match, which leaves
±1.1 ns. RXC enters on a PCLKT pin and reaches the IDDRX1F cells through the
input buffer and the primary network (t_ib25 + G). The data reaches them
through its own input buffer and the DELAYG (t_ib25 + n × t_tap). Let δ be the
clock path less the data path, with the two input buffers allowed to differ
by their whole model range (0.05 ns). Then

- setup slack = 1.1 + δ_min − tSU_iddr,
- hold slack = 1.1 − δ_max − tH_iddr.

.. list-table:: RGMII receive slack against the DELAYG tap count
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - DEL_VALUE
     - Data delay (ns)
     - δ (ns)
     - Setup (ns)
     - Hold (ns)
   * - 0
     - 0
     - 0.65 to 1.35
     - 1.44
     - **−0.45**
   * - 20
     - 0.40 to 0.60
     - 0.05 to 0.95
     - 0.84
     - **−0.05**
   * - 30
     - 0.60 to 0.90
     - −0.25 to 0.75
     - 0.54
     - 0.15
   * - 39
     - 0.78 to 1.17
     - −0.52 to 0.57
     - 0.27
     - 0.33
   * - 50
     - 1.00 to 1.50
     - −0.85 to 0.35
     - **−0.06**
     - 0.55
   * - 59
     - 1.18 to 1.77
     - −1.12 to 0.17
     - **−0.33**
     - 0.73

Without a delay the clock arrives late by the whole primary network delay,
and hold fails. Set ``DEL_MODE = "USER_DEFINED"`` and ``DEL_VALUE = 39`` on
every RXD and RX_CTL input. This is the tap count that nextpnr-ecp5 itself
uses for ``SCLK_CENTERED``, and it gives the most even split of the window in
the table. Give the value explicitly rather than only the mode, because
nextpnr-ecp5 lets an explicit ``DEL_VALUE`` override the mode, and a
synthesis front end that writes parameter defaults into the netlist would
then set 0 taps without warning. RXC itself has no DELAYG.

The RXC duty cycle does not enter the budget, because the window is measured
from each edge. The minimum RXC high or low time (45 % of 8 ns, 3.6 ns) is
well above the 2.0 ns minimum pulse width of the IDDRX1F model.

RGMII transmit
--------------

The PHY adds its transmit delay internally, so the FPGA launches TXD[3:0] and
TX_CTL edge-aligned with TXC. TXC comes from an ODDRX1F on ``tx_clk`` with
``D0 = 1`` and ``D1 = 0``, and each data pin from an ODDRX1F on the same clock,
so the clock and the data leave through identical cells. The RGMII
specification lets a transmitter without delay place the data within TskewT
of TXC. The budget holds the skew at the PHY pins, board included, within
that figure.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - Difference of the model paths (t_oddr + t_ob25, maximum less minimum)
     - 0.034
   * - t_skew within one port
     - 0.1
   * - Output buffer and load mismatch between pins (A)
     - 0.1
   * - t_match
     - 0.1
   * - Total skew at the PHY pins
     - 0.334
   * - Allowed (TskewT)
     - 0.5
   * - Margin
     - 0.17

The margin holds only if TXC and its five data pins sit in one bank, with
one I/O standard, drive and slew (8 mA, FAST), and are matched in length on
the board. TXC duty cycle follows ``tx_clk``, so its high time is 4.0 ns
±t_duty (3.8 to 4.2 ns), inside the 3.6 to 4.4 ns that Duty_G allows.

SRAM
----

Every SRAM output leaves through an ODDRX1F on ``sram_clk``. Address,
control and DQ use ``D0 = D1``, so they change once per cycle, shortly after
the rising edge of ``sram_clk``. The forwarded CLK uses ``D0 = 0`` and
``D1 = 1``, so the SRAM sees its rising edge at the falling edge of
``sram_clk``, half a cycle after the address and data leave. Because the
clock and the signals take the same cells, their common delay cancels, and
the SRAM sees its inputs centered in a 6.667 ns period.

Every DQ pin has its own output-enable register (``TSREG``) and its own input
register (``IREG``) in the I/O cell. No DELAYG is used on DQ. Note that
yosys merges output-enable registers that have the same input into one
flip-flop, which nextpnr cannot then place in 72 I/O cells (it stops with
"Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC"). A probe
packed once each enable register was its own instantiated flip-flop with the
``keep`` attribute.

Write
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - Half period of ``sram_clk``
     - 3.333
     - 3.333
   * - t_duty
     - −0.2
     - −0.2
   * - t_skew
     - −0.2
     - −0.2
   * - t_match
     - −0.1
     - −0.1
   * - SRAM requirement (tS, tH)
     - −1.4
     - −0.4
   * - Slack
     - 1.43
     - 2.43

The SRAM clock high and low times are 3.333 ns ±t_duty, above tKH and tKL.

Read
~~~~

Take the rising edge of ``sram_clk`` that launches a read command from the
output registers as time 0. The SRAM samples the command on its CLK edge
that follows half a cycle later, drives the data after its next edge, at
1.5 periods plus the CLK output delay, and holds it until tKQX after the edge
after that. The input register sees the data window below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - Window opens, latest (ns)
     - Window closes, earliest (ns)
   * - SRAM CLK edge (1.5 T and 2.5 T, ±t_duty)
     - 10.200
     - 16.467
   * - CLK output path (t_oddr + t_ob33 ± t_load)
     - 3.236
     - 2.258
   * - Trace out and back (2 × t_pcb)
     - 1.0
     - 0.4
   * - SRAM output (tKQ, tKQX)
     - 3.2
     - 1.5
   * - Input buffer (t_ib33)
     - 0.970
     - 0.921
   * - At the input register
     - 18.61
     - 21.55

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Capture edge of ``sram_clk``
     - Setup (ns)
     - Hold (ns)
   * - 2 T = 13.333 ns
     - **−5.94**
     - 7.60
   * - 3 T = 20.000 ns
     - 0.73
     - 0.94
   * - 4 T = 26.667 ns
     - 7.39
     - **−5.73**

Each slack also subtracts t_skew, t_jit and the input register setup or hold.
Only the third edge works, so the read latency seen by the controller is
exactly 3 ``sram_clk`` cycles, from the edge that loads a command into the
output registers to the edge that loads its data into the input registers.
The controller registers the captured word once more in the fabric before
its SECDED check, which adds an edge inside the device and changes nothing
at the pins.
The window is 2.94 ns wide, and once the unequal setup and hold of the input
register are allowed for, the capture edge sits 0.1 ns ahead of its center,
so no capture clock and no input delay are needed. If the board moves
the window, a DQ input delay of n taps moves it later by n × t_tap, and the
CLKOS2 capture clock described in Clocks and resets moves the capture edge.

Turnaround
~~~~~~~~~~

The DQ bus changes hands whenever a read and a write follow each other. The
FPGA drives DQ through the enable register, whose path (t_tsreg + t_oz33 ±
t_load) is up to 1.35 ns slower and up to 0.66 ns faster than the CLK output
path, and t_skew applies between the two cells. Because the SRAM clock is
shifted by half a cycle, the FPGA keeps driving until half a cycle after the
SRAM edge that samples its last write data. Times below are measured at the
pins from the SRAM CLK edge that samples the last write data or ends the
last read data.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sequence
     - FPGA (ns)
     - SRAM (ns)
     - Margin (ns)
   * - Write then read, back to back
     - released by 5.08
     - drives from tKQLZ, 1.0
     - **−4.08**
   * - Write, one deselect, read
     - released by 5.08
     - drives from 7.67
     - 2.59
   * - Read then write, back to back
     - drives from 2.27
     - released by tKQHZ, 3.2
     - **−0.93**
   * - Read, one deselect, write, drivers on with the data
     - drives from 8.94
     - released by 3.2
     - 5.74
   * - Read, two deselects, write, drivers on one cycle early
     - drives from 8.94
     - released by 3.2
     - 5.74

Back to back, the two drivers overlap in both directions, so the controller
inserts deselect cycles (CE_N high). One deselect cycle is enough after a
write. After a read, one deselect cycle stops the overlap, but the first
write data then waits for the slow enable path and keeps only 0.09 ns of
setup (half period 3.333 − t_duty − 1.35 − t_skew − t_match − tS). The
controller therefore inserts two deselect cycles after a read and turns the
DQ drivers on during the second, one cycle before the first write data, so
that the first write sees the full write slack. Writes only come as six-word
entry commits between lookups, so the three deselect cycles per commit cost
well under 1 % of the SRAM bandwidth. OE_N is held high during reset and low
after it, because the NBT part turns its own outputs on and off by cycle
type.

Host bus
--------

The management processor drives ``host_clk`` to PCLKT0_0 (C17) in bank 0,
while the bus itself is in bank 4, on the opposite edge of the die. Every
host input is captured in an input register on ``host_clk``, and every output
leaves from an output register, with an enable register per AD pin.

Inputs
~~~~~~

The input register sees the clock after t_ib33 + G_host and the data after
t_ib33 plus its DELAYG. The requirement at the pins is

- setup = t_ib33,max + data delay,max + tSU_ireg − (t_ib33,min + G_host,min),
- hold = t_ib33,max + G_host,max + tH_ireg − (t_ib33,min + data delay,min),

and the processor leaves 20 − t_hco,max − t_hskew for setup and
t_hco,min − t_hskew for hold.

.. list-table:: Host input slack against the DELAYG tap count
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - DEL_VALUE
     - Setup need (ns)
     - Hold need (ns)
     - Setup (ns)
     - Hold (ns)
   * - 0
     - −0.33
     - 1.91
     - 12.83
     - **−1.41**
   * - 59
     - 1.44
     - 0.73
     - 11.06
     - **−0.23**
   * - 100
     - 2.67
     - −0.09
     - 9.83
     - 0.59
   * - 127
     - 3.48
     - −0.63
     - 9.02
     - 1.13

Hold fails without a delay, and still fails with the tool's zero-hold value of
59 taps, because G_host is taken wider than G. Setup has about 9 ns to spare
at 50 MHz, so set ``DEL_MODE = "USER_DEFINED"`` and ``DEL_VALUE = 127`` (the
largest value) on AD[15:0], ALE, CS_N, WR_N and RD_N. RESET_N is asynchronous
and needs no delay.

Outputs
~~~~~~~

AD[15:0], WAIT_N and IRQ_N leave from the output flops of their I/O cells
(OREG, whose clock-to-output time is t_oreg) with 8 mA drive and slow slew.
From the clock pin, the output delay is t_ib33 + G_host + t_oreg + t_ob33
(+ t_slow) ± t_load, which gives 4.16 to 7.08 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - Period, or hold reference
     - 20.0
     - 0
   * - FPGA output delay
     - −7.08
     - 4.16
   * - t_hskew
     - −0.5
     - −0.5
   * - Processor requirement (t_hsu, t_hh)
     - −5.0
     - −1.0
   * - Slack
     - 7.42
     - 2.66

AD turnaround
~~~~~~~~~~~~~

The FPGA drives AD only during the data phase of a read, from cycle D2 to
the idle cycle that ends the access, as Interface, section Host bus, sets
out. The host releases AD in D1, the turnaround cycle, so a full host clock
period separates the two drivers at each handover. The enable path from the clock pin takes 4.20 to 7.18 ns
(t_ib33 + G_host + t_tsreg + t_oz33, with t_slow and ± t_load). Two rules of
the processor bus are assumed (A): the processor releases AD within
t_hco,max of the edge that starts D1, and it drives AD again no earlier than
the edge that ends the idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Handover
     - Margin (ns)
   * - Processor releases AD, FPGA drives (20 + 4.20 − 7.0 − 0.5)
     - 16.7
   * - FPGA releases AD, processor drives (20 + 1.0 − 7.18 − 0.5)
     - 13.3

MDIO
----

MDC is a ``core_clk`` output register toggled by a divide-by-40 counter, high
for counts 0 to 19 and low for counts 20 to 39, so the period is 444.4 ns
and each half 222.2 ns, above the clause 22 minimums. MDIO is driven and
sampled by ``core_clk`` registers at fixed counts.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Slack (ns)
   * - FPGA drives MDIO at count 20, setup before the next MDC rise (222.2 −
       2.0 output skew (A) − 0.5 board (A) − 10)
     - 209.7
   * - FPGA drives MDIO at count 20, hold after the MDC rise before it (same
       terms)
     - 209.7
   * - PHY drives MDIO, sampled at count 39 (433.3 − 4.08 MDC out − 0.5 −
       300 − 0.5 − t_ib25 − tSU_ireg)
     - 127.1
   * - PHY drives MDIO, hold until the next MDC rise (444.4 + 2.45 MDC out +
       0.4 board + t_ib25 − 433.3 − tH_ireg)
     - 14.5

The PHY changes MDIO only between 0 and 300 ns after an MDC rise, so the
sample at count 39 never meets a changing input and needs no synchronizer.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Interface
     - Decision
     - Setup (ns)
     - Hold (ns)
   * - RGMII receive
     - DELAYG 39 taps on data and control
     - 0.27
     - 0.33
   * - RGMII transmit
     - edge-aligned ODDRX1F, one bank per port
     - 0.17
     - 0.17
   * - SRAM write
     - clock forwarded inverted
     - 1.43
     - 2.43
   * - SRAM read
     - capture on ``sram_clk``, latency 3
     - 0.73
     - 0.94
   * - SRAM turnaround
     - two deselects after a read, one after a write
     - 5.74
     - 2.59
   * - Host inputs
     - DELAYG 127 taps
     - 9.02
     - 1.13
   * - Host outputs
     - output registers, slow slew
     - 7.42
     - 2.66
   * - MDIO
     - divide by 40, fixed counts
     - 127.1
     - 14.5

For the SRAM turnaround, the two columns are the handover margins from read
to write and from write to read.

What these budgets do not cover
-------------------------------

The budgets rest on model figures and assumptions, not on measurements. No
data sheet table of the ECP5, the PHY, the SRAM or the processor was
retrieved, the primary network delay was inferred rather than read from a
timing report, and the DELAYG tap size is assumed. Simultaneous switching of
the 96 SRAM outputs, signal integrity and the PHY's own internal delays are
not budgeted. Before the board is released, confirm each (A) figure against
the chosen parts, and measure the RGMII receive and SRAM read windows on the
board by sweeping DEL_VALUE.
