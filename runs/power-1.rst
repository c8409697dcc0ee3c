power-1: where version 1.1 spends its power
===========================================

Version 1.1 draws 136.79 mW on the workload (sign-off ``power``, typical
corner, functional mode, signoff-6). This record reads that figure apart
from sign-off's own tables of the signoff-6 build of commit ``926b878``:
``power/instances.tsv`` (internal, switching and leakage power of every
instance) and ``activity/activity.tcl`` (the toggle rate of every pin in the
workload run). ``scripts/power_breakdown.py`` sums them by cell class, by
unit and by flop bank::

   python3 scripts/power_breakdown.py OUT/power/instances.tsv OUT/activity/activity.tcl

By cell class
-------------

=====================  =======  ===========  ============  ==========  ========
Class                  Cells    Internal mW  Switching mW  Leakage mW  Total mW
=====================  =======  ===========  ============  ==========  ========
SRAMs                  12       56.12        0.01          0.002       56.13
Flops                  8,299    44.72        1.77          0.006       46.50
Clock tree buffers     2,058    12.61        10.05         0.001       22.66
Combinational cells    56,441   4.15         6.53          0.007       10.69
Other buffers          9,175    0.28         0.49          0.001       0.77
Clock gates            16       0.04         0.01          0.000       0.05
=====================  =======  ===========  ============  ==========  ========

Leakage is 0.017 mW, so the figure is all dynamic power. Three classes hold
92% of it.

SRAMs
   The ten stage SRAMs draw 11.21 mW a stage pair and the two input SRAMs
   0.10 mW. The Liberty views charge 37.8 pJ a read, 48.4 pJ a write and
   0.3 pJ a clock edge with the memory disabled and ``A_REN`` high. The
   workload has ``A_MEN`` high on 96.0% of cycles, which is 95 reads and
   one write a half in each 100-cycle slot. The filter needs exactly those
   95 taps a half (*Calamine-PEX specification*, section *Slot schedule*),
   so no access can go, and the disabled cycles cost 0.3 pJ each. The SRAMs
   are left as they are.

Flops
   An idle scan flop on the free-running clock draws 5.4 uW, nearly all of
   it internal power of its clock pin, whatever its data do. 4,543 of the
   8,299 flops change their output in under 1% of cycles and draw
   20.37 mW. Of the rest, the MAC pipelines (sums, held coefficients,
   partial products and accumulators, 2,655 bits, 17.3 mW) and the schedule
   bus (``sched_out``, ``coef``, ``tap``, ``slot_cycle``) load on nearly
   every cycle of the slot, as the filter needs.

Clock tree
   The 1,137 leaf buffers under the trunk taps draw 12.53 mW, 1.54 uW for
   every register clock pin they drive, and the tree levels between them
   and the taps 6.28 mW. The trunk, hubs, branches, pads, the ``apb_pclk``
   tree and the trees behind the 16 gates draw the remaining 3.85 mW.

Combinational cells and wires
   Most of the 10.69 mW is switching power in the multipliers and adders of
   the 18 MACs. The longest nets, the schedule bus from stage to stage, are
   counted with the flops and buffers that drive them.

Idle flop banks
---------------

The flops that change in under 1% of cycles are mostly whole banks that
load once a slot or once a composite sample. The largest, summed over the
five stages:

=====================================================  =====  ===========  ======  ============
Flop bank                                              Bits   With enable  mW      Output moves
=====================================================  =====  ===========  ======  ============
``u_stage_k.centre``                                   240    240          1.49    0.0004
``u_stage_k.bypass``                                   240    240          1.47    0.0004
``u_input.read_word``                                  128    128          0.84    0.0000
``u_stage_k.u_mac_q.rounded``                          125    125          0.80    0.0003
``u_stage_k.u_mac_i.rounded``                          125    125          0.80    0.0003
``u_stage_k.u_mac_env.rounded``                        125    125          0.74    0.0002
``u_stage_k.u_vector.angle``                           100    100          0.64    0.0004
``u_stage_k.u_rotate.out_i``, ``out_q``                160    160          1.02    0.0004
``u_stage_k.sample_env``, ``sample_i``, ``sample_q``   224    224          1.37    0.0004
``u_stage_k.out_env``, ``out_i``, ``out_q``            240    240          1.45    0.0004
``u_input.write_word``                                 64     64           0.32    0.0001
``u_interp.sum_i``, ``sum_q``                          84     84           0.54    0.0017
``u_stage_k.floor_level``                              80     0            0.44    0.0000
=====================================================  =====  ===========  ======  ============

"Output moves" is the share of clock cycles in which the flop's output
changes. Every bank in the table but ``floor_level`` already has an enable
in the RTL, so synthesis builds it as a flop with a hold multiplexer that
is clocked on every cycle. ``floor_level`` and the other FLOOR and CARRIER
copies load the broadcast on every cycle, although it changes only when a
new LEVELS pair is applied.

Measures and their predicted gain
---------------------------------

Clock gates on the enabled banks (A)
   Every enabled bank that loads once a slot or less gets a gate of its own
   through ``pex_clock_gate``, with the RTL enable as the gate's enable, so
   that each register's next state is unchanged. The banks of the table
   and their smaller neighbours hold 2,042 flops that draw 12.63 mW; behind
   closed gates they would draw about 0.2 mW. Their leaf buffers go quiet
   with them: 2,042 x 1.54 uW = 3.1 mW. The tap trees lose a quarter of
   their sinks, which should take about 1.5 mW off the levels above the
   leaves. Against that, 59 new gates at about 3 uW each, their branch
   buffers and hubs (about 1.1 mW), and more pad buffers for balance
   (about 0.5 mW). Predicted: 15.2 mW less, 121.6 mW.

Gates that open on a change (B)
   The FLOOR copy in each stage (``floor_level``) and the FLOOR and CARRIER
   copies of the output unit load their source on every cycle. A gate that
   opens only when the source differs from the copy leaves every value as
   it was, since a load of an equal value is no change. 128 flops draw
   about 0.70 mW, plus 0.20 mW of leaf buffers, for 6 gates and their
   comparators, which switch only when LEVELS changes. Predicted: 0.8 mW
   less. The forward copies in ``sched_out`` (160 bits) would save another
   1.1 mW, but a gate that compares a forward copy with its own output gives
   that schedule register loads in two stages, which the specification
   forbids. The first layout with them failed the fanout check on 160
   registers, and they were taken out of the measure.

Together, the prediction is 120.8 mW, 11.7% below version 1.1 and 2.2 mW
under the goal of 123 mW.

Left out
   The SRAM accesses, for the reason above. The MAC pipelines, which load
   on 96 of 100 cycles. The interpolator's pipeline registers (``add_*``,
   ``mul_*``, ``part_*``, about 300 bits), which load every cycle and hold
   a valid value on about 3 cycles of 104: they have no enable in the RTL,
   so a gate would change what they hold between valid values, and the
   register-for-register equality with version 1.1 would be lost for about
   1.3 mW. The schedule's own copies in ``pex_sched`` (64 bits, 0.4 mW), which feed both ends of the block.
