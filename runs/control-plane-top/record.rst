Control-plane tests on the router image
=======================================

The short top-level suite (``make test-top``) was run on the integrated control-plane RTL of
``d8d42ed``, and the control-plane tests were then run one at a time with and without ``+full``
(``build/tb/top/router/tb_top +test=NAME``), six side by side. Verilator 5.046 ran the image at 65
to 100 µs of simulated time per second.

Cause
-----

The suite passed 85 of 89 tests, and all four failures came from the testbench and its cases:

* ``tb_punt_ecc`` flipped bits 20 and 21 of a row, which lie in the marker bytes. The testbench
  finds the row again by its marker for each bit, so the second bit found no row. Its flips also
  came one frame early, because the first frame follows a gap of 2,000 bytes (16 µs).
* ``tb_inject_cut`` loaded every port with copies of all eight streams, about six times its line
  rate, so 83 to 85 copies an interface were dropped against ``expect no_drops``. The same drops
  come with the injects taken out of the case.
* ``tb_reset_rx_punt`` waited for byte 408 of port 2 after port 2 had sent its last frame. A
  ``punt_read`` took every ready frame before it looked at its deadline, so a read of 10 µs ran
  until 934 µs.
* ``tb_reset_tx_inject`` allowed a drop on every port in its ``inject_check``, but the scoreboard
  took the allowed drops from the send, which has none.

The punt reader also hid faults in cases that passed. Their resets and injects came after the
traffic had ended (for example the core reset of ``tb_reset_core_punt`` at 1,272 µs), and
``tb_punt_flood`` never had its pause without reads. Once the reader kept its deadline,
``tb_reset_host_punt`` read ``INJECT_STATUS.busy`` while its inject was still sending, and
``tb_reset_core_punt`` required a 566-byte frame that began 1.1 µs before port 3 was enabled
again. The full run of ``tb_punt_reports`` dropped 632 to 648 copies an interface, because every
port took a copy of every 64 to 300-byte data frame.

::

  FAIL: no single cell row holds the marker of port 3 frame 0
  FAIL: interface 0: copies dropped where none may be, 83 dropped and 92 predicted by every outcome never seen
  FAIL: port 2 never reached receive byte 408
  FAIL: inject 1 on port 1: share dropped where it must be sent
  FAIL: rx_good[3] reads 47, expected between 48 and 67

Fix
---

A ``punt_read`` begins no frame after its deadline. The scoreboard judges a share by the masks of
the ``inject_check`` that reads its ``dropped`` bit, and lets a frame that began before a core
reset window closed be lost. A row flip with an earlier bit in the marker bytes fails when the
case is parsed. The cases were changed as follows: ``tb_punt_ecc`` flips bits 4 and 12 at 30 and
70 µs, ``tb_inject_cut`` keeps gaps of 2,500 bytes, ``tb_reset_host_punt`` checks the inject
before the registers, ``tb_reset_tx_inject`` resets at 134 µs and cuts the move of port 0
(``INJECT_STATUS`` 0x0202), and ``tb_punt_reports`` sends 64 to 96-byte data frames. No RTL was
changed, so the unit tests were not run again.

Results
-------

======================================  ===========================  ===========================
Run                                     Before                       After
======================================  ===========================  ===========================
``make test-top``                       85 of 89 passed              89 of 89 passed
``bench_check``                         171 passed                   171 passed
``tb_models``                           822 passed                   822 passed
``tb_punt_ecc``, short                  503 passed, 7 failed         510 passed
``tb_inject_cut``, short                11,862 passed, 7 failed      18,876 passed
``tb_reset_rx_punt``, short             10,620 passed, 2 failed      10,605 passed
``tb_reset_tx_inject``, short           30,192 passed, 7 failed      28,778 passed
``tb_punt_reports``, full               159,072 passed, 8 failed     215,328 passed
======================================  ===========================  ===========================

The other control-plane tests pass short and full, and the counts of each are in Test plan,
section Control-plane path. ``tb_line_rate_full`` reaches 11.905 Mpps with 15,000 control frames
among its 120,000 and 7.560 core cycles per dispatched packet in its full run.

Not met or not checked
----------------------

``make test-top-full`` was not run as one target, and neither were the release runs of the other
tests. The reset and inject actions are placed by times that include the host's writes of the
inject frame (about 0.22 µs a halfword), so a case whose host traffic changes must have them
placed again. The full run of ``tb_reset_tx_inject`` resets about 1 µs after its second send, and
which shares that reset drops or cuts was not examined.
