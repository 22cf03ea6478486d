Gate-level smoke test of the whole design
=========================================

``make gate-smoke JOBS=4`` was run with an empty ``build/gate`` on commit ``1afd61e`` (RTL of
``474bc24``) with yosys 0.69 (``synth_ecp5 -nowidelut``), Verilator 5.046 and g++ 12.4. It
synthesized the design, wrote the netlist, built the testbench on it and on the copy with the
planted fault, and passed. An earlier run with three jobs on ``317832d``, whose netlist builds
differ only in where their warnings go, gave the same checks. The machine was shared with other
place-and-route runs (load average 7 to 28), so the times are on the long side. Test plan, section
Gate-level smoke test, describes the method.

Netlist
-------

The netlist holds 44,326 LUT4, 4,770 CCU2C, 42,707 TRELLIS_FF, 389 TRELLIS_DPR16X4, 190 DP16KD,
90 TRELLIS_IO, 2 EHXPLLL, 10 DCCA, 40 IDDRX1F, 174 ODDRX1F and 60 DELAYG. The block RAMs use four
shapes, so the DP16KD model is exercised at those widths only:

=====================================  =====
DP16KD setting                         Cells
=====================================  =====
36-bit write and read                    169
18 bits on both ports                      9
9 bits on both ports                       4
4 bits on both ports                       8
``WRITEMODE`` ``READBEFOREWRITE``         21
``RESETMODE`` ``ASYNC``                  102
=====================================  =====

Results
-------

The netlist gives the same number of checks as the RTL, and the two logs agree line for line
except for the lifetime probes' notes, which only the RTL build has. Both report, for example, the
same bus figures for ``tb_smoke``:

::

  tb_top: host bus: 1921 accesses, longest wait 17 cycles
  tb_top: SRAM: 48 lookups, 0 commits
  tb_top: legs offered 656, sent 656, pruned 0, dropped 0, flushed 0

==================================  ========================  ===========  =============  =========
Run                                 Checks                    Simulated    Netlist wall   RTL wall
==================================  ========================  ===========  =============  =========
``tb_smoke``                        8,214 passed, 0 failed    548 us       64 s           13.6 s
``tb_mixed_traffic``                3,388 passed, 0 failed    882 us       101 s          20.4 s
``tb_smoke``, planted fault         8,046 passed, 168 failed  548 us       not timed      not run
==================================  ========================  ===========  =============  =========

The planted fault inverts the LUT4 in front of bit 3 of ``new_checksum`` in port 0's reader
(``INIT`` 16'h00ff to 16'hff00). Copies on port 0 then fail both the checksum recomputation and
the match with the model:

::

  gate_fault: \core.readers.ports[0].reader.new_checksum_TRELLIS_FF_Q_DI_LUT4_Z_12 drives \core.readers.ports[0].reader.new_checksum_TRELLIS_FF_Q_DI [3], INIT 16'h00ff inverted to 16'hff00
  FAIL: port 0 frame at 112952.000000 ns: IPv4 header checksum differs from a full recomputation, ...
  FAIL: port 0 frame at 112952.000000 ns: copy of port 0 frame 0 matches no predicted copy, expected leg 0 differs at byte 29

The target took 24 min 58 s, of which synthesis and the netlist took 4 min 38 s, the two netlist
testbenches 9 min 28 s and 9 min 7 s, and the three runs side by side 1 min 43 s. In a build by
hand with four jobs the Verilator front end peaked at 4.1 GB. The RTL testbench builds in
1 min 6 s with three jobs. The RTL walls come from runs beside the hand builds.

Other short tests
-----------------

The other 34 short tests of ``make test-top`` (the cell lifetime cases aside) were run one at a
time by hand on a netlist testbench built with the same commands, and on the RTL testbench of the
same commit. All pass on the netlist with the same number of checks as on the RTL, except
``tb_ecc_errors`` (2,277 passed on the RTL), whose cell row flips need the RTL memory arrays. Its
SRAM word errors pass, and its failures are the missing rows and their consequences:

::

  FAIL: no single cell row holds the marker of port 7 frame 1
  FAIL: buffer_corrected[0] reads 0, expected 4

============================  ======  ======  =========
Test                          Passed  Failed  Wall (s)
============================  ======  ======  =========
``tb_reset_core``                892       0         58
``tb_pll_unlock``             13,948       0         87
``tb_rewrite_tags``            1,248       0         33
``tb_rx_bad_frames``           9,116       0         57
``tb_header_checks``           1,050       0         32
``tb_threshold_edges``         1,332       0         28
``tb_rpf``                       646       0         24
``tb_fanout_32_all_ports``     7,472       0         69
``tb_fanout_32_one_port``      1,701       0         67
``tb_fanout_32_all_pruned``    1,102       0         69
``tb_lookup_collisions``       4,617       0        130
``tb_latency_idle_port``       7,519       0         58
``tb_drain_free_list``         9,604       0        137
``tb_host_core_reset``           526       0         40
``tb_reset_sram``             11,336       0         54
``tb_reset_tx``                3,294       0         63
``tb_reset_rx``                1,353       0         51
``tb_rx_clock_loss``           1,571       0         53
``tb_link_down_dispatch``      4,825       0         74
``tb_record_update_queued``    1,456       0         31
``tb_record_two_updates``      1,435       0         28
``tb_sram_reset_commit``       3,014       0         38
``tb_core_reset_lookup``         809       0         69
``tb_tx_reset_mid_copy``         467       0         38
``tb_copy_two_cells``            576       0         43
``tb_oversubscribe_reserve``  16,268       0        236
``tb_runt_storm``              2,730       0         31
``tb_burst_storm``             4,090       0         45
``tb_jabber``                 12,600       0         46
``tb_flush_reclaim_reserve``  18,448       0        233
``tb_lookup_select_pair``      2,512       0         36
``tb_lookup_group_move``      21,654       0         55
``tb_reset_host``              7,452       0         48
``tb_ecc_errors``              2,270      11         47
============================  ======  ======  =========

Not met or not checked
----------------------

The cell lifetime cases cannot run on the netlist, and ``tb_ecc_errors`` fails there for want of
the RTL arrays. The models have no delays, so nothing here checks timing. The design leaves the
DP16KD widths 1 and 2, mixed port widths and ``WRITETHROUGH`` unexercised. The model's stops on an
output register, a chip select other than ``0b000`` and a 36-bit read without the 36-bit write were
each seen to fire in a one-cell Verilator build by hand.

One other compiler setting was tried by hand on the same netlist. With g++ ``-O2`` the build took 26 min 53 s with four jobs
(load average 16 to 20) and ``tb_smoke`` 58 s, against 9 min 28 s and 64 s with ``-O1``, so the
target keeps ``-O1``. The two builds did not run under the same load.

With random initial values of every variable that has none (``+verilator+rand+reset+2
+verilator+seed+7``), ``tb_smoke`` fails on both builds. The netlist sees a frame at 0 ns on seven
ports and TXD not zero while TX_EN was low on port 5 at 113 us (8,213 passed, 8 failed). The RTL
stops at 145.6 us on the assertion that port 0 releases more cells than it holds in
``fanout_admission``. Under random values the RTL memories, the testbench and the DDR models all
start differently, so neither failure has been traced to a cause. The target keeps the zero start.
