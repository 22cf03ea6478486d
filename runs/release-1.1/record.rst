Release 1.1 of the whole design, with the outer-tag push
========================================================

``make release`` ran in a clean clone of commit ``127a8dd``, the first commit with the outer-tag
push in the egress reader, the egress record store and the host's record path. It ran lint,
synthesis with ``make test``, packing and ``make model``, and then the sign-off place and route of
four seeds with no allow-fail option beside the full-length, random-initial-value, planted-fault,
skeleton, coverage and gate-level runs. The flow is that of release 1.0 (``runs/release-1.0``).

Growth of the two units
-----------------------

The baseline is ``flow/units.py`` on the synthesized netlist of release 1.0 (``51c8c80``), recorded
before the change, and the limit of each unit is that baseline plus a tenth. The other figures are
from the synthesis step of this release.

From ``flow/units.py`` (LUTs count LUT4 once, carry twice and RAM LUTs four times)::

  Unit                                   51c8c80                 127a8dd                 Limit
                                         LUTs    FFs    EBR      LUTs    FFs    EBR      LUTs    EBR
  Leg evaluator lane with banked state   10,165  7,968  32       10,161  7,968  32       11,181  35
  Egress queue and rewrite                8,409  9,359  25        8,608  9,648  25        9,249  27
  Host port, statistics, PHY management   6,927  4,106   9        7,001  4,180   9        -       -
  Whole design                           54,412 43,867 190       54,710 44,230 190

The lanes did not change. The egress copy of the records grew from 13 to 29 bits in its one block
RAM, and the host's read-back store from 32 to 36 bits a word in its one block RAM, so no block RAM
was added and the site table is unchanged. A first form of the reader summed three copy sizes per
bundle word and took the egress unit to 9,072 LUTs; it now adds the words that a copy gains to the
stored length when the record arrives (8,608).

Release summary
---------------

From ``build/release/summary.txt``::

  release: commit 127a8dd
  lint             pass     15 s
  synth-test       pass   1227 s
  pack             pass     13 s
  model            pass    656 s
  coverage         FAIL    706 s
  coverage-full    FAIL   1063 s
  gate-smoke       FAIL   1293 s
  test-top-full    pass   3170 s
  test-top-xinit   pass    380 s
  mutants          pass     37 s
  skeleton         pass     21 s
  pnr-seeds        pass   6721 s
  release: done in 8632 s
  pnr-seeds        pass   6721 s
  release: done in 8632 s

Three steps failed for causes outside place and route:

* ``coverage`` and ``coverage-full``: ``tb_reset_sram_overflow``, then a listed known miss, failed,
  and a failing test gives no coverage. The test had found that ``RX_OVERFLOW`` missed frames that a
  full receive FIFO drops. The receive MAC now keeps a count of the frames owed to the counter
  (``798d36a``), the test passes, and on ``19a180d`` ``make coverage`` and ``make coverage-full``
  both pass at 98.15 % of the RTL's lines. ``coverage-full`` was stopped by hand in this run once
  the failure was known, to free its cores for the routing.
* ``gate-smoke``: the planted fault names the net in front of bit 3 of port 0's ``new_checksum``,
  and this synthesis named that net differently, so the fault script found no LUT and stopped. The
  script now finds the LUT through the register (``6fe8b1c``), and ``make gate-smoke`` passes on
  that commit: ``tb_smoke`` 8,214 and ``tb_mixed_traffic`` 3,399 checks on the netlist, and the
  planted fault fails 168 checks.

The other steps passed. ``test-top-full`` passed with ``tb_reset_sram_overflow`` as the listed miss.
With every leg pushing, ``tb_line_rate_full`` at full length gave::

  tb_top: offered: 120000 frames, 11.9049 Mpps on eight ports
  tb_top: dispatch: 120000 packets in 907230 core cycles, 7.560 cycles per packet against 7.6
  tb_top: SRAM: 71.43 M reads/s over 10080.3 us against 105 M/s
  tb_top: port 0: ... 64 to 64 bytes ..., 1.4881 M copies/s against 1.4881 M/s at line rate
  tb_top: port 2: ... 68 to 68 bytes ..., 1.4205 M copies/s against 1.4205 M/s at line rate
  tb_top: port 6: ... 72 to 72 bytes ..., 1.3587 M copies/s against 1.3587 M/s at line rate

``tb_latency_idle_port`` measured 1,632 ns at full length, as in release 1.0. It sends no pushed
copy, so the latency with the push rests on the argument of Specification, section Latency.

Timing after routing
--------------------

All four seeds passed their clock report, hold check and crossing check with no allow-fail option,
so the step passed::

  Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4   Release 1.0, seeds 1 to 4
  core_clock        90.0    92.69    94.43   100.02    96.73   92.2 to 99.2
  sram_clock       150.0   193.24   181.62   193.27   176.34   189.7 to 194.2
  tx_clock         125.0   143.29   143.37   143.88   138.03   129.5 to 137.8
  host_clk          50.0   143.20   148.92   142.63   157.33   138.9 to 145.3
  rgmii_rxc        125.0   140.3 to 178.9 over the four seeds             135.8 to 197.8

Hold passed on all four with a worst slack of 0.317 ns (``flow/hold.py``), and every crossing was
within its bound (``flow/crossings.py``). After packing, seed 1 has 59,198 of 83,640 logic cells
(70.8 %, against 70.5 % in release 1.0) and 190 of 208 block RAMs.

The worst core path is still the parser's ``allocated`` into its ``state`` on seeds 1, 2 and 4, and
the lookup result register on seed 3 (10.00 ns from ``core.lookup.result.pair``, longest hop 3.95 ns
on ``core.lookup.context_pop``)::

  seed 1
    core_clock -> core_clock: 10.79 ns, routing 8.77 ns, 9 logic levels
      from core.port_path[4].parser.allocated at (110, 47)
      to   core.port_path[4].parser.state at (109, 45)
      longest hop 2.90 ns, (110, 47) to (60, 54), net core.abort_cells[23]
  seed 4
    core_clock -> core_clock: 10.34 ns, routing 8.50 ns, 8 logic levels
      from core.port_path[5].parser.allocated at (103, 39)
      to   core.port_path[5].parser.state at (103, 38)
      longest hop 2.97 ns, (102, 39) to (59, 54), net core.port_path[5].parser.alloc_first

The push added no path of its own to the top of the core clock's list. The cut of this parser path
was not in this run. router1 took about 3,700 s on seeds 1, 2 and 4 and about 5,400 s on seed 3, beside the simulations of the
release.

Placement picture
-----------------

``placement.png`` shows seed 1 after routing, one dot per tile, coloured by the second level of the
hierarchy.

Not run
-------

No second ``make release`` was run on the fixed commit in this session. router2 and the heap placer
were not run, and hold is checked on nextpnr's SDF, whose clock network has zero delay.
