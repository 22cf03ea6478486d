Skeleton image on the frozen pinout
===================================

Run of commit ``bf3976b`` with ``make skeleton`` on seeds 1 to 4 side by side (yosys 0.69
``synth_ecp5 -nowidelut``, nextpnr-ecp5 0.11.1 with ``--placer heap``, ecppack). Every seed
routed with every clock constrained from ``constraints/router.lpf``, without
``--lpf-allow-unconstrained`` or ``--timing-allow-fail``, and every bitstream packed.
``flow/report.py`` passed on all four logs: each of the twelve clocks of the clock plan is
reported and meets its target, and no flop marked for an I/O cell was left in a slice.

Fmax after routing (MHz)
------------------------

=============  ======  ======  ======  ======  ======
Clock          Target  Seed 1  Seed 2  Seed 3  Seed 4
=============  ======  ======  ======  ======  ======
core_clock       90.0   121.6   125.0   119.5   120.5
sram_clock      150.0   230.9   215.3   208.9   256.9
tx_clock        125.0   133.8   126.1   131.0   133.4
host_clk         50.0   250.3   278.3   271.5   277.9
rgmii_rxc[0]    125.0   199.0   185.2   191.2   190.0
rgmii_rxc[1]    125.0   198.5   178.7   196.2   192.7
rgmii_rxc[2]    125.0   190.6   193.9   181.4   197.0
rgmii_rxc[3]    125.0   189.7   179.1   199.2   199.0
rgmii_rxc[4]    125.0   200.8   208.8   208.9   200.2
rgmii_rxc[5]    125.0   210.9   184.9   194.7   185.9
rgmii_rxc[6]    125.0   191.1   207.8   206.6   195.0
rgmii_rxc[7]    125.0   200.0   221.8   218.4   191.6
=============  ======  ======  ======  ======  ======

Utilization, seed 1
-------------------

::

    TRELLIS_COMB      963 / 83640
    TRELLIS_FF       1056 / 83640
    TRELLIS_RAMW       24 / 10455
    DP16KD              0 / 208
    EHXPLLL             2 / 4
    DCCA               12 / 56
    TRELLIS_IO        232 / 365
    IOLOGIC           100 / 224
    SIOLOGIC          118 / 141
    MULT18X18D          0 / 156
  I/O cells: 218 IOLOGIC and SIOLOGIC, 232 PIO, 0 I/O flops left in slices

The skeleton holds 40 IDDRX1F with a DELAYG of 39 taps on every receive data and control pin,
174 ODDRX1F (every TXC and transmit pin, the SRAM clock, the SRAM address, control and data
outputs, the host status outputs, MDC and the PHY resets), 20 further DELAYG of 127 taps on the
host inputs, one enable flop per SRAM data, host data and MDIO pin in its I/O cell, and twelve
primary clocks (12 of 56 DCCA).

Findings
--------

The transmit clock has the least margin (126.1 MHz on seed 2). Its critical path is the
transmit reset, which leaves one synchronizer and crosses the die to the transmit registers of
both side banks (6.59 ns of routing). The datapath gives each side its own synchronizer so that
the net stays within one half of the die.

The SRAM data enable is one register driving 72 enable flops along the top edge through an
inverter (3.59 ns of routing, 4.64 ns against 6.67 ns). The controller should keep a copy of the
enable per byte group.

Three packing facts of nextpnr-ecp5 0.11.1 decided the I/O ring. An inferred output-enable flop
is never packed into the I/O cell ("Failed to pack flipflop ... with 'syn_useioff' set into
IOLOGIC"), so every enable flop is an instantiated FD1S3BX with ``keep``. yosys merges inferred
flops that share an input, which left eight PHY reset outputs on one flop, so plain outputs use
ODDRX1F with equal inputs. An output register, an enable register and an input register do fit
one I/O cell together.

Hold
----

nextpnr-ecp5 0.11.1 reports setup only, so hold was checked afterwards on the routed SDF of each
seed with ``flow/hold.py`` (added after this run, same netlists). Every register-to-register
data pin passes on all four seeds, with a worst slack of 0.359 ns (clock-to-output 0.329 ns plus
the shortest route, against the 0.231 ns hold of a slice flop input). nextpnr gives the primary
clock network zero delay, so this slack is also the clock skew that the design tolerates on its
shortest paths.

Crossings
---------

The four seeds were routed again from the same netlist with ``--detailed-timing-report`` and
``flow/crossings.py`` found all 92 synchronizer inputs of the skeleton on each seed, every one
within the bound of the clock plan. The worst is 6.16 ns from the PHY interrupt pins into the core
(bound 10.1 ns). Between the two sides of a FIFO the worst is 1.38 ns (bound 6.9 ns).

Not checked
-----------

The skeleton's crossings are those of its loop FIFOs, clock monitors and interrupt inputs, not
those of the datapath, which is not in this image.
