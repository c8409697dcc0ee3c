Clock latency and the APB reset path
====================================

The clock tree is built in the flow's clock tree stage rather than left to
the tree builder. A root buffer sits under the ``clk`` pin, and a binary
trunk of ``sg13g2_buf_16`` runs along the middle of the core to 16 taps, so
that every tap is the same wire length from the root. The tree builder then
makes the leaf trees under each tap, with clusters of at most 8 registers.
Clock gates and SRAM clock pins get branches of their own, through hubs of
at most 8 branches, and every tap, gate branch and SRAM branch is padded
with ``sg13g2_buf_2`` cells ahead of its first buffer until its registers
meet the latest group. The SRAMs are aimed 0.2 ns before the mean register
arrival. ``apb_pclk`` gets a tree of its own from the tree builder.

Route-1 hung the gates and SRAMs on level 3 of the trunk and aimed the
padding at the latest group of each round. The gate, the builder's root
buffer and a gated tree of up to five levels made the gated groups the
latest, and each round of padding overshot a little, so the aim rose round
by round to a mean arrival of about 3.4 ns.

The constraints count the port budgets from the mean clock arrival at the
registers, so the budget of ``test_mode`` moves with the tree. Its way through the reset bypass to the APB registers is
bounded by the 6.45 ns crossing limit, which ignores clock latency, and
lost the whole latency::

   u_apb_regs.paddr_q[6]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    6.24    8.08   -1.84 (VIOLATED)

Fix
---

The aim is now the latest group before any padding and stays fixed, and a
pad is counted as 0.11 ns. A gate and its tree take about as long as the
trunk, so the gates hang on the root, and the leaf trees under the taps
are padded up to them. Other steps, in the order tried:

* The buffer after each gate was dropped, because the tree builder puts a
  root buffer there in any case.
* The builder hung 9 to 17 first-level buffers on some taps. Each leaf
  root with more than 8 loads is now split into runs along the longer side
  of the loads' spread, each behind an ``sg13g2_buf_8``.
* The SRAM aim follows the mean register arrival of each round, which
  keeps the SRAMs inside 0 to 0.3 ns early after the overshoot of the
  padding.

All runs below are on the earlier floorplan (3.46 x 0.94 mm, SRAM rows
along the north and south edges). Setup is the worst slack at the slow
corner after repair, on placement estimates.

==========  =============================================  ===========  ============
Run         Change                                         Mean (ns)    Setup (ns)
==========  =============================================  ===========  ============
route-1     gates and SRAMs on level 3, aim per round      about 3.4    -1.834
trial       aim fixed, gates on level 1, buffer after      2.015        -0.175
trial       gates on level 0                               1.928        -0.163
trial       no buffer after the gates                      1.841        -0.051
trial       leaf roots split, SRAM aim on the mean         1.786        -0.024
route-2     gates on the root                              1.629        +0.057
==========  =============================================  ===========  ============

In route-2 the register groups arrive within 0.081 ns of the mean and the
SRAMs 0.167 to 0.248 ns early::

   cts: balance round 0, aim 1.635 ns, mean 1.575 ns, 48 pad buffers
   cts: balance round 1, aim 1.635 ns, mean 1.626 ns, 13 pad buffers
   cts: balance round 2, aim 1.635 ns, mean 1.629 ns, 0 pad buffers

The ``test_mode`` path still pays the tree's latency. It runs about 2 mm
from its pin on the north edge (x = 2226 um) to the APB registers in the
west, and the tree cannot be made much shorter than 1.6 ns at the slow
corner on a die of this width. Route-2's routed hold
into the SRAMs is the subject of route-3.
