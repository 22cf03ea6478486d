Test plan
=========

The design is verified by a self-checking top-level testbench, by two Murphi models of the cell lifetime protocol, by checks on the synthesis and place-and-route reports, and by the unit tests of the reference model. Every test and check that Specification and Design review rely on has one row below. Its name is stable, and its make target and its log take the same name. The status column gives the result on the current design. A short run marked as passing in ``make test`` passed in the ``make test`` step of the release run on ``2ed85f2`` (run record "Release 1.2 of the whole design", 92 top-level tests passed, none failed), and the unit tests below passed in the same run, as did every full run of ``make test-top-full``. Rows that name another commit or run give that run's figures.

Top-level testbench
-------------------

The testbench runs the whole design in Verilator. It drives eight PHY models, each on its own receive clock that drifts within ±100 ppm, a cycle-accurate model of the SRAM pins and a host bus model that follows Interface. The C++ reference model predicts every transmitted frame and every counter, and the scoreboard compares each frame on the wire with the prediction for its copy, in order per port. Copies dropped at a full queue depend on timing, so the scoreboard takes admission decisions from the design and accounts for every leg: each offered leg must end in exactly one of ``COPIES_SENT``, ``ENQUEUE_DROPS``, ``COPIES_FLUSHED`` and the five prune counters. The inputs that a test needs (frames, entries, records) are kept in ``tests/cases/`` under the test's name. The testbench is built with ``--assert``, so every assertion of the RTL is checked in every top-level run, and a failing assertion stops the test as a failure. With the check of ``fanout_admission`` on packets without cells planted to fire on every sorted packet, ``tb_fanout_32_one_port`` stops at its first packet with the assertion's message and no pass line.

Unless its row says otherwise, every testbench test ends with the drain check. Traffic stops, every queue empties, and then:

* ``FREE_CELLS`` reads 2,816 (outside the cell lifetime tests no record of each cell is kept, so a cell listed twice and another lost would pass),
* every ``PORT_CHARGE`` reads 0 (the epoch counts have no register and are not checked),
* the leg accounting closes for every interface, and every counter equals the reference model's,
* no frame left that the model did not predict, and every predicted frame left.

A check that cannot run (a missing case file, a counter that cannot be read, a time-out) fails the test.

Forwarding
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Drives
     - Checks
     - Status
   * - ``tb_smoke``
     - a few good frames per port, tagged and untagged, with 1, 8 and 32 legs
     - every frame and counter against the model, drain check
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_mixed_traffic``
     - good frames of 64 to 1,522 bytes on all ports at line rate, tagged, priority-tagged and untagged, with IP options, 0 to 32 legs and every prune rule
     - every frame and counter against the model, leg accounting, no ``RX_NO_BUFFER``
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_fanout_32_one_port``
     - 64-byte frames at line rate on every port, each with 32 legs to 32 interfaces of port 0
     - port 0 sends at line rate, ``ENQUEUE_DROPS`` per interface equals the model's sum over the eight slot banks, no intake drop, every frame looked up
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_admission_split``
     - 64-byte frames at line rate on ports 0 to 2 and 4 to 7, each with 32 legs to interfaces 0 to 31 of port 3, which share one record, so all copies of a frame are identical. Port 3's link is dropped and raised at once every 25 µs, so the flush returns charge every few cycles while new copies are admitted
     - every interface's ``COPIES_SENT``, ``ENQUEUE_DROPS`` and ``COPIES_FLUSHED`` exact against the copies that the readers' words name, at least one frame that left port 3 from a later group after an earlier group had lost its tail at the full charge (Interface, section Requests that meet), ``split_admissions`` in the log
     - passes (short run in ``make test``, full run in ``make test-top-full``). The short run shows 22 to 29 such frames at host clocks of 45 to 50 MHz, the full run 54. With the copies credited in slot order, as before the readers' words were used, the short run fails on 73 checks of 32 interfaces
   * - ``tb_fanout_32_all_ports``
     - 64-byte frames at line rate on every port, each with 32 legs, four on each port
     - every port sends at line rate, leg accounting, bundle words of one to four copies per group
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_fanout_32_all_pruned``
     - 64-byte frames at line rate on every port, each with 32 legs that all five rules prune between them
     - no copy leaves, each prune counter equals the model's, no bundle word is written, every chain is reclaimed at once
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_threshold_edges``
     - frames with TTL 0, 1 and 2, TTL equal to a leg's threshold and one below, IP length equal to the MTU and one above, boundary and arrival legs
     - forwarded at equality, pruned one step beyond under the right rule, ``RX_TTL_EXPIRED`` for TTL 0 and 1
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_rewrite_tags``
     - copies with tag inserted, translated and stripped, from tagged, priority-tagged and untagged 64-byte and longer frames, with IP options
     - each copy byte for byte against the model, PCP and DEI kept, padding to 64 bytes after a strip, header checksum equal to a full recomputation, new FCS
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_rpf``
     - entries with ``rpf_check`` set, frames on the expected port and VLAN and on another of each
     - ``RPF_FAIL`` counts only the mismatches, matching frames forwarded
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_ecc_errors``
     - single-bit errors in each of the six entry words and in data and check bits, double errors, single and double errors in cell rows
     - corrected lookups hit and count ``SRAM_CORRECTED``, double errors count ``LOOKUP_UNCORRECTABLE``, a copy with an uncorrectable row leaves at full length with its FCS inverted and counts ``TX_CORRUPTED``, ``IRQ_STATUS.ecc`` set
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_lookup_collisions``
     - 64 keys of different h2 groups that share h1_0, installed by the host procedure of Specification, then traffic for every key
     - every key hits, every bucket holds one entry, no frame reaches another key's legs
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_lookup_select_pair``
     - two keys with equal h2 and equal h1_0, built from the masks by linear algebra over GF(2), installed by the host procedure
     - the group moves to another select, both keys hit
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_lookup_group_move``
     - an h2 group of six keys moved to a new displacement and select while frames of every key arrive at line rate
     - no frame of the group misses or is misforwarded during the move, the old buckets are invalid afterwards
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_latency_idle_port``
     - 64-byte frames with 32 legs at line rate on ports 0 to 6 (legs on ports 0 to 6), and one frame on port 7 whose copy for idle port 7 is in its fourth group, its end swept cycle by cycle over the 672 ns period of the other ports
     - last bit in to first preamble bit out at most 2 µs, reported as the largest of the sweep against the 1.38 µs derived, end of frame to refcount retire at most 1,002 ns
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_drain_free_list``
     - all frame kinds, drops, prunes, flushes, lost clocks and resets of this plan interleaved, then a drain
     - the drain check, with the cell bitmap checked after every reset as well
     - passes (short run in ``make test``, full run in ``make test-top-full``)

Receive checks and faults
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Drives
     - Checks
     - Status
   * - ``tb_header_checks``
     - one frame for each row of Frame acceptance: bad preamble bytes, no preamble, version, IHL 4 and 15, total length one above and below the limits, bad checksum, unicast and broadcast, wrong group MAC, ARP, IPv6, two tags, 0x88A8, PAUSE, 224.0.0.0/24, VID 0
     - each frame counted under its counter alone, in the stated order when two checks fail, no cell kept
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_rx_bad_frames``
     - frames truncated by RX_DV at every length class, bad FCS at 64, 65, 69 and 1,522 bytes, RX_ER at the first and last byte, 1,523-byte frames, mixed with good traffic
     - ``RX_RUNT``, ``RX_FCS_ERROR``, ``RX_ERROR`` and ``RX_TOO_LONG`` as the model counts them, no copy of a bad frame, good frames unaffected
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_runt_storm``
     - 2-byte runts every 32 ns on ports 1, 2 and 3, 64-byte frames at line rate on the others
     - ``RX_RUNT`` counts every runt, no runt takes a cell, no ``RX_NO_BUFFER``, every good frame forwarded
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_burst_storm``
     - an SFD and one byte with one idle cycle, every 24 ns on all eight ports, then 64-byte frames at line rate on every port
     - ``RX_RUNT`` counts every runt, no ``RX_OVERFLOW``, no runt takes a cell, no ``RX_NO_BUFFER``, every good frame forwarded, line rate on every port with the lateness that the lookup's round-robin allows (README of the top-level testbench, section Scoreboard)
     - passes (short run in ``make test``, full run in ``make test-top-full``), also with the host clock at 45, 48, 49 and 50 MHz and the traffic held back 0, 88 and 176 ns, where the former rule (0.1 % over 40 frames, no lateness) failed all three runs at 49 MHz. The bench cannot send a 0-byte frame, so the runts have one byte and take 24 ns, 333 M/s
   * - ``tb_jabber``
     - port 2's PHY holds RX_DV high for 100 µs, then sends good frames
     - ``RX_TOO_LONG`` counts 1, port 2 never holds more than 24 cells, the other ports are unaffected, port 2's next frame is forwarded
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_oversubscribe_reserve``
     - a fill phase of two-leg frames that brings the queues of ports 1 to 7 to their 320-cell limit, then 1,518-byte single-leg frames at line rate on all eight ports with receive clocks at +100 ppm, port ``p`` sending to port ``p``, which keeps those seven queues at their limit
     - ``RX_NO_BUFFER`` stays 0 on every port, no copy for port 0 is dropped, unadmitted cells never exceed 226
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_no_buffer``
     - with ``CONTROL.tx_reset`` held, every queue filled to exactly 320 cells of single-copy chains, then 1518-byte frames and two-cell frames with a bad FCS on every port against the full queues, then the release and frames to other interfaces of the same ports
     - ``FREE_CELLS`` reads exactly 256 with the queues full, dips to 100 or less and never below 30 (the 226-cell bound of Specification, section Buffer reserve) during the burst and reads 256 after it, ``RX_NO_BUFFER`` 0 on every port, ``ENQUEUE_DROPS`` exact, every frame after the release forwarded. The reserve leaves no legal traffic that empties the free list, so the drop of a frame that meets an empty free list is not reached
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_copy_two_cells``
     - with ``CONTROL.tx_reset`` held, single-leg copies to port 5 of tagged 69-byte frames sent stripped as 65 bytes, then of untagged 65-byte and 64-byte frames
     - ``PORT_CHARGE`` steps by 2, exactly 160 copies admitted and the next dropped, then steps of 1 and exactly 320 admitted, the copy that would pass 320 dropped
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_rx_clock_loss``
     - port 5's RXC stopped in the middle of a frame at several byte offsets for 3 µs while every port carries traffic, and once stopped between frames
     - the partial frame is aborted 1 µs after the last edge (within the synchronizer delay), ``RX_ABORTED`` counts it, its cells return, ``PORT_STATUS.rx_clock`` and ``IRQ_STATUS.rx_clock_lost`` follow, port 5's queue is flushed, the other ports lose nothing, port 5 resumes at the next SFD after RXC returns
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_link_down_dispatch``
     - 32-copy packets with eight copies on port 3, and ``PORT_CONTROL.link_up`` of port 3 cleared at each cycle of a dispatch in turn
     - no refcount underflows (RTL assertion), no copy leaves after the flush except the one being sent, ``COPIES_FLUSHED`` closes the leg accounting, drain check
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_flush_reclaim_reserve``
     - port 3's queue full of single-copy chains, its RXC stopped for 1.2 µs and restored, then copies for port 3 from every other port at line rate, with ports 0 to 2 and 4 to 7 at their limit
     - port 3's charge falls only as the walker returns cells, no ``RX_NO_BUFFER`` on any port, chains of unadmitted frames are walked first
     - passes (short run in ``make test``, full run in ``make test-top-full``)

Records
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Drives
     - Checks
     - Status
   * - ``tb_record_update_queued``
     - port 3 oversubscribed so that copies queue, then a commit that moves interface 40 from port 3 to port 6 and VLAN 300
     - every copy admitted before the commit leaves on port 3 with the old tag, every later one on port 6 tagged 300
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_record_two_updates``
     - two commits within one drain of port 3's queue, staging writes while ``busy`` is set, and a commit written as soon as ``busy`` clears while a packet is between the lanes and the queues
     - the second commit waits with ``draining`` set until the old epoch's copies are gone, staging writes during ``busy`` are ignored, every copy matches the record of its own epoch
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_record_commit_wait``
     - ports 0 to 2 send port 3 three tagged 64-byte frames each, whose eight legs strip the tag (72 copies of 14 FIFO words), and then 60 untagged 68-byte frames each, whose eight legs insert the inner tag and push an outer one (76-byte copies of one cell). The strips fill the transmit FIFO, and the 76-byte copies hold the queue at its limit. When the reader takes its first word of 76-byte copies, ``PORT_CHARGE[3]`` is read and interface 48 is committed, which makes the epoch of every queued copy inactive, and then committed again at once. The full run repeats this from ports 4 to 6 to port 7 after 320 µs, with the receive clocks at −100, +35 and +100 ppm
     - the second commit reads ``busy`` and ``draining``, and ``busy`` reads 0 within 250 µs of the start of its command write (Interface, section Interface records). The charge must read at least 316 cells at the word and the FIFO hold at least 504 words before the second commit, so a case that no longer fills the port fails. Every copy is compared with the model
     - passes in release 1.1 (``75e4965``), 5,210 checks short and 10,091 full, busy clear after 247.94 and 248.16 µs. The table below is of earlier runs on ``ff2076c``. See below

The wait of ``tb_record_commit_wait`` is timed from the start of the second command write to the end of the status read that shows ``busy`` clear, so it includes that write and up to one read, which takes at most 14 host cycles (0.28 µs at 50 MHz) by the wait bound of Interface. Specification, section Record update, derives the longest wait for a commit written when the FIFO holds 512 words of strips and the queue 320 cells of 76-byte copies. The bench comes closest at the reader's first word of 76-byte copies, when the last strip has just entered the FIFO. The host must then read the charge, write the first commit and see its ``busy`` clear before the second command, so the timed commit comes 0.65 to 0.89 µs later, in which the wire takes about one strip. ``PORT_CHARGE`` reads 318 of the 320 cells at the word in every run, and copies admitted between that read and the first commit still belong to the old epoch. A trace of port 3's admission, printed from a copy of ``fanout_admission`` for the short run, shows the cause. The three sending ports run in step, so their frames reach the queue in bursts of three every 704 ns. Until the transmit FIFO is full the reader takes two cycles per word and releases a strip every 322 ns, so the charge falls to 318 before each burst and the burst brings it back to 320. The reader's first word of 76-byte copies comes as the FIFO fills, at the end of those releases. From then on the reader releases a copy each time the wire frees 18 words, every 778 to 1,044 ns, and the charge stays at 320 until the senders stop.

==============================  ==================  =====================  ==========  ======
Run on ``ff2076c``              Commit after word   FIFO and stage words   Wait        Checks
==============================  ==================  =====================  ==========  ======
short, port 3                   0.65 µs             511 and 16             247.94 µs   5,210
short, ``+start_ns=88``         0.65 µs             511 and 16             247.94 µs   5,210
short, ``+start_ns=176``        0.66 µs             510 and 15             247.94 µs   5,210
short, ``+host_mhz=47``         0.69 µs             509 and 16             248.09 µs   5,210
short, ``+host_mhz=33``         0.89 µs             512 and 16             247.88 µs   5,210
full, port 3                    0.65 µs             511 and 16             248.16 µs   10,091
full, port 7                    0.66 µs             510 and 16             247.94 µs   10,091
==============================  ==================  =====================  ==========  ======

The wait and the delay after the word add up to 248.6 to 248.8 µs, which is what a commit written at the word would have measured, give or take one status read. That is within 250 µs, and close to the 248.6 µs that Specification, section Record update, derives with the 530 words held ahead of the wire (249.0 µs in whole copies). The runs above were made when the derivation counted the FIFO's 512 words alone and gave 248.7 µs. With the limit set to 240 µs in a copy of the case, the short run fails on the wait (247.94 µs), and with 321 cells asked for it fails on the charge.

Outer-tag push
~~~~~~~~~~~~~~

These tests cover the outer-tag push of Specification, section Egress and rewrite, and the outer part and outer TPID of Interface, section Interface records. Every copy is compared with the reference model byte for byte, so the outer TPID, the outer PCP, DEI 0, the outer VID, the inner tag, the TTL, the header checksum, the padding and the FCS of every copy are checked, and ``BYTES_SENT`` and ``TX_BYTES`` must equal the bytes of the copies seen. The scoreboard keeps, for every record commit, the records, the outer parts and the outer TPID that the commit makes active, and a copy must match one of the sets that could have been active while its frame was evaluated. The host writes ``RECORD_OUTER`` with every record and ``OUTER_TPID`` before the commit that is to take it. Every core reset in the other tests also reads ``RECORD_OUTER`` as 0 after a record read and ``OUTER_TPID`` as 0x88A8, and every ``record_queued`` action writes ``RECORD_OUTER`` and ``OUTER_TPID`` while ``busy`` is set and reads both back unchanged.

The figures below are those of the runs on ``a36461c`` and, for ``tb_push_ecc`` and ``tb_push_tx_link_cut``, on ``d53d45a``, with the push RTL of ``40204cf``. The short runs passed in ``make test-top``, and the full runs were made one by one with ``+full``, three side by side. On ``d3bf17e``, with the reader changes of ``229d0ad``, ``make JOBS=3 test-top`` passed again (68 tests) and every full run below and that of ``tb_line_rate_full`` passed again with the same number of checks.

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Drives
     - Checks
     - Status
   * - ``tb_push_rewrite``
     - four interfaces on ports 4 to 7 with ``tag_out`` and ``push`` of 1 and 0, 0 and 0, 1 and 1, and 0 and 1 (outer VID 1000 and 4095, PCP 5 and 7, and an outer VID and PCP staged with push 0), and untagged, tagged and priority-tagged frames of 64, 65, 66, 68, 90, 100, 1,518 and 1,522 bytes with DEI, PCP and IP options, so every combination of arrival tag, ``tag_out`` and ``push`` at 64 and at 1,522 bytes
     - each copy byte for byte, among them the 1,530-byte copy of an untagged 1,522-byte frame with both tags and the strips padded to 64 bytes, no drop
     - passes, 1,116 checks short and 22,236 full (120 generated frames more on ports 0 to 3)
   * - ``tb_push_mtu_edges``
     - pushing interfaces with MTUs of 1,500, 100 and 1,496, with and without the inner tag, one with an MTU of 100 and no push, and untagged and tagged frames with IP lengths at and one above each MTU. Two pushing interfaces share the port and the inner VLAN of the arrivals of ports 0 and 1
     - an IP length equal to the MTU forwarded and one above pruned and counted in ``PRUNED_MTU``, whatever the push adds to the copy, and both interfaces that share the arrival port and VLAN pruned as arrival (Design review, finding 13)
     - passes, 1,350 checks short and 19,500 full
   * - ``tb_push_fanout_32``
     - 64-byte frames at line rate on every port, 32 pushing legs, four on each port, two with the inner tag and two without, outer TPID 0x9100, tagged frames on ports 0 to 3 and untagged ones on ports 4 to 7, so copies of 64, 68 and 72 bytes
     - every copy against the model, leg accounting, every port at the line rate of the copies it sent (the time from the first to the last copy start within 0.1 % of their wire time, plus the lookup lateness once)
     - passes, 7,450 checks short and 1,304,580 full, each port 14,800 to 14,826 copies in the full run at 696.4 to 697.7 ns mean spacing against the same wire time
   * - ``tb_push_record_queued``
     - port 3 oversubscribed eightfold, then commits that turn the push of interface 40 on and of 41 off at 12 µs, and 40 off and 42 on at 200 µs, the last one written at once behind the other (full run two more at 1,000 µs). Three entries start their legs at interfaces 40, 41 and 42, because a full queue admits the leading copies of a frame
     - every copy carries the outer part of the epoch that admitted it, the commit behind queued copies reads ``busy`` and ``draining``, staging writes during ``busy`` (``RECORD_OUTER`` and ``OUTER_TPID`` among them) are ignored, and a ``seen`` action at 800 µs requires copies of each of the three interfaces both with and without the outer tag
     - passes, 10,522 checks short and 24,403 full. Interface 42, for example, sent 43 pushed and 197 plain copies in the short run. With the legs in one order and traffic to 280 µs, an earlier form of the case sent no pushed copy of interface 42 and the ``seen`` check failed
   * - ``tb_push_tpid_queued``
     - port 3 oversubscribed with pushed copies, ``OUTER_TPID`` written 0x8100 at 10 µs and taken by a read and an unchanged commit of interface 45 at 40 µs, then 0x9100 written and taken by a commit of interface 46 at 200 µs (full run 0x88A8 again at 600 and 700 µs)
     - a write alone changes no copy, every queued copy keeps the TPID of its epoch and later ones carry the new one, an outer tag of 0x8100 in front of an inner 0x8100 tag included, and by 500 µs copies with each of the three TPIDs have left
     - passes, 7,072 checks short and 18,661 full (interface 40 sent 43, 79 and 39 copies with 0x88A8, 0x8100 and 0x9100 in the short run). ``bench_check`` plants a copy admitted before a TPID commit and sent with the new TPID, which fails, and the same commit between frames without a plant, which closes
   * - ``tb_push_record_read``
     - interface 9 committed with a push at 5 µs, ``OUTER_TPID`` staged 0x9100, then ``record_edit`` of interfaces 5 (MTU, then ``tag_out``), 7 (VLAN) and 9 (threshold): a read, one field changed by writing only its data word, and a commit (full run three more)
     - each read returns the interface's own record with bits 8:0 zero and its own outer part in ``RECORD_OUTER``, leaves ``OUTER_TPID`` as written, and the commit keeps the outer part, so interface 5 never pushes outer VID 300 (Design review, finding 10). Every copy against the model, no drop
     - passes, 4,386 checks short and 40,043 full
   * - ``tb_push_ecc``
     - the cell row errors of ``tb_ecc_errors`` (one data bit, two data bits of a quarter, a data and a check bit of two quarters, two check bits) in frames whose copies push with and without the inner tag, held by ``CONTROL.tx_reset``, with pushed traffic on ports 0 to 3
     - corrected copies unchanged, each copy with an uncorrectable row at full length with its FCS inverted, ``TX_CORRUPTED`` of ports 6 and 7 read as 2 in traffic, ``IRQ_STATUS.ecc`` set, no drop
     - passes, 5,584 checks short and 93,056 full. Its first full run failed 8 checks on drops, because the case offered ports 0 to 3 about 160 % of line rate; the traffic now keeps them near 60 %
   * - ``tb_push_tx_link_cut``
     - transmit resets at bytes 0, 14 and 700 of 1,508-byte copies on port 2 with both tags (full run also 1, 13, 60 and 700 again), and port 3's link dropped for 25 µs at bytes 14 and 800 of a 1,504-byte copy with the outer tag alone (full run also 0, 60 and 1,200), with port 3 fed by five ports
     - one cut frame without a valid FCS per port and reset, never a frame made of the rest, the reader probe sees each drop in mid-copy, the queued copies are flushed and counted (9 and 19 in the short and full runs), ``PORT_CHARGE`` 0 at the end of each drop, and the drain check with ``FREE_CELLS`` at 2,816, every charge zero and the refcount table clear
     - passes, 765 checks short and 2,010 full. Its first full run held each drop 5 µs and failed ``PORT_CHARGE`` at 24 cells, because the reader may still finish the copy after the one on the wire as room opens in the transmit FIFO, which empties in 21.5 µs at line rate
   * - ``tb_latency_idle_push``
     - the traffic of ``tb_latency_idle_port``, with the probe's copy for idle port 7 sent through an interface with ``tag_out`` and ``push`` set, so that the reader inserts the outer and the inner tag into a 72-byte copy
     - last bit in to first preamble bit out at most 2 µs, every copy against the model, and the probe's copies seen with the outer TPID 0x88A8 (a ``seen`` action, which fails when given 0x9100)
     - passes in release 1.1 (``75e4965``), 7,509 checks short and 55,403 full, largest latency 1,632.0 ns over 10 and 84 copies, the same as without the push (Specification, section Latency)

Control-plane path
~~~~~~~~~~~~~~~~~~

These tests cover the punt and inject paths of Specification, section Control-plane path, and the registers of Interface, sections Control frames and Inject. The scoreboard reads every punted frame through ``PUNT_DATA`` and compares its descriptor and every halfword with the reference model, and it matches every inject frame on the wire as the next open share of its port, whole or cut. The policer depends on the phase of its tick, which the testbench cannot see, so each port's control frames are replayed through its bucket for every phase, and a frame must end in exactly one of ``PUNT_FRAMES``, ``PUNT_POLICED`` and ``PUNT_DROPS`` with an outcome that some phase allows. ``TX_FRAMES`` of a port must equal its interfaces' ``COPIES_SENT`` plus its ``INJECT_FRAMES``. Every test ends with the drain check. The cases close on the reference model in ``bench_check``, and each test passes on the router image in its short and its full run. Before those runs a ``punt_read`` went on reading while frames were ready, so the resets and injects of the reset cases came after their traffic had ended, and the short runs of four cases failed. The causes were in the testbench and the cases, and no RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Drives
     - Checks
     - Status
   * - ``tb_punt_reports``
     - IGMPv2 and IGMPv3 reports with the Router Alert option (IHL 6) and TTL 1 on every port, tagged on ports 0 to 3 and untagged on ports 4 to 7, PIM hellos and OSPF frames to 224.0.0.5 on ports 4 to 7, every class punted on every port, a data stream to one leg per port beside them. The full run raises every bucket to burst 255 and rate 15 and fills the store
     - every frame read by polling ``PUNT_STATUS`` and compared byte for byte with its descriptor, frames of one port in arrival order, and in the short run every control frame reaches the host. The full run also sees frames policed and dropped for store room, each counted once
     - passes (short run in ``make test-top``, 9,824 checks, full run with ``+full``, 215,328 checks). The full run failed at first with 632 to 648 copies an interface dropped at enqueue, because every port took a copy of every 64 to 300-byte data frame (about 150 % of its line rate). With 64 to 96-byte data frames it punts 30 to 85 frames a port, polices 0 to 110 and drops 138 to 270 for store room
   * - ``tb_punt_classes_off``
     - one class disabled on each of ports 1 to 3, none enabled on port 0 and link-local alone on port 4, every control kind with TTL 1 on every port, reports to an installed group with TTL 64, and control frames with a bad header checksum
     - each disabled class gives its release 1.1 outcome and a report with TTL 64 is forwarded where IGMP is off, an IGMPv3 report to 224.0.0.22 on port 4 is punted with class link-local, and a bad header checksum counts ``RX_HEADER_ERROR`` on every port
     - passes (short run in ``make test-top``, 1,794 checks, full run with ``+full``, 4,794 checks)
   * - ``tb_punt_all_ports``
     - a 64-byte IGMPv3 report ending in the same receive cycle on all eight ports, its last word alone in quarter 3 of row 1, with the engine idle, then 16 µs for the engine and the host (Design review, finding 33)
     - every byte read equals the byte received, so no row is read before its last quarter is stored
     - passes (short run in ``make test-top``, 1,104 checks, full run with ``+full``, 3,608 checks)
   * - ``tb_punt_flood``
     - port 0 floods 64 to 1,518-byte link-local and IGMP frames at line rate while ports 1 to 7 send one-cell reports every 20 µs within their buckets, then bursts on ports 1 to 7 while the host reads nothing from 220 to 420 µs, then a drain of the store (findings 35 and 40)
     - every report of ports 1 to 7 reaches the host during the flood, every flood frame counts once in ``PUNT_FRAMES``, ``PUNT_POLICED`` or ``PUNT_DROPS``, the cells taken from port 0 stay within its burst plus its rate times the time, the full store drops frames in ``PUNT_DROPS``, and the drain reads every frame in hand-off order per port
     - passes (short run in ``make test-top``, 1,408 checks, full run with ``+full``, 2,184 checks). Its pause without reads first ran as reads, because the reader of 200 µs went on while frames were ready and stopped at 1,135 µs
   * - ``tb_punt_ecc``
     - 700-byte link-local frames on port 3, two data bits flipped in quarter 0 of row 1 of the second frame and one bit in quarter 1 of the fourth, while they are received
     - the second frame reaches the host whole with its two bits changed and ``uncorrectable`` set, the fourth corrected, ``BUFFER_UNCORRECTABLE`` and ``BUFFER_CORRECTED`` one each
     - passes (short run in ``make test-top``, 510 checks, full run with ``+full``, 510 checks). It failed at first with the two flips in the marker bytes, so the second bit found no row, and with the flips on the first and third frames
   * - ``tb_inject_ports``
     - inject frames of 60 and 1,526 bytes to port 3 alone and to all eight ports, each sent again from the buffer to the other mask, while 64-byte frames with a leg to every port keep every queue full (finding 38)
     - every inject frame leaves whole between two copies, every copy around it against the model, ``busy`` clears although no queue empties, ``TX_FRAMES`` equals copies plus inject frames on each port
     - passes (short run in ``make test-top``, 49,527 checks, full run with ``+full``, 281,927 checks)
   * - ``tb_inject_drops``
     - port 5 with its link down in every mask, and port 6's link dropped and raised again with a full queue just before a send
     - port 5 drops every share with ``INJECT_DROPS`` and its ``dropped`` bit, port 6 sends or drops, never both, and the other ports send the frame
     - passes (short run in ``make test-top``, 11,470 checks, full run with ``+full``, 65,233 checks)
   * - ``tb_inject_cut``
     - on port 2, which carries no copies, a transmit reset when the wire shows byte 100 of a 1,526-byte inject frame, and a link drop at byte 100 of the next, while the other ports forward traffic
     - the first frame leaves cut without a valid FCS, counts in ``INJECT_FRAMES`` and ``TX_ABORTED`` and sets ``aborted``, and the second leaves whole
     - passes (short run in ``make test-top``, 18,876 checks, full run with ``+full``, 183,763 checks). It failed at first with 83 to 85 copies an interface dropped at enqueue against ``expect no_drops``, with or without the injects, because every port took copies of all eight streams at gaps of 100 bytes
   * - ``tb_record_commit_inject``
     - the timed commit of ``tb_record_commit_wait`` with an 80-byte query injected on port 3 before the first commit and a second one while the timed commit drains. The full run repeats it from ports 4 to 6 to port 7 with drift (findings 34 and 38)
     - ``busy`` of the timed commit clears within 250 µs of its command write, and the second query leaves no earlier than 2 µs before ``busy`` was seen clear, so it entered no FIFO during the drain
     - passes (short run in ``make test-top``, 5,331 checks, full run with ``+full``, 10,229 checks)
   * - ``tb_latency_idle_punt``
     - the case of ``tb_latency_idle_port`` while ports 5 and 6 send 1,518-byte link-local frames between their load frames, every one punted, and the host discards each after its first halfwords, so the engine copies without a pause
     - last bit in to first preamble bit out at idle port 7 within the 1,926.3 ns of Specification, section Latency (1,927 ns in the case file)
     - passes (short run in ``make test-top``, 47,305 checks, full run with ``+full``, 168,739 checks)
   * - ``tb_reset_core_punt``
     - a core reset of 10 µs while control frames are punted and read on every port and an inject of 300 bytes to all eight ports is in progress, then the tables and punt settings written again, then reports and an inject
     - every control-plane register at its reset value after ``core_ready``, ``PUNT_STATUS`` and ``INJECT_STATUS`` 0, ``STATUS.inject_aborted`` set, an access to each new register in the first cycle after ``core_ready`` executed once, reports and inject work again, the chains of the engine back on the free list
     - passes (short run in ``make test-top``, 21,456 checks, full run with ``+full``, 123,233 checks). With its reset in traffic it failed at first on ``RX_GOOD[3]`` one low, a 566-byte frame that began 1.1 µs before port 3 was enabled again and that the scoreboard required
   * - ``tb_reset_host_punt``
     - a host reset with the bus idle while control frames are punted, frames wait in the store and an inject to all eight ports is in progress
     - the inject ends with no port dropped, every control-plane register keeps what the host wrote, and every frame that waited in the store is read after the reset
     - passes (short run in ``make test-top``, 22,311 checks, full run with ``+full``, 120,495 checks). With its reset in traffic it failed at first on ``INJECT_STATUS.busy`` read before the inject had ended
   * - ``tb_reset_sram_punt``
     - an SRAM reset of 5 µs while control frames are punted on every port and an inject is in progress
     - every control frame is punted or policed as without the reset while data frames in the hold may miss, and the inject drops no port
     - passes (short run in ``make test-top``, 22,344 checks, full run with ``+full``, 121,205 checks)
   * - ``tb_reset_rx_punt``
     - receive resets of port 2 at byte 400 of 1,518-byte link-local frames while the other ports punt reports and an inject is in progress
     - each cut frame counts once in ``RX_ABORTED`` and never reaches the host, every frame handed off before it is read whole, the inject drops no port
     - passes (short run in ``make test-top``, 10,605 checks, full run with ``+full``, 84,519 checks). It failed at first because its first punt read ran until 934 µs, after port 2 had sent its last frame
   * - ``tb_reset_tx_inject``
     - a transmit reset of 5 µs during an inject of 1,000 bytes to all eight ports while copies leave every port and control frames are punted, then a second inject (finding 44)
     - each share dropped or cut, never whole after a cut and never counted twice, an inject frame lost whole with a FIFO counted in ``INJECT_FRAMES``, the punt path unaffected, the second inject drops no port
     - passes (short run in ``make test-top``, 28,778 checks, full run with ``+full``, 108,277 checks). The reset cuts the move of port 0 (``INJECT_STATUS`` 0x0202). It failed at first on ports 1 to 7 dropped during the reset, because the scoreboard took the allowed drops from the send instead of its ``inject_check``

Host port and PHY management
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Drives
     - Checks
     - Status
   * - ``tb_mdio``
     - clause 22 reads and writes through ``MDIO_COMMAND`` and ``MDIO_DATA`` on both sides, to PHYs that answer 300 ns or 2 ns after MDC rises and to addresses where none answers, one read on both sides at once, a command field write without ``start``
     - the slave model checks every bit of each frame (preamble, start, operation, addresses, turnaround, data) and who drives it, each read returns the slave's register, ``no_response`` and 0xFFFF for an absent PHY, ``busy`` set in a read that ends within 2,580 core cycles (28.667 µs) of the beginning of the start command's write and clear in one that begins 2,580 cycles after that write ended, writes while busy ignored, ``IRQ_STATUS.mdio_done``, MDC 222.2 ns high and low (2.25 MHz)
     - passes (short run, 3,469 checks, and full run with ``+full``, 15,853 checks). With a single frame on a side, busy reads 1 in a read that ends 28.560 µs after the write began and 0 in one that begins 28.747 µs after it ended. The check fails on every frame when its frame length is one MDC period shorter (2,540 cycles), on the 7 frames started on one side when it is one MDC period longer, and on every frame of a copy of ``host_mdio`` whose ``busy`` clears one MDC period late
   * - ``tb_entry_read``
     - entries installed by the commit path and read back with ``ENTRY_COMMAND`` 2, among them entries with one and two SECDED errors, reads held and cut by SRAM-domain resets
     - all six staged words, ``corrected``, ``uncorrectable``, ``ENTRY_BUCKET``, ``IRQ_STATUS.entry_done`` and ``ecc`` against the SRAM image, a command and a staging write ignored while busy, a cut read started again from word 0, ``SRAM_CORRECTED``
     - passes (short run in ``make test``, full run in ``make test-top-full``)

Resets
~~~~~~

Each reset test holds one domain in reset in the middle of full traffic and then makes an access in the first cycle after the reset ends: a host access for the core and host domains, a lookup request for the SRAM domain, a copy's first word for the transmit domain and an SFD for a receive domain.

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Drives
     - Checks
     - Status
   * - ``tb_reset_core``
     - ``CONTROL.core_reset`` for 10 µs in mid-traffic
     - frames on the wire end with an inverted FCS and no unpredicted frame leaves, host accesses are refused with 0xDEAD and ``STATUS.refused``, tables and counters read 0 after ``core_ready``, the first access after ``core_ready`` is executed once, traffic resumes after the tables are written again, drain check
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_reset_sram``
     - ``CONTROL.sram_reset`` for 5 µs in mid-traffic, and an entry command written during it
     - lookups outstanding at the reset count ``LOOKUP_MISS`` and release their chains, a frame that ends during the hold is taken either as such a miss or as forwarded after the release (new lookups wait for the release, and the scoreboard accepts both outcomes near the hold), the entry command runs after the release, lookups after the release read normally, drain check. The hold is too short to fill a receive FIFO, so the ``RX_OVERFLOW`` drops of a long hold are left to ``tb_reset_sram_overflow``
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_reset_tx``
     - ``CONTROL.tx_reset`` for 5 µs in mid-traffic
     - every frame on the wire is cut without a valid FCS, no rest of a copy leaves as a frame, ``TX_ABORTED`` counts the copies being written, queues fill to their limit and no further, each port's first frame after the release is a whole copy
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_reset_rx``
     - ``CONTROL.rx_reset`` of each port in turn in the middle of a frame
     - ``RX_ABORTED`` counts the partial frame, its cells return, the other ports are unaffected, and the frames near the release may be received or lost
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_reset_rx_sfd``
     - ``CONTROL.rx_reset`` of one port at a time, held in the gap before a frame whose SFD the testbench holds back and places on a chosen receive cycle, counted from the release edge of Specification, section Resets (the first ``rx_clk`` edge at which the receive MAC is out of reset, three edges after ``rx_reset`` falls, because the receive FIFO holds its write side until then): at the release edge with RX_DV low before it, the same with the preamble running across the release, one to three cycles later, and the last cycle before the release edge
     - the SFD reaches the MAC on the cycle asked for, a frame whose SFD is at the release edge or later is received, counted and forwarded, a frame whose SFD came before the release edge is ignored uncounted, no drop, drain check
     - passes (short run in ``make test``, 1,917 checks). It failed on ``4728ccf``, where the MAC waited for RX_DV low after a reset, and it fails on a copy with the MAC's receive reset removed and on a copy of the testbench that cannot place an SFD before the release
   * - ``tb_reset_rx_cut``
     - ``CONTROL.rx_reset`` set in mid-frame on ports 2 and 5 in one write, on ports 1 and 6 staggered (bytes 200 and 900 of one frame time), and on ports 1, 2, 5 and 6 in one write at byte 76, the first byte at which a cut frame must be counted. These ports send 1,500-byte frames with 300-byte gaps on one drift, so their frames stay in step, while ports 0, 3, 4 and 7 send 64 to 1,500 bytes. Each port is released when its cut frame has ended. The full run adds cuts at byte 1,380, four staggered cuts from byte 76 to 1,300 and two more writes of two and four ports
     - the testbench reads the frame and byte on the pins of every port just before each write, and each cut frame counts once in ``RX_ABORTED``, leaves no copy and returns its cells, every other frame is forwarded, every frame has exactly one outcome (``expect exact``), ``PORT_STATUS.rx_in_reset`` follows the hold, each release comes at most 1 µs after its cut frame ended and before the next burst, no lifetime probe fault, drain check with the probes' scan of every cell
     - passes (short run in ``make test-top`` on ``f8c44a3``, 1,536 checks, full run by hand with ``+full``, 10,970 checks). The first full run cut port 2 at byte 1,200 and then waited for byte 100 of port 6, which came in the next frame, so port 2 was released after its next burst had begun and the release check failed. Cuts at byte 40 fail the byte check on both ports, and an ``rx_reset`` at byte 40 added to the case leaves its frame aborted or lost and fails ``expect exact``. The scoreboard's outcome fails the ``bench_check`` plants of a cut frame forwarded, dropped without ``RX_ABORTED`` and counted there twice
   * - ``tb_rx_clock_cut``
     - the same traffic with the receive clocks of ports 2 and 5 stopped together at byte 400, of ports 1 and 6 staggered at bytes 300 and 500, and of all four at byte 68, the first byte at which a frame cut by a lost clock must be counted. The ports of one stop keep their clocks stopped for the same time (3 or 5 µs), so they stay in step. The full run adds stops at byte 1,490, four staggered stops and two more stops of four ports
     - each cut frame counts once in ``RX_ABORTED``, leaves no copy and returns its cells, ``PORT_STATUS.rx_clock`` reads 0 and ``rx_in_reset`` 1 for every stopped port 1.3 µs after the last stop and before the first clock returns, ``IRQ_STATUS.rx_clock_lost`` is set, both read back 1 µs after the last clock returned, copies for a port whose clock is lost may be flushed or dropped, the other ports lose none, every frame has exactly one outcome, no lifetime probe fault, drain check
     - passes (short run in ``make test-top`` on ``f8c44a3``, 1,583 checks, full run by hand with ``+full``, 12,979 checks). Its first short run held the staggered stop for 3 µs, less than the 1.6 µs spread, 1.3 µs and the status reads, and the check that every loss is read before the first clock returns failed. Stops of 1 µs fail the ``PORT_STATUS`` reads at 1.3 µs on both ports and that check. It fails the same three ``bench_check`` plants as ``tb_reset_rx_cut``
   * - ``tb_reset_sram_overflow``
     - ``CONTROL.sram_reset`` held for 30 µs from 1 µs into 64-byte traffic at line rate on every port, the burst ending just before the release, then frames with 300-byte gaps on every port. The full run adds a second burst with a 60 µs hold. The hold is derived below
     - a frame that ends within 1 µs of the reset may miss, and only a frame that ends from then to 5 µs after the release may be dropped by a full receive FIFO. Such a frame must count in ``RX_OVERFLOW`` alone, so ``RX_OVERFLOW`` equals the frames of the port that left no copy, every frame has exactly one outcome, the rise of ``RX_OVERFLOW`` since the read after the previous hold, read 40 µs after the release, lies between N − 34 and N − 31 for the N frames that ended on the port during the hold, no damaged or second copy leaves, every frame after the release is forwarded, no lifetime probe fault, drain check
     - passes (short run in ``make test-top`` on ``0303751``, 4,762 checks, full run by hand with ``+full``, 15,167 checks). In the short run every port drops 10 or 11 frames of the 43 that end in the hold, and ``RX_OVERFLOW`` rises by the same number. The full run drops 65 to 67 frames a port over both holds, 55 or 56 of the 87 of the second hold, and ``RX_OVERFLOW`` counts every one. Before the receive MAC owed a status word to each frame that found its FIFO full (Specification, section Receive FIFO words), the FIFO took a status word only while it was not full, so every frame after the first three overflowed ones was lost uncounted. ``RX_OVERFLOW`` then read 3 in the short run (4,746 checks pass and 16 fail, on ``f8c44a3`` and again with the check of ``0303751`` on a copy with the old ``mac_rx``) and 6 in the full run (15,231 pass and 24 fail). With the fix the first full run failed the bound of the second hold on every port (15,159 pass and 8 fail), because the check compared the counter, which still held the 10 or 11 of the first hold, with the frames of the second hold alone. It now takes the rise since the read after the previous hold. The full-FIFO outcome fails the ``bench_check`` plants of a dropped frame without ``RX_OVERFLOW`` and of one counted there and forwarded
   * - ``tb_reset_host``
     - ``host_reset_n`` in mid-traffic, once idle and once during a core access, with a domain held through ``CONTROL``. A receive domain's hold starts in a gap between frames, so that no frame is cut
     - no frame lost, ``CONTROL`` reads 0 and the held domain is released, ``STATUS.core_reset_seen`` set, the first core access after ``core_ready`` is executed once
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_host_reset_stopped``
     - ``host_reset_n`` low for 2 µs with ``host_clk`` stopped and IRQ_N low from ``phy_irq_n[0]``, once between accesses, 17 ns after the clock stopped, and once in the wait of a ``COUNTER_LOW`` read, half a cycle after the clock stopped at a rising edge. The board drives AD with 0x0000, 0xFFFF and 0x5AA5 during the reset
     - WAIT_N and IRQ_N high and AD released at the pins from 1 ps after the fall to the end of the reset, sampled every nanosecond and at every pin change, no ``host_clk`` edge in the reset, the cut read ends and ``core_ready`` returns (testbench README, section Host reset at the pins)
     - passes, 18 checks in the short and the full run (by hand with ``+test`` and ``+full``). Before WAIT_N, IRQ_N and AD took the host reset in their I/O cells it failed 4 of 18: IRQ_N low in all 2,000 samples of both resets, WAIT_N low in all 2,000 of the read and AD driven (0xDEAD against 0x0000) in 1,200, each from 0.001 ns after the fall
   * - ``tb_host_reset_running``
     - the same two resets with ``host_clk`` running at 50 MHz, each falling 7 ns after a rising edge
     - the same pins, and at least 99 ``host_clk`` edges in the reset
     - passes, 18 checks in the short and the full run (by hand). Before the same change it failed 4 of 18, with IRQ_N low, and in the read WAIT_N low and AD driven, for the 13 samples up to the next rising edge
   * - ``tb_host_reset_first_access``
     - ``host_reset_n`` low for 0.1 to 1 µs and raised at six phases of a ``host_clk`` cycle (full run every whole nanosecond), at least 1 ns from either edge, with ``host_clk`` running and with it stopped through the reset, at 50 and 17 MHz. Each reset is followed by one access whose address cycle ends at E3, the third rising edge after the release: a read of ``STATUS``, ``VERSION`` or ``ID``, or a write of a receive hold to ``CONTROL``, read back at once
     - the access is placed at E3, ``STATUS`` reads 0x002E or 0x002F (both lock bits and ``sram_ready`` live, ``core_reset_seen`` set), ``VERSION`` 0x0102, ``ID`` 0x4D52, ``CONTROL`` reads back the value written and ``PORT_STATUS.rx_in_reset`` shows the hold, ``STATUS`` reads 0x002F at E34, 32 cycles after the reset ended (testbench README, section First access after a host reset)
     - passes on the RTL of ``00ca045`` and in the release run on ``2ed85f2``, 411 checks in 96 resets in the short run (in ``make test-top``) and 2,485 in 584 resets in the full run (by hand with ``+full``, 35 s, and in ``make test-top-full`` of the release), and with ``+host_mhz=33`` and ``+host_mhz=10``. With ``host_bus.sv`` of ``787ff67``, whose PLL lock and SRAM reset synchronizer took the host reset, the first ``STATUS`` read gave 0x0020 in every reset that made it, at both rates and with the clock running or stopped: 24 of 411 checks failed in the short run and 146 of 2,485 in the full run. ``+first_edge=2`` puts the access at E2, where it is ignored, and fails 216 of 411 (every placement, first access and receive hold check). On a copy whose ``host_bus`` waits 40 cycles instead of 2 for its synchronizers after the reset, the read at E34 fails in all 96 resets
   * - ``tb_host_core_reset``
     - host reads and writes during a core reset and in each of the first cycles after ``core_ready`` rises, after an odd and after an even number of earlier accesses
     - every access is refused without effect or executed exactly once, no read returns stale data, no access waits for ever
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_pll_unlock``
     - LOCK of the upper-left PLL model taken away for 10 µs in mid-traffic, then LOCK of the upper-right one, each during a ``COUNTER_LOW`` read that waits for the core and followed by host accesses from the first cycles after ``core_ready``. The model stops its outputs while LOCK is low. Just before each loss an MDIO read is started on both sides, side 1 one MDC period after side 0, and LOCK is taken 100 ns after an MDC rise of side 1, so that both MDCs are high and both MDIO pins are driven when the clocks stop
     - ``STATUS.core_pll_locked`` or ``tx_pll_locked`` reads 0 and ``core_ready`` 0 while the lock is lost, and ``sram_ready`` 0 for the upper-left PLL, the stopped clocks show no edge and the others run, every PHY reset is asserted, both MDC pins stay low and neither MDIO pin is driven by the router (the enable at its pad buffer is off, and the pin reads high through its pull-up while no slave drives it), sampled every nanosecond and at every pin change from the reference edge at which LOCK falls until it returns, the waiting read ends with 0xDEAD within its wait bound, core accesses are refused with 0xDEAD and ``STATUS.refused`` without wait through the hold, no unpredicted frame leaves, tables and counters read 0 after ``core_ready``, the first access after it is executed once, traffic resumes after the tables are written again, drain check
     - passes (short run in ``make test-top`` on ``e38fb1b``, 13,770 checks, and full run by hand with ``+full``, 64,930 checks). The MDIO reads move each loss later in the traffic, so the checks of the frames cut by it differ from the 13,836 of ``4aa7bb0``, and the pin watch adds 9 checks per loss. The reset copies of the core units are set without a clock edge, the MDC, MDIO and PHY reset pins are cleared from ``core_reset`` while the core clock is stopped, and the transmit MAC's pin registers are cleared on ``tx_reset`` without an edge (Clocks and resets, section Resets). The short run fails on a copy whose output registers have ``RST`` tied low in ``output_register`` (MDC high on both sides in both losses, and the PHY resets released in the upper-left loss) and on a copy whose MDIO release register has ``PD`` tied low in ``bidir_register`` (MDIO driven by the router and its pin low on both sides in both losses). In the upper-right losses the core clock keeps running, and by the RTL the core reset clears MDC and the enable at the second core edge, so those failures come from the first 22 ns of the loss (read from the RTL, not measured). On ``4728ccf`` the full run stopped at 523.5 µs, when the core clock returned after the upper-left PLL's 40 µs loss and ``host_registers`` served a request toggle that the host had already refused, and on ``e38fb1b`` it passes
   * - ``tb_core_reset_lookup``
     - a core reset while a lookup is in flight, swept over every word of the lookup and over the crossings
     - no response word from before the reset reaches the core, ``LOOKUP_DISCARDED`` stays 0, the first frames after the reset hit
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_sram_reset_commit``
     - an SRAM-domain reset at each of the seven writes of an entry commit and at its turnaround edges, replacing group A by group B
     - a read of the bucket never shows a valid word 1 over words of two entries, ``ENTRY_STATUS.interrupted`` set, frames of A and B hit whole or miss, the repeated commit makes B hit
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_tx_reset_mid_copy``
     - a transmit reset at bytes 0, 1, 60 and 700 of a 1,500-byte copy
     - the wire shows one cut frame without a valid FCS and no frame made of the rest, the reader's next copy leaves whole
     - passes (short run in ``make test``, full run in ``make test-top-full``)
   * - ``tb_lifetime_cases``
     - each case of Cell lifetime, section Test Cases, as its own test, ``tb_lifetime_case_01`` to ``tb_lifetime_case_16`` in the order of that list (below)
     - the outcome stated there through the cell lifetime probes, the registers and the wire, the drain check with the refcount table read and every cell on the free list exactly once
     - passes, all sixteen (short runs in ``make test``, full runs one by one with ``+full``)

The hold of ``tb_reset_sram_overflow`` is derived from the receive FIFO and the line rate. A 64-byte frame takes 84 byte times on the wire with its preamble, SFD and 12 bytes of gap, 672 ns at 125 MHz. The FIFO stores it as 15 data words (the FCS is held back) and one status word, 16 of its 512 words. While lookups wait, each parser holds one frame, and the FIFO holds 31 more under the RTL's room rule, which keeps two places free, or 32 with the one place for the status word that Specification, section Receive MAC, keeps. A port therefore holds 32 or 33 frames, and its FIFO is full 21.5 to 22.2 µs into the hold. A hold of 30 µs from 1 µs, with the burst of 44 frames ending at 29.6 µs, has 43 frames end during the hold, so every port must drop 10 or 11 frames. The bound on ``RX_OVERFLOW`` adds one frame at each edge to the 32 or 33 held: a frame that ends just after the reset may have had its lookup granted and miss instead, and one that ends just after the release may still find its FIFO full, which gives N − 34 to N − 31. The held frames of the eight ports, 8 × 33, leave at one lookup per 7.6 core cycles, 22.3 µs, and each parser counts a drop only when it reaches the status word, so the counter is read 40 µs after the release. In the short run the first frame is dropped 21.9 µs into the hold.

Cell lifetime cases
~~~~~~~~~~~~~~~~~~~

Most events of the cell lifetime protocol cannot be seen at the pins or in the registers, so the router image of the testbench carries probes (``tb/top/lifetime_probe.sv``), bound into ``refcount_manager``, ``egress`` and each ``egress_reader``. They read RTL signals only and drive nothing. Every ALLOC pop, free list push, ADMIT retirement, RELEASE in MOD with the count that it read, chain end, walker take, word taken by a reader, RELEASE raised and granted, packet mark and link change is reported to the testbench. The testbench keeps its own record of every cell (free or taken) and of the copies that every head still holds. After the drain the probe reads all 2,816 entries of the refcount table and the free list level.

In a test whose case file says ``probe``, each of these is a failure:

==================  ============================================================================================
Fault               Meaning
==================  ============================================================================================
underflow           a RELEASE in MOD finds a count below its amount
count_mismatch      the count that a RELEASE reads differs from the copies that its head still holds, or a chain
                    ends by RELEASE while copies are held
release_unadmitted  a RELEASE of a head whose ADMIT has not retired
early_take          a reader takes a word whose ADMIT has not retired, or whose copies are all released
admit_total         the ADMIT total differs from the copies that the queues took for the packet
admit_twice         an ADMIT of a head that still holds copies
pop_not_free        ALLOC takes a cell that is not on the free list
push_twice          the walker pushes a cell that is already on the free list
read_collision      a refcount read that met a write of its head at the same edge is used
link_meet           the walker's link read and an ALLOC link write address one cell in one cycle
port_a_meet         a reader's link read and an ALLOC link write share port A in one cycle
queue_overflow      a chain is pushed onto a full reclaim queue
walk_order          the walker takes a released chain while an unadmitted chain waits
write_while_down    a queue takes a word after the first cycle of its flush
table_nonzero       a refcount entry is not zero after the drain
cells_not_free      after the drain the free level or the record of cells is not all 2,816 cells
==================  ============================================================================================

A probe count that a case needs is bounded with ``expect probe`` (README of the top-level testbench), so a case whose event is not reached fails. ``make test-top-probes`` plants one RTL fault at a time in a copy of the tree and requires that the named case fails with the named fault. It runs outside CI, because every fault needs its own build of the image. Its last run caught all eight faults in 25 min 31 s with three build jobs:

=====================  ==============================================================  ======  ====================
Planted fault          Change                                                          Case    Probe fault
=====================  ==============================================================  ======  ====================
visible_when_taken     queue words visible when written                                1       early_take
no_write_bypass        no WR bypass in MOD                                             3       count_mismatch
no_retired_bypass      no RET bypass in MOD                                            4       read_collision
admit_one_more         ADMIT writes one copy more than the total                       7       admit_total
zero_not_written       a count that reaches zero is not written                        15      table_nonzero
walker_one_more        the walker pushes one cell past the end of a chain              12      push_twice
no_reclaim_credit      requests granted without reclaim queue room                     13      queue_overflow
released_first         a released chain taken while an unadmitted one waits            13      walk_order
early_flush            queue words visible when written                                2       underflow
=====================  ==============================================================  ======  ====================

Three rows of the same script plant faults of the outer-tag push, each caught by its push test, and were run alone with ``tb/top/probe_mutants.sh transmit_gap_13_pushed tpid_other_epoch readback_outer_kept`` on ``d53d45a``:

==========================  ==================================================================  ==========================  ===========================================================
Planted fault               Change                                                              Test                        Failure
==========================  ==================================================================  ==========================  ===========================================================
``transmit_gap_13_pushed``  a transmit MAC that waits 13 bytes between frames                   ``tb_line_rate_full``       port 0 at 1.4706 M copies/s against at least 1.4866 M/s
``tpid_other_epoch``        the reader takes the outer TPID of the other epoch                  ``tb_push_tpid_queued``     a copy on port 3 that matches no predicted copy at byte 12
``readback_outer_kept``     a record read leaves ``RECORD_OUTER`` as staged                     ``tb_push_record_read``     ``RECORD_OUTER`` of interface 5 reads 0x912C, interface 9's
==========================  ==================================================================  ==========================  ===========================================================

The same script plants ``transmit_gap_13``, a transmit MAC that waits 13 bytes between frames instead of 12, which ``tb_burst_storm`` must fail as below line rate. ``early_flush`` is the fault of the Murphi counterexample of case 2 (refcount_pipeline_early). Case 1 sees it as ``early_take`` on every frame, and case 2 must also see the flush of a word that became visible before its ADMIT, as ``underflow``. The two new rows were run alone with ``tb/top/probe_mutants.sh early_flush transmit_gap_13``, and both were caught: case 2 reported 10 ``underflow`` and 10 ``release_unadmitted`` faults besides 599 ``early_take``, and ``tb_burst_storm`` a mean start spacing of 712.0 ns on port 0 against the 708.6 ns allowed. The other eight rows were not run again.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Case
     - Drives
     - Checks and limits
   * - 1
     - single-copy frames to idle port 5
     - ``early_take``, every word taken
   * - 2
     - 64-byte frames with 32 legs, 15,808 ns apart, port 3 taking eight copies in the first group and one in each later group, port 3's link dropped 520 to 778 ns after each frame end in 3 ns steps (full run 500 to 800 ns in 1 ns steps)
     - at least one drop in each of the cycles 1 to 9 after port 3's first word, in which its words wait for their ADMIT, ``write_while_down``, ``early_take`` for every flushed word, ``underflow``, ``ENQUEUE_DROPS`` of interfaces 8 and 24 and ``COPIES_FLUSHED`` of interface 0 at least 1. The cycle of the drop is seen by the probes only
   * - 3
     - two-cell frames with a copy on ports 4 and 5, idle and then beside 1518-byte copies on six other ports
     - RELEASEs through the WR bypass and two raised in one cycle, ``count_mismatch``. On idle ports the record slots start the two readers one cycle apart, so their RELEASEs come in successive cycles, and same-cycle RELEASEs need the load on the read port
   * - 4
     - the frames of case 3, 65 to 128 bytes, beside 1518-byte copies on six other ports
     - a RELEASE through the RET bypass, ``read_collision``, ``count_mismatch``
   * - 5
     - one-cell frames with three copies on ports 4 and 5, then on ports 4, 5 and 6
     - three RELEASEs of one head granted in successive cycles. A reader raises its next RELEASE only after reading its next copy, so this needs three readers
   * - 6
     - ``CONTROL.tx_reset`` held, every queue filled to 320 cells with single-copy chains, then 1518-byte frames on every port and two-cell frames with a bad FCS, then the release
     - the free list reaches its floor of 64 cells (2,816 − 8 × 320 − 8 × 24), every copy against the model. The old head is never taken again while its tail is walked, because the 64 cells ahead of it in the free list outlast a 24-cell walk. The probes count such a reuse (``head_reuse``), and it stays 0
   * - 7
     - 312 cells queued for port 5, then a three-cell frame with four copies for port 5 and two for port 6
     - ``admit_total``, ``PORT_CHARGE[5]`` 318, ``ENQUEUE_DROPS`` 0, 0, 1 and 1 for the four interfaces of port 5, leg accounting
   * - 8
     - frames whose legs the TTL rule prunes, frames whose copies all go to port 6 while its link is down, then frames with a copy on every port
     - every ADMIT of zero ends its chain in WR, every reader then takes each word
   * - 9
     - back-to-back one-group frames on ports 0 and 1, and frames whose slots give port 4 two words
     - copy order by the scoreboard, at least ten packets with two words for one port
   * - 10
     - 1500-byte frames with a two-copy word for port 4 and a copy for port 5, port 4's link dropped at six delays after the frame end
     - the link drops at least once in each copy of the word, every copy against the model, ``count_mismatch``, ``COPIES_FLUSHED`` of interface 1 from 1 to 6
   * - 11
     - ``CONTROL.tx_reset`` held, six words of four copies for port 4, then port 4's link dropped
     - six RELEASEs of four copies, ``underflow``, ``COPIES_FLUSHED`` 6 for interfaces 0 and 3
   * - 12
     - frames with a bad FCS of 1 to 24 cells, truncated frames, a frame cut by a stopped receive clock, seven lookup misses in a row and between hits, good frames of one and two cells
     - an ABORT of every cell count from 1 to 24, seven misses. An ABORT for want of a free cell is not reached, for the reason of case 6
   * - 13
     - ``CONTROL.tx_reset`` held, queues of ports 4 to 7 filled with runs of one 24-cell and six one-cell chains, their links dropped together while ports 0 to 3 send frames with a bad FCS
     - the released queue reaches 14 to 16 chains, requests held for want of room, unadmitted chains walked first while released ones wait, ``queue_overflow``, ``walk_order``, twenty 24-cell chains walked
   * - 14
     - 1518-byte frames on port 0 at line rate while 24-cell chains of copies and aborted frames are walked
     - at least ten cycles with a walker link read beside an ALLOC link write, an ALLOC in a cycle of a walker push, ``link_meet``, ``push_twice``, ``pop_not_free``
   * - 15
     - mixed traffic with 1 to 32 legs, errors, unknown groups, drops and a link drop
     - ``table_nonzero``, ``cells_not_free``
   * - 16
     - ``CONTROL.tx_reset`` held, 65 five-cell copies for port 5
     - ``PORT_CHARGE[5]`` 320, ``ENQUEUE_DROPS`` 1

The short runs of the sixteen tests pass in ``make test``, and their full runs pass with ``+full``, three side by side in 300 s, the longest being case 15 (5 ms of traffic in 220 s). They have not yet been run through ``make test-top-full``. Some figures from the short runs:

=====  ====================================================================================================
Case   Probe counts
=====  ====================================================================================================
2      33 drops with port 3's words waiting for their ADMIT, two to six in each of the cycles 1 to 9 after
       its first word (full run 103, and 11 or 12 in each cycle)
3      20 pairs of RELEASEs raised in one cycle, 136 RELEASEs through the WR bypass
4      2 RELEASEs through the RET bypass
5      6 runs of three RELEASEs of one head in successive cycles
6      lowest free list level 64, no head taken again while its tail was walked
13     released queue at 16 chains, 394 cycles of requests held for room, 40 walker takes of an unadmitted
       chain while a released one waited
14     21 cycles of a walker link read beside an ALLOC link write, 28 ALLOCs in a cycle of a walker push
=====  ====================================================================================================

Case 2 was run with the host clock at 45, 48, 49 and 50 MHz and with the traffic held back 0, 88 and 176 ns (``+start_ns``), and each of the twelve runs hit every one of the nine cycles two to six times. The earlier sweep, in 4 ns steps with the frames 15,776 ns apart, reached only cycles 3 and 5 at 45 MHz and cycles 3 to 6 at 48 MHz, and it failed 4 of the 12 runs (45 MHz at 0 and 176 ns, 48 MHz at 0 ns, 49 MHz at 176 ns). At 45 MHz a host cycle is exactly two core cycles, and the frame end moved by only 0.16 core cycles from one frame to the next, so the fan-out's five-cycle frame kept the first word on one parity for the whole sweep.

Two behaviours of the RTL were seen that no case fails on. A word that the admission took in the last cycle before the flush began is written in the first flushing cycle and then flushed, which Cell lifetime counts as a word already taken, so ``write_while_down`` allows exactly that cycle. When the link drops while the reader sends the first copy of a two-copy word, the reader releases that copy with one RELEASE and the copy not yet started with another, while Cell lifetime, section Egress, gives one RELEASE for both. The counts and the flushed copies are the same either way, and case 10 checks only that each copy is released once.


Unit tests
----------

Each unit has a bench of its own under ``tb/unit/``, run by ``make unit-<name>`` and by ``make test``. A bench prints its progress and ends with ``N passed, N failed``, and its target fails unless it ends with 0 failed. Every bench passed in the ``make test`` step of release 1.1. The check counts are those of the ``make test`` run of ``4aa7bb0`` where a row names no other run.

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Runs
     - Checks
     - Status
   * - ``unit-common``
     - ``async_fifo`` with both forms of the write ready (``READY_REGISTER`` 0 and 1)
     - fill to the depth with the reader stopped, drain in order, random traffic with back-pressure, a reset of one side empties both
     - passes, 11 checks for each form
   * - ``unit-mac``
     - both MACs with directed and random frames, underruns, overflows, a receive FIFO held full for 320 frames and frames that arrive while its owed words drain, resets of either side in mid-frame, and the receive reset released with the SFD before, at and after the release edge
     - every received word and status against the frame sent, every transmitted frame and gap at the pins, cut frames end without a valid FCS, no word shown before its frame, every frame dropped by the full FIFO comes as exactly one owed overflow word in its place
     - passes, 545,137 checks on seed 1
   * - ``unit-ingress``
     - one parser with directed and random frames, back-pressure, an empty free list in mid-frame and at a frame's first cell, a disabled port, a lost port and a FIFO reset in mid-frame, 64-byte frames at full rate, a runt storm and the shortest events
     - every request, abort, counter event and stored row against the bench's model, 19 cycles per 64-byte frame, one cycle per status word without data, ``word_ready`` from a register
     - passes, 95,158 checks
   * - ``unit-lookup``
     - the lookup unit and a cycle-accurate SRAM model: table writes and reads, colliding keys, entry read-back with SECDED errors, 4,000 random lookups with back-pressure, every port requesting at once, commits under traffic, SRAM and core resets in mid-traffic
     - every outcome against the bench's model, 6.000 core cycles per lookup, round-robin grants, a lookup in the first cycle after an SRAM reset, responses with the wrong sequence discarded, at most 8 lookups outstanding, the result register equal in every full cycle to a copy loaded at word 5 (RTL assertion)
     - passes, 27,362 checks
   * - ``unit-fanout``
     - the lanes, compaction and admission with twelve tests (among them 32 legs to one port, five survivors, counter collisions, a flush during dispatch, record epochs, admission back-pressure, a reset in mid-traffic and uneven charges), and a four-state run in Icarus
     - every bundle word, count and charge against the bench's model, no unknown output after reset
     - passes, 12 tests and the four-state run
   * - ``unit-buffer``
     - the cell buffer (twelve cases, among them a sweep of all 5,632 rows, SECDED correction and every port offering every cycle) and the refcount manager (fifteen cases, among them releases of one packet in adjacent and in the same cycle, a cell granted exactly three cycles after the walker pushed it, aborts of every length, an empty free list and a drain), and a four-state reset check in Icarus
     - every row and count against the bench's model, every one of the 2,816 cells back after the drain, no unknown output in 2,844 cycles after reset
     - passes, 12 and 15 cases and the four-state check
   * - ``unit-egress``
     - the egress unit with records, the hand-worked rewrite cases with and without the push, the eight combinations of arrival tag, ``tag_out`` and ``push`` from frames of 64 to 71 and 1,522 bytes under four outer TPIDs (0x88A8, 0x9100, 0x8001 and 0x7FFE) with PCP and VID values that set the edge bits of each field, pushed copies of both epochs queued together with their own TPIDs, each epoch written as a commit writes it (the replay with the previous TPID, then the new records), eight readers at full rate with and without a tag insert and with each pushed copy of a 64-byte frame, one reader alone with and without the push, link drops and pulses, transmit resets, a link drop in the middle of pushed copies, uncorrectable rows in plain and pushed copies, and 6,000 random packets with pushes and a new TPID at each commit. The inject engine sits beside the unit in ``tb/unit/egress/egress_bench.sv``, wired as in the core, and the inject tests run on transmit FIFO models of 512 words that the wire empties at line rate and whose level the bench drives. ``inject_lengths`` sends 1, 59, 60, 61 and 1,526 bytes to one port and to all eight, ``inject_room`` holds the level one word too high for the frame and then frees two, ``inject_copies`` sends six frames while every port sends copies of full queues, ``inject_drops`` has one port with its link down, one flushing the rest of a word after a link pulse and one in transmit reset, ``inject_cut`` loses a link and holds a transmit reset in mid-move, ``inject_drain`` raises ``draining`` before a send, during a move and while a grant waits for room (from idle and behind a copy), ``inject_registers`` writes every register while busy, sends with length 0 and 1,527, mask 0 and a halfword count one off, and repeats a send from the buffer, and ``inject_core_reset`` resets the unit and the engine in the middle of a send to every port
     - every copy against the bench's own rewrite, built from the rewrite table of Specification with the header checksum summed in full, and against the reference model, the hand-worked rewrite cases, ``sent_bytes`` of every copy against the copy length formula, eight readers at the line rate of their copy length, a pushed copy at most one cycle slower than the same copy without the push, the copy in progress at a link drop finished with a valid FCS and the rest flushed, words taken only after their ADMIT retired, an inverted FCS after an uncorrectable row. Every inject frame is compared with ``inject_frame`` of the reference model and its raw bytes with the frame written, so ``last`` and ``last_bytes`` are exact. The ports of a mask answer in ascending order, one at a time, each exactly once by a move or a drop, and ``busy`` clears within 8 cycles of the last answer and never before it, with ``dropped`` and ``aborted`` equal to the answers. A move writes one word per cycle, starts only with room for the whole frame in the FIFO, never starts inside a copy, and follows at most one copy after its grant. ``inject_sent_valid`` carries ``max(n, 60) + 4`` bytes and never comes with ``sent_valid``, and the release, charge and epoch books of the copies close as without inject. No port is granted while ``draining`` is set and no move starts more than 3 cycles into a drain, a grant that waits for room lets copies go during the drain and moves after it, and no FIFO runs dry while its port has copies queued. Every register write is checked against the bench's copy of ``length``, ``ports`` and ``refused``
     - passes on the RTL of ``229d0ad``, 22 tests, two of which send the 31 hand-worked cases. One reader takes 29.25 cycles per copy of a 64-byte frame and 30.25 with the push, and eight readers take at most 33.9 cycles per 72-byte copy against 66.2 at line rate, so only ``push_bubble`` can see a lost cycle. ``make unit-egress-planted`` plants ten faults, and the bench fails on each. Of the six in the push, DEI set in the outer tag fails 13 tests, PCP bit 13 lost 12, the TPID of the other epoch 13, the newest TPID for both epochs only ``push_epochs`` and ``random``, an idle cycle before the outer word only ``push_bubble`` (2 cycles more per pushed copy) and the byte count of a copy without its push 13. On the inject path of ``bfdb5d2`` the bench passes 30 tests in 4 s, and its eight inject tests make 16,560, 4,108, 14,861, 727, 8,214, 12,728, 21,380 and 5,574 checks. Of 22 faults planted by hand in copies of the reader, the egress top and the engine and built without the RTL assertions, the bench's own checks caught 21. The one missed, a move that may start during a drain, cannot show while the grant is put aside, because the put-aside clears the start in the same cycle, and with the put-aside removed as well it fails ``inject_drain``. The 21 are a move without room (``inject_room`` and six more tests), a grant during a drain, a reader that moves during a drain without putting its grant aside, ``last_bytes`` one too high, a drop not strobed, the put-aside removed (``inject_drain`` only), ``busy`` cleared at the first answer or never, every port granted at once, bytes counted without padding, the halfword rule, ``refused`` or ``busy`` ignored for writes, an inject after the whole word (``inject_copies``, ``inject_drops`` and ``inject_drain``), a cut not strobed or not shown in ``aborted``, a link check missing or applied after the start, a move that waits for an empty FIFO, ``sent_valid`` with an inject and ``corrupt`` on its last word
   * - ``unit-host``
     - the host port at ``host_clk`` periods of 20, 27.3 and 100 ns: registers, interrupts, counters under traffic, the shortest receive events on every port, the lookup flush against parsers 4 to 7 with a ``COUNTER_LOW`` read at every offset, egress strobes and flushes, record commits with outer parts and ``OUTER_TPID`` changes, record reads, a read, MTU change and commit of interface 5 after interface 9 was committed with a push of S-VLAN 300, a TPID change by a read and commit, the record registers after a core reset, MDIO on both sides, and core and host resets after odd and even access counts. For the control-plane path it writes the punt settings of every port with their unused bits set, reads ``PUNT_STATUS``, ``PUNT_DATA`` and the inject registers from driven store and engine values, writes the four inject registers and ``PUNT_COMMAND`` 60 times in random order, raises ``punt_ready`` with bit 15 of ``IRQ_ENABLE`` clear and set, resets the core with ``INJECT_STATUS.busy`` at 0, at 1 and 20 host cycles after it fell, by ``CONTROL`` and by a lock loss, accesses each new register three times during a core reset and once in the first cycle after ``core_ready`` rises, and sends the punt outcomes and inject strobes under random traffic and then in step on every port (every parser ends a control frame every 19 cycles with the shortest events in the cycles between, and half the ports inject while the other half send a copy in the same cycles as drops, aborts and corruptions)
     - every access against the cycle rules and the wait bounds of Interface, section Wait bounds, every register and counter against the bench's model, the lookup queue at exactly 5 entries without a read and 6 with the host slot in cycle 56 (Specification, section Event rates), each commit's replay and record write toward the egress with the previous and the staged outer part and TPID, the outer TPID of both epochs after each commit, ``RECORD_OUTER`` and ``OUTER_TPID`` at reset and ignored while busy, a read that fills ``RECORD_DATA`` with the reserved bits as 0 and ``RECORD_OUTER`` from the active set and leaves ``OUTER_TPID``, no egress write for an ``OUTER_TPID`` write alone. The control-plane checks are ``PUNT_CONTROL``, ``PUNT_RATE`` and ``PUNT_BURST`` at 0, 8 and 48 after every core reset and at their widths of 3, 4 and 8 bits, each port's ``punt_enable``, ``punt_rate`` and ``punt_burst`` equal to its own registers, exactly one ``punt_data_pop`` for each ``PUNT_DATA`` read that returned a halfword and none for a read with no frame ready, a read of any other register or a refused read, one ``punt_discard`` for each ``PUNT_COMMAND`` write with bit 0 set, exactly one inject strobe with its data for each write and all of them in bus order, ``INJECT_STATUS`` bits 0, 1, 2 and 15:8 from the engine, ``IRQ_STATUS`` bit 15 following ``punt_ready`` through a W1C write and reaching ``IRQ_N`` only when enabled, ``STATUS.inject_aborted`` set only by a core reset that began while busy was 1, kept through later core resets and writes with bit 6 clear and cleared by a W1C write or a host reset, ``VERSION`` 0x0102, the kind in bits 5:0 of ``COUNTER_SELECT``, ``record_draining`` high while a commit waits for its drain and never with an egress record write, and kinds 32 to 36 of every port exact once the traffic stops, with inject frames in ``TX_FRAMES`` and ``TX_BYTES`` and in no ``COPIES_SENT`` or ``BYTES_SENT`` of any interface
     - passes on the RTL of ``bfdb5d2`` with the control-plane tests, 182,675, 158,358 and 108,692 checks in 2.1, 2.1 and 4.5 s. Copies of that RTL with one planted fault each fail it: a pop for a ``PUNT_STATUS`` read or for a read with no frame ready, a refused request sent anyway and replayed after the core reset, ``INJECT_FRAMES`` read from the drop field, ``PUNT_DROPS`` counted as ``PUNT_POLICED``, an inject missing from ``TX_FRAMES`` or counted in ``COPIES_SENT``, bit 15 reaching ``IRQ_N`` without its enable or kept after ``punt_ready`` falls, and ``STATUS.inject_aborted`` set by a core reset with busy at 0. On the RTL of ``229d0ad`` it passed with 125,400, 108,540 and 74,286 checks. The worst waits were 7 host cycles for a register and 19 for ``COUNTER_LOW`` at 20 ns (bounds 10 and 30). ``make unit-host-mutants`` caught all 19 faults on the bench and RTL of ``68e88d3``, among them eight in the record commit: the replay of the staged outer part or TPID, ``OUTER_TPID`` or ``RECORD_OUTER`` taken while a commit drains, a read that keeps the staged ``RECORD_OUTER`` (interface 5 then takes the push of interface 9), returns the reserved bits as ones or resets ``OUTER_TPID``, and ``OUTER_TPID`` reset to 0
   * - ``unit-ingress``, control frames
     - the control phases of the parser's bench (design note Ingress parser): every class enabled, with IGMP, PIM and OSPF frames with the Router Alert option, TTL 0, 1 and 255, 1,522-byte link-local frames and each header and MAC error, one or two classes for every value of ``PUNT_CONTROL``, answers after 1 to 30 cycles, each class meeting an empty free list at its first and at a later cell, the last quarter granted 1 to 17 cycles after its handshake, and 400 random frames with control frames
     - the class and the first enabled match, the offer's fields held until the answer, the offer one edge after the later of the decision and the last quarter's grant and never earlier (finding 33), a refused frame aborted only after its answer, a control frame that meets an empty free list counted once in ``RX_NO_BUFFER`` and never offered (finding 37), at most three events per frame, and ``punt_valid`` and ``punt_request`` from flip-flops
     - passes in the release run on ``5a88d76`` (``make test``) on seeds 1 to 6
   * - ``unit-punt``
     - three benches. The hand-off bench drives ``punt_handoff`` alone and plays the engine and the store: offers at the policer, store-room and punt-charge limits, a tick in the cycle before, of and after a decision, a bucket capped by ``PUNT_BURST``, eight parsers offering at once, 24 frames queued behind a stopped engine, and random offers with random ``PUNT_RATE`` and ``PUNT_BURST`` and a core reset. The engine bench (``tb/unit/punt/punt_system.sv``) joins the hand-off, engine and store to the cell buffer and refcount manager, stores each chain through the parsers' ALLOC and write ports and offers it as soon as its last quarter is granted: frames of 60 to 1,518 bytes and 1 to 24 cells, short frames from eight parsers at once, eight readers asking for a row and a link in every cycle beside the engine, one- and two-bit errors planted in stored quarters, a core reset with a chain in the engine, and random traffic whose refused frames are aborted. The store bench writes frames as the engine does and reads them as the host does, with a discard at every read position and the ring wrapping
     - every answer against the reference model's hand-off in the cycle of its decision, the tokens against the model in quiet cycles, an idle hand-off's answer exactly three cycles after the offer (with the decision in the cycle before, of and after a tick, and for an offer in the first cycle after a core reset), every answer 3 to 24 cycles after the offer, the answered port among the offers held at its grant with the port answered in the cycle before left out, round-robin order among them, no cycle in which an offer is held and the hand-off is free without a grant, the queue in hand-off order and the store level in every cycle. Every stored byte and descriptor field read through ``data`` against the model's ``PUNT_DATA`` halfwords, the engine's row response, link response and release seen only in their slot cycles (counts 7, 2 and 9 of the 16) with no other grant beside them, each reader answered every 8 cycles alone and at most every 9 beside the engine, in round-robin order, the charge returned with the chain's cells, the descriptor written last at the frame's base, ``free_cells`` back at 2,816 after every case. The free one cycle after a frame's last byte with its words, and ``data`` at 0 while no frame is ready
     - passes on the RTL of ``07b647b`` (held offers) and of ``196a217`` (grant registered one cycle ahead, hand-off bench on seeds 1 to 3), 9, 6 and 5 cases on seed 1, with 24,993 answers and queue heads compared with the model, 40,424 frame bytes and 75,642 store reads checked, in about 19 s, and 72 s with the build of the three benches. The hand-off bench also passes on seeds 2 and 3. An engine bench case stops at its first frame that does not drain, and the random case fails when it cannot start its frames within 2,000 cycles each. With the store fault of mutation row 10 the three benches fail the engine bench's six cases in 2 min 52 s with the build, and with the hand-off never answering the random case reports 8 of 300 frames started in 600,000 cycles. Five faults planted in copies of that RTL each fail the hand-off bench with and without the RTL's assertions: the held offer not masked in its answer cycle (answers to ports no longer offering, and with assertions the grant assertion first), the hand-off as it was before the held offers (every answer two cycles after its offer and outside the held offers), the decision reading the tokens of the previous request's port (outcomes, tokens and store level against the model), a second register in the held offer (an idle hand-off answering four cycles after the offer, also after a core reset) and an idle cycle after every answer (held offers left without a grant, and waits of up to 31 cycles). On the RTL before the held offers, faults planted by hand in copies of the RTL (``PUNT_UNIT_RTL_DIR`` and ``PUNT_UNIT_BUFFER_DIR``) were each caught: the policer at ``>`` and at one token short, store room and charge at ``<``, the charge never returned, drops decided before policing, tokens taken on a drop, an uncapped tick, a tick not deferred past an update, a reset bucket of 47 cells, an unfair grant, a LIFO queue, the level never freed, each slot at another count, the engine's row or link served beside a grant (also caught by the buffer's and refcount manager's own assertions), a release one cell short, bytes swapped in the engine or in the store, the uncorrectable flag or arrival port lost, the engine base kept over a reset, the store's odd last byte not cleared, the free one read early, a discard before the first read ignored, a discard taken with nothing ready, stale ``data`` after a free or a reset, the ring address skipping a word, free words without the descriptor and ready raised before the descriptor. Two plants are equivalent: a row of the next cell issued while its link is outstanding (the link always returns first at one slot in 16) and a read taken without ``ready`` (``loaded`` implies it)
   * - ``event_burst``
     - the counter store alone (``tb/unit/host/event_burst_tb.sv``), run by ``unit-host`` through ``tb/unit/host/run_event_burst.sh``: eight lookup misses one per 3 cycles and then one per 4 cycles while every port sends three events per 18 cycles, each over the nine phases of the arbiter pointers
     - every event of the 18 runs counted, no queue overflow
     - passes, 18 of 18 runs, in a run of ``run_event_burst.sh`` on this design. The ``make test`` log of ``4aa7bb0`` has no output of it. With the queues at the former depth of 4, four runs lose a ``LOOKUP_MISS``
   * - ``event-bound``
     - the cycle model of the receive event queues (``tb/unit/host/event_bound.cpp``), run by ``unit-host`` at the ``QUEUE_DEPTH`` of ``host_counters``: a replay of the lookup cases of ``unit-host`` and of the 18 runs of the event burst bench, then the quick sweep of Specification, section Event rates. It takes every third parser phase and every third cycle of ``RX_ABORTED`` in the eight flush cases of the sweep table, and for each case the phases and ``RX_ABORTED`` cycle at which the whole sweep first finds its deepest lookup queue. ``make event-bound-full`` runs the whole sweep with the same checks, outside CI
     - the replayed levels, the four overflowing runs of the event burst bench with four entries, and in the sweep no lost event, no queue filled to its depth, and the deepest lookup and parser queues of each flush case equal to the whole sweep's (5 or 6, and 3 or 4)
     - passes at 8 entries, 3,500,802 cases with the deepest queue at 6, and ``make event-bound-full`` passes with the figures of the sweep table in 559 s on 4 threads. Fails at 6 entries (``make unit-host EVENT_QUEUE_DEPTH=6``), where 692 cases fill a queue and one event is lost, and passes at 7. With the added case of the split flush with cut frames taken out, the quick sweep fails at 8 entries with 5 against 6
   * - ``test-skeleton``, ``test-skeleton-icarus``
     - the pin, clock and I/O skeleton in Verilator and in Icarus with four-state values
     - reset, the host bus, no unknown control output after reset, clocks and PHY resets, receive to transmit loops, a lost receive clock holding its domain
     - passes, 74 checks in each
   * - ``test-checks``
     - ``tests/check_checks.sh``, which feeds each check script of the flow a planted bad input
     - each planted input rejected (pin plan, LPF settings, PLL attributes, hash tables, floorplan regions and reset synchronizers, timing, hold, crossing nets and handshake buses, coverage, four-state and mutation reports)
     - passes, 46 bad inputs rejected

Models, synthesis and scripts
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Runs
     - Checks
     - Status
   * - ``model_cell_lifetime``
     - the Murphi model of the cell lifetime messages (``make model``), with a flush during a dispatch over more than one cycle and links that come back before the flush is done
     - ownership, data, order and deadlock, no unexpected message, no copy queued before a link drop sent and none admitted after it flushed, finishes within five minutes
     - passes (``make model``)
   * - ``model_cell_lifetime``, punt engine
     - the same model with the punt engine as an owner of unadmitted chains (Cell lifetime, section Punt Engine): the hand-off after the last quarter's grant, hand-offs refused for the punt charge, the engine's reads and its release as an ABORT, and a core reset while the hand-off queue or the engine holds a chain
     - a punted chain held once, by the hand-off queue or the engine, no row read before it is written, the charge within its limit, every cell back once after the sweep, and the nine fault mutants of the punt path each caught by its own check (``make model-mutants``)
     - passes in the release run on ``2ed85f2``, 1,492,078 states in 115 s
   * - ``model_refcount_pipeline``
     - the Murphi model of the refcount update pipeline, cycle by cycle (``make model``)
     - the same properties with the pipeline's stalls and bypasses
     - passes (``make model``)
   * - ``model_negative``
     - the eight deliberately wrong model variants kept in ``make model``, among them ``cell_lifetime_early_punt`` and ``cell_lifetime_reset_keeps_punt``
     - each variant fails with its own error
     - passes in the release runs on ``5a88d76``, ``4771963``, ``a9cc9a1``, ``00ca045`` and ``2ed85f2``, all eight variants, the two punt ones with "punt engine reads a row that is not written" and "every punted chain is held once by the hand-off queue or the engine"
   * - ``syn_rx_fifo_ebr``
     - ``synth_ecp5`` on the whole design
     - the utilization report shows one block RAM for each receive FIFO and 208 or fewer block RAMs in all
     - passes (``make synth``)
   * - ``syn_parser_registered``
     - ``tb/unit/ingress/check_registered.py`` on the whole design's netlist, for each of the eight parsers
     - ``word_ready``, ``abort_cells`` and ``allocated_none`` driven by flip-flops of their own, and the LUTs behind ``alloc_first`` feeding nothing else in the parser, so that the receive FIFO's read side waits on no parser logic (design note Ingress parser, section Operation)
     - passes (``make synth``), on the netlist of ``75e4965`` with 4 outputs in each of 8 parsers. ``make test-checks`` shows it failing on a ready from a LUT and on a shared compare, and a parser name that is not in the netlist fails it
   * - ``pnr_seeds``
     - nextpnr-ecp5 on the committed seed and three others (``make pnr-seeds``)
     - every clock met, hold included, with no allow-fail option, all four reported
     - passes in the release run on ``2ed85f2`` (run record "Release 1.2 of the whole design"): the committed seed 1 and seeds 2 and 4 meet every clock (core 92.4, 96.8 and 90.8 MHz) and seed 3 misses the core clock (86.9 MHz); of seeds 5 to 8 of the same netlist seed 7 meets every clock (92.8 MHz), seeds 5 and 8 miss the core clock (88.6 and 87.8 MHz) and seed 6 was stopped at the 14,400 s limit. The release's added bar of the core clock on six of eight seeds is not met. In the run on ``00ca045`` the committed seed gave 84.5 MHz, missing on the punt hand-off. In the run on ``a9cc9a1`` the committed seed gave 89.3 MHz and seeds 2, 4 and 8 met every clock. In the run on ``4771963`` the committed seed gave 88.6 MHz and seeds 4, 6 and 8 met every clock. In release 1.1 (``75e4965``) seeds 1, 3 and 4 met every clock with the core clock at 95.4, 93.7 and 93.7 MHz, and the run record of release 1.1 gives the runs on ``2ead322``, ``f3bf518`` and ``99a3bc8``
   * - ``cdc_bounds``
     - the routed design's crossing nets, and the paths into the capturing registers of the host request, host read data, entry staging and entry read-back buses in the routed SDF
     - each routed delay within its bound in Clocks and resets, section Clock-domain crossings, at least 275 synchronizer inputs (92 in the skeleton), and every bit of each bus reached from its launching clock (33, 16, 64 and 389)
     - passes on seeds 1 to 5, 7 and 8 of the release run on ``2ed85f2`` (seed 6 did not finish): 275 synchronizer inputs, and every bit of the four buses reached, the host buses at 2.22 ns at worst against 10.1 ns and the entry buses at 2.82 ns against 5.6 ns. Out of context (lookup unit, seed 1, heap placer) all 64 bits of ``write_stage_data`` are reached at 2.21 ns at worst and all 389 of the read-back copy at 1.57 ns, against 5.6 ns, and on the skeleton the 16 AD output registers are found and reached from ``host_clk``, the only clock that feeds them there. ``make test-checks`` shows the check failing on a bus beyond its bound, a bus with no capturing register and a bus one bit short
   * - ``refmodel_test``
     - the reference model's unit tests (``make refmodel-test``)
     - every hand-worked case, among them SECDED errors, thresholds at equality, the 65-byte copy charging two cells, a full queue at exactly 320 cells and the installer separating a pair with equal h2 and h1_0
     - passes (``make refmodel-test``)
   * - ``gen_hash_check``
     - ``scripts/gen_hash.py --check``
     - the committed masks are the draw that the script keeps, in which each (h2, h1_i) has rank 28 and all 76 masks rank 64
     - passes
   * - ``pinplan_check``
     - ``scripts/pinplan.py --check``
     - every pin against the device database, and the committed Pinout and ``constraints/router.lpf`` equal to what the script generates
     - passes (``make test`` and ``make lint``)
   * - ``lpf_check``
     - ``flow/lpf_check.py`` on ``constraints/router.lpf`` in ``make check-generated``
     - IO_TYPE, DRIVE, SLEWRATE and PULLMODE of every IOBUF row against the row of ``doc/io_settings.txt`` that names its group (``HOST_DRIVE`` for AD, WAIT_N and IRQ_N, ``SRAM_DQ_PULLMODE`` for DQ, ``PHY_INT_N_*`` for ``phy_irq_n``), a port that no row covers, a DRIVE or SLEWRATE that no row gives, an attribute or line that is not understood. A 2.5 V row may leave DRIVE unset (Pinout), and a PULLMODE that no row gives is not compared
     - passes, 637 settings compared on 232 ports. It failed on the pin plan of ``51c8c80`` with 18 errors, ``host_ad[15:0]`` and ``host_wait_n`` at ``SLEWRATE=FAST`` and ``host_irq_n`` at ``DRIVE=4`` against ``HOST_DRIVE = 8`` and ``HOST_SLEWRATE = SLOW``. ``make test-checks`` shows it failing on a host output at fast slew, an uncovered port, an unknown attribute and an unparsed line
   * - ``io_check``
     - ``flow/io_check.py`` on the netlists of ``make synth`` and ``make skeleton-synth``
     - the DELAYG, IDDRX1F and ODDRX1F cells, and every ``PLL_LEFT_*`` and ``PLL_RIGHT_*`` row against the parameters of ``clocks.core_pll`` and ``clocks.tx_pll``, the ``_ATTR_`` rows against their attributes. A value is read as Yosys writes it (a string of bits is a number, a trailing space marks a string), and bits with x or z fail
     - passes on both netlists, 101,191 cells in the whole design's and 2,420 in the skeleton's (``MFG_ENABLE_FILTEROPAMP`` is written as the marked string ``"1 "``). Before both PLL instances carried their attributes it failed on both netlists, none of the 13 ``_ATTR_`` rows being an attribute of its PLL cell (``clocks.core_pll: attribute ICP_CURRENT missing``). ``make test-checks`` shows it failing on a missing, a wrong and an unreadable attribute and passing on attributes written as strings and as numbers

Gate-level smoke test
---------------------

``make gate-smoke`` runs the top-level testbench on the synthesized netlist instead of the RTL. It belongs to ``make release`` and does not run in CI. The target runs ``make synth``, has yosys write the mapped design of ``build/synth/router.json`` as Verilog (``build/gate/netlist/router_netlist.v``) and builds ``tb_top`` on it with ``TB_NETLIST`` defined. ``flow/synth.sh`` is not changed, so ``make synth`` and ``make pnr`` produce what they did before. The scoreboard and the reference model are those of the RTL runs, so every frame is compared bit for bit and every counter is read. It runs the short ``tb_smoke`` and ``tb_mixed_traffic``, and you can find their logs in ``build/gate/``.

Each cell type of the netlist has one model:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cells
     - Model
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - yosys, read in place from ``common_sim.vh`` and ``ccu2c_sim.vh`` in ``$(yosys-config --datdir)/ecp5``
   * - ``EHXPLLL``, ``DCCA``, ``IDDRX1F``, ``ODDRX1F``, ``DELAYG``
     - ``tb/sim/ecp5_models.sv``, as in the RTL runs, because yosys ships only blackboxes of them
   * - ``DP16KD``, ``TRELLIS_IO``
     - ``tb/sim/ecp5_gate_models.sv``

Yosys declares ``DP16KD`` as a blackbox. The project's model covers the widths 1, 2, 4, 9, 18 and 36 in the packing that yosys assumes when it fills ``INITVAL``, the three write modes and both reset modes. A cell with an output register or with a chip select other than ``0b000`` stops the run. Yosys's ``TRELLIS_IO`` tests ``T`` against z, which Verilator rejects as a tristate on the top-level pins, so a plain pad takes its place. The yosys files are read as Verilator libraries (``-v``), and a module defined outside a library is preferred, so the project's ``TRELLIS_IO`` is used and the build log notes the duplicate as ``MODDUP``. ``NO_INCLUDES`` keeps out yosys's wrappers of ``BB`` and ``FD1S3BX``. The netlist has no cell of either, because ``synth_ecp5`` maps them to ``TRELLIS_IO`` and ``TRELLIS_FF``.

Every flip-flop starts at the value of its ``REGSET`` and every block RAM and LUT RAM at its ``INITVAL``, as after configuration. The design has no ``GSR`` cell, so the ``GSR`` setting of a cell changes nothing. Yosys leaves the unused data inputs of some block RAMs and the ``INITVAL`` of uninitialized LUT RAM at x, and ``--x-assign 0`` ties them to 0. The cell models have no delays, as in the RTL runs, so the testbench drives and samples the pins at the same times.

The netlist has no RTL hierarchy. With ``TB_NETLIST`` the testbench reaches the release register of the SRAM data pins and the ``lock_lost`` flag of the PLL models under their flattened, escaped names (``\sram_pins.data_pins.release_pad [0]`` and ``\clocks.core_pll``). The build has neither ``TB_ROUTER_CORE`` nor ``lifetime_probe.sv``, so two groups of tests cannot run on the netlist:

* ``tb_lifetime_case_01`` to ``tb_lifetime_case_16``, whose probes are bound into RTL modules,
* ``tb_ecc_errors``, which flips bits in the RTL memory arrays of the cell buffer. On the netlist its row search finds no row, and the test fails.

The target also builds a copy of the netlist in which ``tb/top/gate_fault.py`` inverts the ``INIT`` of the LUT4 in front of bit 3 of port 0's rewritten header checksum (``new_checksum`` in ``egress_reader``). ``tb_smoke`` must fail on that copy with a copy that matches no predicted copy, or the target fails. The LUT is found through the register that it loads, ``new_checksum [3]``, because yosys names the nets in front of a register anew in every synthesis (the release run of ``127a8dd`` failed ``gate-smoke`` on the older net name). The script stops unless exactly one flip-flop drives the named output and exactly one LUT4 drives its data input, so a renamed register cannot hide the fault.

Verilator builds each netlist with ``-O2``, ``--x-assign 0`` and ``--x-initial unique``, and g++ compiles it with ``-O1``. The build takes about ten times as long as that of the RTL, and the tests run about five times slower. ``runs/gate-smoke/record.rst`` gives the figures.


Release runs
------------

.. list-table::
   :header-rows: 1
   :widths: 22 33 33 12

   * - Name
     - Runs
     - Checks
     - Status
   * - ``tb_line_rate_full``
     - 64-byte frames at line rate on every port with 32 legs each, every leg pushing, 10 ms of traffic with ``+full`` (15,000 frames a port). Ports 0 to 3 send tagged frames to legs on ports 0 to 5, ports 4 to 7 untagged ones to legs on ports 2 to 7, and the records give ports 0 and 1 copies of 64 bytes (inner tag stripped), ports 2 to 5 copies of 68 bytes and ports 6 and 7 copies of 72 bytes. Every eighth frame of each port is a 64-byte control frame (IGMPv2 report, PIM hello or link-local), which every port punts and a host reads, so the lookup, SRAM and dispatch figures are taken over the other frames and the cycles per packet over every frame
     - the rates of Specification, section Rates, measured in the run: at least 11.9 Mpps offered, a lookup for every frame, six SRAM reads per packet at no more than 105 M/s, at most 7.6 core cycles per dispatched packet, every copy of a port of the length above, and every port at the line rate of its copies while its queue holds a word (README of the top-level testbench, section Rate figures). The egress rate is measured over pairs of successive copy starts on a port for which the port's bundle queue held a word from the first start to the second, sampled every core cycle. That leaves out the first copy after an empty queue and the copies that the reader sends from its last word. The rate is the pairs over the sum of their intervals, and the bound is the pairs over the sum of the wire times of the first copy of each pair (its bytes, 8 bytes of preamble and SFD and 12 of gap), less 0.1 %: 1.4866, 1.4190 and 1.3573 M copies/s for 64, 68 and 72 bytes
     - passes, short run in ``make test`` on ``a36461c`` and full run with ``+full`` in 625 s beside two other runs: 11.905 Mpps offered, 120,000 lookups of 120,000 frames, 720,000 SRAM reads (6.000 per packet) at 71.43 M/s, 7.560 core cycles per packet, and 1.4881 M copies/s on ports 0 and 1 (15,003 pairs each), 1.4205 M/s on ports 2 to 5 (14,321 pairs) and 1.3587 M/s on ports 6 and 7 (13,698 pairs), each exactly its line rate with no pair longer than its wire time. The short run with ``+egress_margin=-0.01``, a bound 1 % above line rate, fails all eight ports (for example 1.4881 against at least 1.5031 M/s on port 0). Before the push, each check failed on a bad input: a 13-byte gap (11.765 Mpps, 7.635 cycles per packet), frames with errors (700 lookups of 800 frames, 5.25 reads per packet), a 2 µs ``tx_reset`` (mean spacing 722 ns against 698 ns) and a read bound cut to 60 M/s. These runs were made before the control frames were mixed in. With them the short run passes in ``make test-top`` (41,747 checks) and the full run with ``+full`` (1,298,238 checks): 11.905 Mpps offered with 15,000 control frames among 120,000, 105,000 lookups of the 105,000 other frames at 6.000 reads per packet (62.50 M/s), 7.560 core cycles per dispatched packet, and every port at the line rate of its copies as before
   * - ``tb_line_rate_spread``
     - the line-rate case of release 1.0: 64-byte frames at line rate on every port with 32 legs each, four on each port, none pushing, every copy with its inner tag inserted (68 bytes)
     - the same rate figures as ``tb_line_rate_full``: at least 11.9 Mpps offered, six SRAM reads per packet at no more than 105 M/s, no intake drop, at most 7.6 core cycles per dispatched packet, and every port at the line rate of a 68-byte copy (at least 1.4190 M copies/s) while its queue holds a word
     - passes (short run in ``make test-top``, 12,957 checks, full run with ``+full``, 1,292,113 checks): 11.905 Mpps offered, 120,000 lookups of 120,000 frames, 6.000 SRAM reads per packet at 71.43 M/s, 7.560 core cycles per packet, and 1.4205 M copies/s on every port (14,321 pairs each), exactly the line rate of a 68-byte copy
   * - ``tb_netlist_smoke``
     - ``tb_smoke`` and ``tb_mixed_traffic`` on the synthesized netlist, and ``tb_smoke`` on a copy with one LUT inverted (``make gate-smoke``)
     - the same checks as on the RTL, and the inverted LUT caught
     - passes (``runs/gate-smoke/record.rst``)
   * - ``tb_four_state``
     - a short reset run of the router image in Icarus Verilog (see Four-state run)
     - no unknown value on any control output after its domain's reset ends
     - passes (``make test-top-icarus``, part of ``make test``)
   * - ``tb_coverage``
     - every testbench test with line coverage (see Coverage)
     - at least 90 % of the RTL's lines
     - passes (``make coverage`` and ``make coverage-full``)

Four-state run
--------------

``tb/top/tb_four_state.sv`` runs the router image of ``rtl/router.f`` in Icarus Verilog with four-state values. It uses the ECP5 primitive models and the PHY, SRAM and host bus models of the top-level testbench, but no DPI and no scoreboard, and both MDIO lines have a pull-up. ``make test-top-icarus`` builds and runs it, and ``make test`` includes it. The run goes through these steps:

1. ``host_reset_n`` is held low for 200 ns. The PLLs lock at the 20th reference edge, and every domain has left reset by 884 ns.
2. ``STATUS`` is polled every microsecond until ``core_ready`` reads 1, and ``ID`` and ``FREE_CELLS`` (2,816) are read.
3. ``PHY_RESET`` is cleared and an MDIO read is started on each side.
4. Interfaces 1 to 8 are committed (port 0 to 7, VLAN 10, untagged, MTU 1,500), one entry for (10.0.0.1, 239.1.2.3) with legs to those interfaces is committed to bucket ``h1_0`` of the cleared displacement table, and every port is enabled with its link up.
5. Each PHY sends two 64-byte frames of that group. Every port must send 16 copies of 64 bytes with a clean preamble, ``FREE_CELLS`` must read 2,816 again, and the SRAM model must see one commit and 16 lookups with no bus violation.
6. Both MDIO reads must end with ``no_response`` set and read 0xFFFF from the pull-up.
7. ``CONTROL`` holds the SRAM, transmit and all eight receive domains in reset for 2 µs, and ``sram_ready`` must read 1 again 5 µs after the release.
8. ``host_reset_n`` is held low for 1 µs, and ``core_ready`` must return with no core reset.

Each output pin is checked from the moment its own domain's reset first ends, and the check stays on through the later resets:

============================================================================  ========  =========================================
Pins                                                                          Domain    Rule
============================================================================  ========  =========================================
``rgmii_txc``, ``rgmii_tx_ctl``                                               transmit  never X or Z
``rgmii_txd``                                                                 transmit  never X or Z while TX_CTL is high
``sram_clk``, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld_n``, ``sram_oe_n``  SRAM      never X or Z
``sram_addr``                                                                 SRAM      never X or Z while CE_N is low
``sram_dq``                                                                   SRAM      no bit X, Z while neither end drives
``host_wait_n``, ``host_irq_n``                                               host      never X or Z
``host_ad``                                                                   host      no bit X, Z while neither end drives
``phy_reset_n``, ``mdc``, ``mdio``                                            core      never X or Z (MDIO reads 1 when released)
============================================================================  ========  =========================================

A pin is sampled 1 fs after each change, because the ODDR model and the tristate flop beside it update in the same time step. Sampled at once, MDIO showed a zero-width X at the first driven bit of a frame, since the MDIO frame register has no reset and its output is unknown while the line is released. The run stops at the first unknown pin. At the end it also requires more than 1,000 TXC and SRAM clock edges, at least 128 MDC edges, no host bus violation and more than 10,000 checked pin changes. Note that ``$isunknown`` of a concatenation is true for known values in Icarus 13, so the bench tests with a reduction instead.

``tests/check_checks.sh`` removes the reset of the transmit MAC's state register in a copy of ``mac_tx.sv``, and the run must then stop with an unknown TX_CTL on port 0 at 816 ns, where that domain leaves reset.

The router image compiles and runs in Icarus 13 without a change to the RTL. At commit ``02833c3`` the run passed its 48 checks, 94.9 µs of simulated time in 94 s, on a machine shared with other jobs. Icarus notes that ``always_comb`` blocks with constant selects are sensitive to the whole vector, and those notes are kept in ``build/tb/top/four_state_build.log``.

Random initial values
---------------------

A reset of one clock domain alone leaves every register that the reset does not set at whatever it held, so the design must never read such a register before writing it. ``make test-top-xinit`` checks this outside CI. It builds the router image once more with ``--x-initial unique`` into ``build/tb/top/xinit`` and runs each test of ``TB_XINIT_TESTS`` under each seed of ``TB_XINIT_SEEDS`` with ``+verilator+rand+reset+2``, so that every variable without an initial value starts at a random value. A register whose start value matters then shows up on some seed. The target fails if any run does not end with 0 failed, and the normal build is not changed.

On the RTL of ``2704200``, the four tests ``tb_smoke``, ``tb_mixed_traffic``, ``tb_reset_core`` and ``tb_drain_free_list`` stopped on all of seeds 1, 2, 3 and 7 at 145.556 µs, the first core clock edge after the PLL model locks:

::

  [145556000] %Error: fanout_admission.sv:365: Assertion failed in tb_top.dut.core.dispatch.admission.charge_checks[0]: fanout_admission: port 0 releases more cells than it holds
  [145556000] %Error: leg_lane.sv:211: Assertion failed in tb_top.dut.core.dispatch.lanes[1].evaluator: leg_lane: counter read meets a record read

The flops of ``reset_copy`` had no start value, so each unit's local reset could read 0 for its first one or two edges while the synchronizer upstream already asserted the core reset. The fan-out then ran on random charges and phases. On the device these flops start at 0 and the units start from all-zero state, and every test passes with zero initial values in simulation. The reset copies now start asserted, like the synchronizers. A reset of one domain alone is not affected, because it reaches the units through copies that are already running.

The ODDRX1F model had no start value either, so the transmit pins showed random frames at 0 ns. The model now starts at 0, as the device does after configuration.

Results of ``make test-top-xinit`` on seeds 1, 2, 3 and 7 follow. The four tests are those above, and the ten tests, the default of the target, add ``tb_host_core_reset``, ``tb_reset_tx``, ``tb_tx_reset_mid_copy``, ``tb_reset_sram``, ``tb_reset_rx`` and ``tb_reset_host``.

=====================================================  ===========  ==================================================
RTL                                                    Runs passed  Failures
=====================================================  ===========  ==================================================
``2704200``, four tests                                0 of 16      stop at the first core edge in the fan-out
``2a35c4a``, ten tests                                 0 of 40      pin activity at 144 ns and its consequences only
``2a35c4a`` with ``mac_tx`` outputs at 0, four tests   16 of 16     none
=====================================================  ===========  ==================================================

The last row was run on a local copy in which ``rise`` and ``fall`` of ``mac_tx`` start at 0. Every one of the 287 failures on ``2a35c4a`` is one of three kinds, all from the first ``tx_clk`` edge: a cut or bad frame at 144 ns (150), TXD not zero while TX_EN low before the next frame (136), and one cut frame that breaks the idle rules for the same reason. At that edge the ODDR samples ``rise`` and ``fall`` of ``mac_tx``, which the transmit reset clears only on the same edge. The device starts them at 0, and a transmit reset alone finds them holding a frame, which the testbench already counts as cut by the reset, so this is a power-up effect and not a fault of a domain reset. It stays open, and the target fails until ``rise`` and ``fall`` get a start value of 0. The core, SRAM, receive and host resets in mid-traffic showed no register read before it was written on any seed. The other tests and the full-length runs were not run with random initial values.

``tb_host_reset_first_access`` is in the default list; the release run on ``2ed85f2`` passed all 64 runs (sixteen tests on four seeds).

Coverage
--------

``make coverage`` builds the router image of the top-level testbench once more with Verilator's ``--coverage-line`` into ``build/coverage/``, runs every test of the short list (``TB_TOP_SHORT``), ``JOBS`` at a time, merges their data with ``verilator_coverage`` and reports the line coverage of the files of ``rtl/router.f``, per file and in total, with ``tb/top/coverage.py``. ``make coverage-full`` does the same with the full-length runs. Both run outside CI. The target fails if the total is below 90 %, if a test does not pass or leaves no data file, if a line of the merged record cannot be parsed, or if a file of ``rtl/router.f`` with procedural code has no line point. ``tests/check_checks.sh`` plants each of these once on a hand-made record and a stand-in testbench. Add ``--missed`` to the ``coverage.py`` command to list the lines that no test reached.

Lines are counted as follows:

* Verilator places line points in procedural code only: ``always`` and ``initial`` blocks, each branch of an ``if`` or ``case``, and the bodies of module functions and tasks. Continuous assignments, declarations, instances and package functions have none, so the five packages and the structural files (``router_top``, ``host_port`` and every file of ``rtl/io`` except ``bidir_register`` and ``host_io``) have no line to count.
* ``tb/top/coverage.vlt`` turns the points off in ``tb/`` (the testbench, the probes bound into the RTL and the ECP5 primitive models), and files outside ``rtl/router.f`` are left out of the figure.
* ``verilator_coverage --write-info`` gives each line the counts of the points that include it, and instances of one module share their points. A line is covered when any point that includes it has a count above zero.
* A branch that only reaches ``$error`` or a failing assertion gets no point. The lines between ```ifndef SYNTHESIS`` and ```endif`` are simulation checks that synthesis drops, so they are left out (61 lines, all of them covered).
* A generate branch that no instance elaborates has no point.

No other RTL line is left out. Two Verilator behaviours count as misses although the code runs. A function that only sets a ``localparam`` runs at elaboration and keeps a count of zero (``correctable_syndromes`` in ``lookup_sram`` and ``uncorrectable_syndromes`` in ``cell_buffer``, 12 lines). A ``case`` item whose only statement is ``return`` is never counted (the seven items of ``port_field`` in ``host_counters``, whose function is entered 449 times in ``tb_smoke`` alone).

Both lists were run at commit ``5d803af`` with ``JOBS=4``, each test with the seed of its case file. The short list took 3 min 5 s and the full-length list 15 min 51 s, on a machine shared with other jobs. All 52 tests passed in both, and both gave the same lines, so one table serves:

==========  ======  =======  ========
Unit        Lines   Covered  Figure
==========  ======  =======  ========
common      87      87       100.0 %
io          4       4        100.0 %
mac         221     216      97.7 %
ingress     240     237      98.8 %
lookup      311     295      94.9 %
fanout      453     452      99.8 %
buffer      295     288      97.6 %
egress      300     298      99.3 %
host        646     608      94.1 %
core        7       7        100.0 %
Total       2,564   2,492    97.19 %
==========  ======  =======  ========

The figure meets the 90 % target. These files have the lowest coverage:

=======================  ======================  ==================================================================
File                     Covered                 Lines not reached
=======================  ======================  ==================================================================
``host_mdio.sv``         13 of 29, 44.8 %        the whole MDIO frame, because no top-level test starts an MDIO command
``lookup_staging.sv``    41 of 47, 87.2 %        the entry read command (``ENTRY_COMMAND`` 2), whose end copies the read words and flags to the staging registers and which an SRAM reset holds back
``lookup_sram.sv``       129 of 139, 92.8 %      the read-back flags of the entry read command, and ``correctable_syndromes``
``cell_buffer.sv``       102 of 109, 93.6 %      ``uncorrectable_syndromes`` only
``host_registers.sv``    175 of 186, 94.1 %      the MDIO command fields and their read value, and host reads of the staging registers
``host_counters.sv``     239 of 250, 95.6 %      the items of ``port_field``, the count-down of events queued ahead of a counter read, and a read of a kind and index that has no counter, which returns 0
=======================  ======================  ==================================================================

Every other file is at 97 % or more. Its misses are the ``default`` arms of the state machines of ``mac_rx``, ``mac_tx`` and ``egress_reader``, which no state reaches, a preamble that ends without an SFD (``mac_rx``), an allocation that finds the free list empty (``ingress_parser``, counted in ``RX_NO_BUFFER``), the parser's own limit of 24 cells, which the receive MAC's cut at 1,522 bytes always reaches first, and a counter request of a kind that is neither a drop nor a prune at the fan-out fold (``fanout``). The four-state run sends an MDIO read on each side, but it is not part of the figure.
