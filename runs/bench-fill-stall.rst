Fill stalls at the unit boundary
================================

The first integrated bench (commit b25ce3c) failed ``test=review``::

    RATE all 4x4 units 59..66: 769.4 cycles a unit
    ERROR cycle 52471: rate all 4x4: 769.4 cycles a unit, over 768

and ``test=workload`` printed ``FIGURE unit_cycles 768.6``. With all-inter
content MC fetch returns exactly one beat per cycle, so every cycle in which
``pred_ready`` is low is lost for good. A copy of the bench that counted
cycles inside the design (not committed) showed the stream settling into
770 cycles a unit: at each unit boundary the fill of unit k+1 starts in the
slot of unit k-1 while the drain is still reading that unit's last block,
for about 6 cycles, and ``pred_write`` waited 2 cycles a unit for banks that
the drain was reading. In the whole ``review`` run it waited 1,351 cycles on
a bank, 1,347 of them in the drain's own slot.

The fix is a bank writer stage that keeps such a write in a queue of its
bank column and writes it in a later free cycle of that bank, oldest first
per column, and holds each retire until the writes before it have landed.
With two entries per column the workload still lost a cycle; three hold it.

========================= ======== ===================== =============
Run                       Before   Two entries a column  Three entries
========================= ======== ===================== =============
``test=review`` all 4x4   769.4    not run               768.0
``test=workload``         768.6    768.1                 768.0
========================= ======== ===================== =============

The queues cost about 940 flops. A column can still fill when the fill runs
right behind the drain in one slot, which happens only when the fill is far
ahead, and then the short waits cost no output rate.
