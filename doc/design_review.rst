======================
kemnay-sbd plan review
======================

The plan was reviewed before any design work by working concrete cases
through it. Each finding below has a failing case, and the plan was fixed as
stated. No requirement was eased. Tests are testbench runs, named as given to
``+test=``, and all eleven pass on the current RTL. Status is "covered" once
the named test or run exists and passes, "partial" where only part of the
case is exercised, and "planned" until the run exists.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 64x64 superblock coded as one inter block closes its unit before the
       cutter counts the fragment, so the unit is released with a count of
       zero and drains stale samples.
     - Serious
     - The close mark travels behind the unit's last fragment and takes effect
       in the update that counts it. A count falls only when a fragment's last
       beat has been written.
     - ``review``
     - covered
   * - R2
     - In a 128x128 VERT superblock, block A's unit-2 part waits for unit 0's
       release with block B's unit-1 fragment behind it, so the drain idles
       about 768 cycles a superblock, and the first such superblock can
       deadlock.
     - Serious
     - Parts of later units are parked, two deep, and fragments leave in unit
       Z order.
     - ``review``, Murphi message model
     - covered
   * - R3
     - With returns in any order, a held beat of unit n+2 stops unit n+1's
       returns, and unit n+1 completes about 800 cycles late.
     - Serious
     - MC fetch returns fragments in acceptance order (an interface rule), and
       fragments leave in unit Z order.
     - ``review``, ``workload``
     - covered
   * - R4
     - Four inter 4x4 blocks of one 8x8 area share 4x2 chroma granules, so
       the whole-word write of one wipes another, and an intra block in the
       group changes the chroma vector.
     - Serious
     - Chroma beats carry a Cb quad with its Cr quad, one descriptor covers a
       fragment's luma and chroma, and a group's inter chroma block after an
       intra block carries the whole area, whose beats replace the pieces.
     - ``subgroups``
     - covered
   * - R5
     - An upright 84 um record macro needs 88 um with halos, more than the
       86 um core at 52% and 4:1, and it walls off M1 to M4.
     - Serious
     - The record macros stand upright (R0) side by side against the east
       edge, pins to the west, with a 10 um pin channel for the eastern one,
       whose nets cross the western macro on M5 and M6. The core is 87.2 um
       high, so the macros stand 0.81 um above the south edge and 2.40 um
       below the north edge on the rows' grid. The flow and sign-off read
       the kit's abstract unchanged.
     - Trial route of the record macros' nets (run record *Record macros
       upright on the kit's abstract*): 266 of 266 signal pins reached on
       each, no violation; then the closing run to GDS
     - covered
   * - R6
     - The 941 SRAM input pins (50 ps hold) would need 450 to 950 hold
       buffers in B0, up to 1.9% of instances against its 3% limit.
     - Serious
     - Each SRAM clock pin is driven by a buffer at the pin and lands 20 to
       32 ps ahead of its write registers at FF, and the flow repairs hold
       with margin to sign-off.
     - B0 ECO on the closing A0 database (run record *B0 ECO on A0's routed
       database*): 56 hold buffers in all, 0.09% of A0's cells, and B0's
       sign-off passes hold at FF with 10 ps
     - covered
   * - R7
     - After a core reset in mid-traffic, a tracking entry behind a closed
       clock gate never sees the synchronous reset and stays valid.
     - Moderate
     - Every user of ``clock_gate`` ORs its domain's synchronised reset into
       the gate's enable.
     - ``core_reset``, and the four-state simulation ``make fourstate``
     - covered
   * - R8
     - An AXI reset during a write clears the slave at the edge where the
       registered ``awready`` completes the handshake, so no response
       follows. ``mi_ready`` and ``pred_ready`` do the same at a core reset.
     - Moderate
     - Ready registers take their reset one stage earlier than the logic
       behind them.
     - ``core_reset`` for ``mi`` and ``pred``. ``axi`` offers a write
       through four AXI resets, whose reset edge falls on the handshake edge
       or one or two edges after it. No write may be taken from the reset
       edge on, no response may follow it, the register must read its reset
       value, and a write offered in the first cycle after the reset must be
       answered. Four reads are offered through resets placed in the same
       way, with the same checks, and a read in the first cycle after the
       reset must return the reset value.
     - covered
   * - R9
     - A one-cycle core event counted on ``axi_clk`` is missed when it falls
       between two ``axi_clk`` edges, which is half of all events.
     - Moderate
     - Status and counters stay on ``clk`` and are read over the timed
       synchronous path.
     - ``axi``
     - covered
   * - R10
     - With 64 entries, tag 70 or the tag of a free entry reads a stale entry
       and decrements a live unit's count.
     - Moderate
     - Each entry has a valid bit. Such beats are dropped and counted.
     - ``badtags``
     - covered
   * - R11
     - At one fragment every 3 cycles, 32 entries cover only about 93 cycles
       of round trip, and the round trip had no bound.
     - Moderate
     - MC fetch's round trip is bounded at 90 cycles (an interface rule), and
       the entries are sized against it (case F4 below).
     - ``review`` (all-4x4 at 768 cycles a unit, 64 entries)
     - covered
   * - R12
     - The ``pred_ready`` hold decision comes three or four beats after the
       held beat arrives, which overruns a one-entry skid buffer.
     - Moderate
     - A return FIFO one entry deeper than the hold loop, with ``pred_ready``
       from its free space and the check at its head.
     - ``backpressure``
     - covered
   * - R13
     - In a 128x128 VERT_A superblock the bottom-left block's only fragment
       lies in unit 2, which has no store space until unit 0 is released, so
       it cannot meet 8 cycles.
     - Moderate
     - None needed. Waiting for store space is back-pressure, so the bound
       applies to admitted units with the queue empty and ``frag_ready``
       high.
     - Record-to-request check in every run
     - covered
   * - R14
     - The fragment queue (21.6 um plus halos) does not fit the 22 um north
       band, and there it would cut the return bus.
     - Minor
     - The queue stands east of the bank row with the ``frag`` pins above it.
     - Floorplan check in ``make ci`` (queue upright east of the bank row,
       ``frag`` pins on the north edge)
     - covered
   * - R15
     - When unit 1 has no inter blocks it is released right after unit 0, and
       unit 3 takes slot 1 while unit 0 still drains, so four units are live,
       not three.
     - Minor
     - Four live units, with unit fields sized for them.
     - ``intra``, Murphi message model
     - covered

Further cases
=============

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Parking tested admission, not Z order. In a 128x128 VERT_A superblock
       whose unit 0 is intra, unit 2 is admitted before unit 1 closes, so a
       second record arriving after a gap would hang the cutter or issue
       unit 2 before unit 1.
     - Serious
     - A part is parked until its unit is the current one in Z order and
       admitted.
     - ``review``, Murphi message model
     - covered
   * - F2
     - After a core reset in mid-frame, the walker starts a new frame while
       the entropy decoder continues the old one, so every later position is
       wrong.
     - Serious
     - The entropy decoder shares ``rst_n``, and the first record after a
       core reset opens a frame.
     - ``core_reset``
     - covered
   * - F3
     - Hold between ``clk`` and ``axi_clk`` had no allowance for skew between
       the two clock ports, so a crossing could fail hold in the SoC.
     - Moderate
     - A maximum port-to-port skew of 10 ps in the integration notes, added to
       the uncertainty between the two clocks in both revisions' constraints.
     - Sign-off timing of both revisions in the release run (setup and hold
       between the two clocks pass with the 10 ps in the uncertainty)
     - covered
   * - F4
     - An entry lives from allocation through the queue, the 90-cycle round
       trip, the beats, the return pipeline and retire (104 cycles), so
       32 entries cannot sustain 768 cycles a unit on all-4x4 content.
     - Moderate
     - The least entry count (35) is derived from the whole lifetime, and
       ``SEQ_ENTRIES`` is restricted to 40 to 96. It is set to 56,
       nearest the planned cell count.
     - ``review``, ``workload`` at 56 entries
     - covered

Protocol model findings
=======================

The Murphi models found three faults that changed the design. Each rejected
rule is kept as a switch in its model, and its trace is a case of the
``counterexamples`` run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - Intra units are released as fast as they close. With unit 0 held by
       reconstruction and units 1 to 3 intra, unit 4 is admitted, and its
       beats overwrite unit 0's samples because the two-bit unit numbers
       alias.
     - Serious
     - Release hold: unit n is released only once the drain and the packer
       have both finished unit n-2.
     - ``counterexamples`` (``RELEASE_HOLD``), ``intra``, ``edges``
     - covered
   * - M2
     - The park lets out its oldest entry only. A part of the current unit
       parked behind a part of a later unit never leaves, and the block
       deadlocks.
     - Serious
     - The oldest parked part of the current unit leaves first, wherever it
       sits in the park.
     - ``counterexamples`` (``PARK_FIFO``)
     - covered
   * - M3
     - The free-tag register loads from the current valid bits, so two
       fragments allocated on consecutive cycles get the same tag.
     - Serious
     - The free-tag register is loaded from the valid bits with the entry
       being allocated counted as taken.
     - ``counterexamples`` (``FREE_TAG_FROM_REGISTERS``)
     - covered

Architecture changes since the plan
-----------------------------------

Changes to the plan's architecture made after its review are listed here
with the case that called for them. Both were then read against the
requirements, the specification and the RTL, case by case (unit boundaries
with fill and drain in one slot, incomplete region buffers, last beats,
intra units, full queues, back-pressure and return stalls, a core reset in
mid-traffic, the queue's one-cycle budget and held retires against the unit
rate). Nothing was run for that reading. It showed no serious or moderate
fault and the three minor ones in rows A1-a to A1-c.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - With all-inter content MC fetch returns one beat per cycle with no
       slack. At each unit boundary the fill of unit k+1 overlaps the drain
       of unit k-1 in one slot for about 6 cycles, and waiting for the
       drain's banks cost 2 cycles a unit (770 against 768).
     - Serious
     - A bank writer keeps such writes in three-entry column queues and
       holds each retire until the writes before it have landed.
     - ``review`` (all 4x4), ``workload``
     - covered
   * - A2
     - Consecutive beats spread over all eight banks let a fill and a drain
       in different slots meet on one bank, and a merged side word needed a
       bank read.
     - Moderate
     - Each slot keeps to four interleaved banks, side words are shared by
       the four beats of a bank column in a 16-beat block, and two region
       buffers supply the other lanes, so every beat is one main and one
       side write.
     - every bench run
     - covered
   * - A1-a
     - Beat 0 of unit k+1 in slot 0 arrives while the drain reads bank 0.
       Its main word is queued in column 0 and its side word goes straight
       to bank 2 at address 192, so the two land in different cycles, but
       the specification said that both words of a beat are written in the
       same cycle.
     - Minor
     - Text only. The specification (Prediction store, Packing) says that
       each write lands in order within its bank column, with this case as
       the example.
     - every bench run (the RTL is unchanged)
     - covered
   * - A1-b
     - The specification named ``pred_store`` as the source of the banks
       that the drain reads next cycle. They come from the drain's plan
       register ``plan_read``, which the writer registers as ``read_now``,
       and the argument that no write is dropped rests on ``read_now``
       equalling the read enable ``rd_en`` in every cycle.
     - Minor
     - Text only. The specification (Prediction store, Bank schedule) names
       ``plan_read`` and states that relation.
     - every bench run (a dropped write shows as a wrong sample)
     - covered
   * - A1-c
     - The retire hold cannot be seen at any port. A queued write of unit u
       waits only for reads of unit u-2 in its slot, which end at least 768
       cycles before the drain reads unit u, so a copy of the RTL without
       the hold passes every bench run, and a mutant that deletes the hold
       would survive.
     - Minor
     - The hold is kept. ``retire_order_check``, bound into ``bank_writer``,
       fails when a tag retires while a write queued before its last beat
       is still in a column queue.
     - ``make retire-check`` (in CI) and run record *Retire hold seen by an
       internal check*: 11 of 11 runs pass on the RTL, 10 of 11 fail on a
       copy without the hold
     - covered by ``make retire-check``; sign-off's bench may not reach
       inside the design, so its mutant runs do not carry the check

Release 1.1 plan: clock tree rebuilt, no clock edits after routing
------------------------------------------------------------------

The plan for release 1.1 was read against the requirements, the B0
conditions, the specification's Clocking and ECO sections, the tree hook,
both ECO scripts and the sign-off rules for frozen designs and port skew.
Nothing was run for that reading. It showed five serious faults, each fixed
in the plan before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A stop at the tree stage on a 35 ps port-register bound judges an
       estimate. A tree at 36 ps on placement parasitics would end the run
       with nothing routed, and one at 34 ps can still exceed 50 ps at
       sign-off.
     - Serious
     - The tree stage stops only on a macro clocked after its write
       registers. The port-register bound is judged at global route and
       at sign-off, and a tree that misses it is still routed.
     - run record *Release 1.1* (port skew 39.3, 32.4 and 27.7 ps at SS,
       TT and FF)
     - covered
   * - C2
     - A0's ECO stage locks only unresized cells, so a setup repair that
       upsizes a launching flop moves it and fails the frozen clock-tree
       check.
     - Serious
     - Clock nets and tree buffers are dont_touch and sequential cells
       dont_use in A0's ECO stage, as in B0's.
     - A0's frozen check in every sign-off since release 1.1
     - covered
   * - C3
     - A rule of no sink a stage deeper than its neighbours would remove
       the far-load repeaters (66 and 72 ps of clock slew at TT without
       them) and the SRAM drivers' lead.
     - Serious
     - Balance is judged in delay at each corner. SRAM drivers keep their
       lead and are judged by the macro table of the clock report.
     - the tree stage's clock report, run record *Clock tree balanced at
       the tree stage*
     - covered
   * - C4
     - Keeping ``placement`` in B0's frozen check fails on the first
       resized or removed cell.
     - Serious
     - B0 keeps ``placement`` only while its repairs add buffers alone.
     - B0's frozen check (6 of 6 in release 1.1)
     - covered
   * - C5
     - A release that goes on with a missed margin contradicts
       ``--release``, and margins written into sign-off would turn a
       signed-off 1.0 into an open 1.1.
     - Serious
     - Margins are read from sign-off's figures and never written into
       it. A release needs SIGNOFF PASS, ``--release`` and no margin worse
       than the last release.
     - run record *Release 1.1*
     - covered

Release 1.2 plan: spare cells, metal-programmable ID and revision B1
--------------------------------------------------------------------

The plan for release 1.2 was read against the requirements, the register
block's RTL, the interface's Registers and Resets sections, the SDC's
uncertainty terms, B0's ECO script, the sign-off tool's frozen, equivalence
and ECO notes, and release 1.1's figures. Nothing was run for that reading.
It showed five serious faults and six minor ones, each fixed in the plan
before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A patch copied from B1's synthesis as the changed registers' cones
       takes 200 to 250 spares for two 32-bit saturating counters, and
       cones of the D inputs alone miss the counters' clock-gate enables,
       so a clear would act only in a cycle with an error event.
     - Serious
     - The patch is the smallest difference against B0's netlist, written
       by hand: one reset-or-clear net per counter at its reset inputs and
       its gate's enable, the decode and its register, one response term
       and the ID re-tie. B1's synthesis is only equivalence's reference.
     - B1's bench run ``clear`` (a clear with no error event; a copy without the gate term fails it); B1's equiv and rtl checks
     - bench covered; equiv open until B1 signs off
   * - D2
     - B1's hold was stated as 10 ps, but the SDC adds 10 ps of port skew
       between ``axi_clk`` and ``clk``, so the clear's crossing is held to
       20 ps, and metal cannot add a hold buffer. A 33-load clear net on a
       small spare would also fail 100 ps of slew.
     - Serious
     - B1's target is B0's SDC figures. Groups carry delay cells and
       buffers of x4 and x6, and the mapping is tried on the new A0 before
       the base is accepted.
     - the trial ECO on the spare build's A0 (run record *B1 metal-only ECO*: hold +77.6 ps at FF on the clear's crossing with 20 ps of uncertainty); B1's stage on main's head's B0 (run record *A0, B0 and B1 with the pins put back*: hold +4.5 ps, but the clear flop's net at up to 130.1 ps and one counter's 33 reset pins on one BUFx6f at up to 122.5 ps against 100; with a BUFx4 after the flop and two BUFx6f a counter, those are met and each delay cell's output driving two buffers reads up to 224.8 ps)
     - open: the delay cells' outputs need a buffer each
   * - D3
     - The ECO router redraws neighbours and clock wires (release 1.1's
       ECO stage redrew one clock leaf), the frozen clock-tree check holds
       cells and sinks but not wires, and a layer list chosen after the run
       passes by construction.
     - Serious
     - The allowed layers are chosen from the mapping before the run and
       the rest held in ``[frozen] layers``. The stage fails on a redrawn
       clock net and lists every other redrawn net.
     - the stage's own wire comparison on main's head's B0 (run record *A0, B0 and B1 with the pins put back*: no clock net redrawn, 151 other nets listed, no shape above M6) and B1's frozen check, not run there since the stage stops on slew
     - partial: no B1 sign-off
   * - D4
     - Clocked spare flops spread over the strip could join the split
       leaves of the worst port registers, which sit 0.7 ps inside the
       40 ps aim.
     - Serious
     - Spare flops are few, in control-logic groups only, away from the pin
       bands and from the leaves of port registers.
     - the tree stage's move of spare flops off port-register leaves (four flops moved on main's head); A0's port skew at sign-off, 37.2 / 32.5 / 30.5 ps at SS / TT / FF (run record *A0, B0 and B1 with the pins put back*)
     - covered
   * - D5
     - Spares sized for B1 would only prove that a fix known in advance
       fits spares placed for it.
     - Serious
     - One general recipe on a regular pitch, not sized for B1. B1 draws
       from the groups in reach, and its run record names the group of each
       spare used. A plan that cannot carry B1 is revised as a whole.
     - B1's mapping tables in run records *B1 metal-only ECO* and *A0, B0 and B1 with the pins put back*
     - covered
   * - D-a
     - ``runs/signoff.csv`` has no B1 row, and A0's figures move with the
       spares.
     - Minor
     - A ``--record`` run of each configuration lands before the release
       run.
     - ``runs/signoff.csv``, written by ``signoff run --record`` of A0 and B0 in the work folder (run record *A0, B0 and B1 with the pins put back*)
     - partial: A0 and B0 written, no B1 row
   * - D-b
     - B1's bench could exceed the bench's limits or leave the error events
       undefined at the ports.
     - Minor
     - B1's bench keeps to twelve runs and 40 seconds, and the specification
       defines the events at the ports (a bad beat's ``pred`` handshake, an
       invalid record's ``mi`` handshake).
     - B1's bench (12 runs, 3.2 s of simulation)
     - covered
   * - D-c
     - The interface had no row for a read and a clear of one counter in one
       cycle, or for an AXI reset after a clear's handshake.
     - Minor
     - Both rows are in the interface's Shared addresses and resources
       section, and the bench runs both cases.
     - B1's bench run ``clear``
     - covered
   * - D-d
     - A spare check that compares only names and types passes a moved
       spare, and the floorplan's tie repair replaces the ID tie cells with
       one per load and deletes the unloaded ones.
     - Minor
     - The spare check compares places as well. The ID tie cells are held
       dont_touch from the floorplan on, so each keeps its one load.
     - the spare check after every stage; the floorplan hook's count of ID
       tie cells
     - covered
   * - D-e
     - The scan text and the own scan checks did not allow flops outside
       the chains.
     - Minor
     - The specification's Test section and the scan checks name the spare
       flops as the only non-scan flops besides the reset synchronisers.
     - ``make scan-shift``
     - covered
   * - D-f
     - An ID that also told A0 from B0 would need a metal change in B0.
     - Minor
     - The ID tells only B1 apart, since A0 and B0 share one RTL.
     - the bench's ID check on each revision
     - covered
