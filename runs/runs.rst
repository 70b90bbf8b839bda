Runs
====

Every run that decided something. The trial route ran on the working tree
of 17:56 (64 entries, before the bank writer), as its record says. Slack and hold are in ps at
the slow and fast corner of the flow's own report, area is the placed
design area in um2 (cells and macros). "n/a" means the stage had no such
figure yet.

============================ ======== ================= ======== ===== ======== ======== ===== ========= ===============================
Run                          Commit   Stage reached     WNS      TNS   Hold     Overflow DRC   Area      Record
============================ ======== ================= ======== ===== ======== ======== ===== ========= ===============================
``make model``               567556a  model check       n/a      n/a   n/a      n/a      n/a   n/a       ``models/README.rst``
bench, first integration     b25ce3c  RTL simulation    n/a      n/a   n/a      n/a      n/a   n/a       *Fill stalls at the unit boundary*
``make function``            91b9dcb  mutants (error)   n/a      n/a   n/a      n/a      n/a   n/a       *Mutant check: the netlist lost side lanes*
``make function``            91b9dcb  mutants           n/a      n/a   n/a      n/a      n/a   n/a       *Mutant check: the netlist lost side lanes*
``make synth SEQ_ENTRIES=N`` 91b9dcb  synthesis         n/a      n/a   n/a      n/a      n/a   15,229    *Cell count against SEQ_ENTRIES*
``make route`` (trial)       see rec. detailed route    +99.3    0     -8.6     0        0     16,476    *Trial route of the first floorplan*
``make place``               cf30e51  detailed place    +100.3   0     -8.0     n/a      n/a   16,704    *Placement at 56 entries*
``.ci/run``, clean clone     dea1331  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *CI in a clean clone*
own checks on bad inputs     dea1331  placed database   n/a      n/a   n/a      n/a      n/a   n/a       *Own checks on a bad input*
``make fourstate``           dea1331  RTL simulation    n/a      n/a   n/a      n/a      n/a   n/a       *Four-state simulation after reset*
``make cts``                 e99c4a5  clock tree        +6.6     0     +3.1     n/a      n/a   17,582    *Clock trees of the first full pass*
``make grt``                 e99c4a5  global route      +2.6     0     +5.0     0        n/a   n/a       *Clock trees of the first full pass*
``make route``, ``final``    e99c4a5  GDS               +2.6     0     +5.0     0        0     17,628    *First full pass to GDS*
``signoff`` groups, A0       e99c4a5  sign-off timing   +9.6     0     -11.7    n/a      0     n/a       *First full pass to GDS*
``signoff`` timing, B0       e99c4a5  sign-off timing   +9.6     0     -16.7    n/a      n/a   n/a       *B0's changes counted on A0's first full pass*
``make b0-count``            e99c4a5  scratch ECO       +4.0     0     0.0      n/a      n/a   n/a       *B0's changes counted on A0's first full pass*
restitch, scratch            e99c4a5  clock tree        -12.5    n/a   n/a      n/a      n/a   n/a       *Scan chains stitched again after the tree*
``make cts``, ``grt`` (2)    e3d183a  global route      +2.6     0     +5.0     0        n/a   n/a       *First full pass to GDS*
``.ci/run``, clean clone     ad437a7  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *CI in a clean clone*
``make cts`` (3)             149b5f9  clock tree        -14.1    n/a   +2.9     n/a      n/a   n/a       *Third pass to GDS, from the frozen RTL*
``make grt`` (3)             149b5f9  global route      -24.6    n/a   n/a      0        n/a   n/a       *Third pass to GDS, from the frozen RTL*
``make route`` (3)           149b5f9  detailed route    n/a      n/a   n/a      0        0     n/a       *Third pass to GDS, from the frozen RTL*
``.ci/run``, clean clone     ba300e0  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *CI in a clean clone*
``make eco`` (3)             ba300e0  scratch ECO       +11.9    n/a   -9.5     n/a      n/a   n/a       *Third pass to GDS, from the frozen RTL*
``signoff run --record``     769ef3c  full sign-off     +17.5    n/a   -4.5     n/a      0     n/a       *Third pass to GDS, from the frozen RTL*
``signoff`` timing, B0 (3)   769ef3c  sign-off timing   +17.5    n/a   -9.5     n/a      n/a   n/a       *Third pass to GDS, from the frozen RTL*
``signoff run`` (3, second)  215e1b7  full sign-off     +17.5    n/a   -4.5     n/a      0     n/a       *Third pass to GDS, from the frozen RTL*
``make b0-count`` (3)        215e1b7  scratch ECO       +11.9    n/a   0.0      n/a      n/a   n/a       *B0's changes counted on A0's first full pass*
``make place`` (4)           f5eb63e  detailed place    0.0      0     -18.2    n/a      n/a   16,738    *Pins over their registers*
``make cts`` (4)             33a386f  clock tree        +16.4    0     +4.9     n/a      n/a   n/a       *Clock-pin slew at TT*
``make grt`` (4)             33a386f  global route      -2.8     n/a   +5.0     0        n/a   n/a       *Clock-pin slew at TT*
``make route`` (4)           33a386f  detailed route    n/a      n/a   n/a      0        0     17,369    *Detailed routing time*
``signoff run`` (4, base)    ce35ef2  full sign-off     +27.3    n/a   -1.6     n/a      0     n/a       *Closing run of A0*
``.ci/run``, clean clone     ce35ef2  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *CI in a clean clone*
``make eco`` null (4)        ce35ef2  null ECO          +30.2    n/a   -6.6     n/a      0     n/a       *ECO on the routed database*
``make eco`` (4, first)      0dc1cc7  ECO               +24.9    n/a   +1.4     n/a      0     n/a       *Closing run of A0*
``signoff run`` (4, eco 1)   0dc1cc7  full sign-off     +20.9    n/a   +6.4     n/a      0     n/a       *Closing run of A0*
``make b0`` (first)          0dc1cc7  B0 ECO (stopped)  n/a      n/a   n/a      n/a      0     n/a       *B0 ECO on A0's routed database*
``make eco`` (4, second)     ef71d85  ECO               +21.7    0     +1.3     n/a      0     n/a       *Closing run of A0*
``signoff run`` (4, closing) ef71d85  full sign-off     +23.0    n/a   +6.2     n/a      0     n/a       *Closing run of A0*
``make b0`` (closing)        9244033  B0 ECO            +7.9     0     +4.3     n/a      0     n/a       *B0 ECO on A0's routed database*
``signoff run`` B0           9244033  full sign-off     +23.3    n/a   +4.3     n/a      0     n/a       *B0 ECO on A0's routed database*
``signoff run`` B0 --record  96a5f75  full sign-off     +23.3    n/a   +4.3     n/a      0     n/a       *B0 ECO on A0's routed database*
``make eco`` trial (5)       see rec. ECO               +13.9    n/a   -14.9    n/a      0     n/a       *Port skew*
``make signoff`` (5, 1st)    7a0135e  A0 sign-off       +6.4     n/a   +5.9     0        0     n/a       *Release 1.0*
``make b0`` trial (5)        333b8cc  B0 ECO            -1.6     n/a   +5.0     n/a      0     n/a       *Release 1.0*
``make signoff`` (5, 3rd)    163e4cb  sign-off A0, B0   +12.6    n/a   +5.7     0        0     n/a       *Release 1.0*
``signoff run --record``     163e4cb  full sign-off     +12.6    n/a   +5.7     n/a      0     n/a       *Release 1.0*
``make handoff``             163e4cb  hand-off views    +12.8    0     +5.7     n/a      n/a   n/a       *Release 1.0*
``.ci/run``, clean clone     1777578  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *CI in a clean clone*
``make signoff`` (6)         82b9926  sign-off A0, B0   +12.6    n/a   +5.7     0        0     n/a       *Release 1.0*
``signoff run --release``    82b9926  full sign-off     +12.6    n/a   +5.7     n/a      0     n/a       *Release 1.0*
``axi``, reset in transfers  82b9926  RTL simulation    n/a      n/a   n/a      n/a      n/a   n/a       *AXI reset during a transfer*
``.ci/run``, clean clone     7cb3f08  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *CI in a clean clone*
tree stage with reports      9d68803  global route      n/a      n/a   n/a      0        n/a   n/a       *Clock tree of release 1.0, step by step*
clock report, 1.0 sign-off   9d68803  sign-off database n/a      n/a   n/a      n/a      n/a   n/a       *Clock tree of release 1.0, step by step*
new ECO stage on 1.0         b623fed  sign-off          +19.1    0     +6.4     n/a      0     n/a       *Clock tree balanced at the tree stage*
trees A, B, C, E, F          4eb4712  tree stage        n/a      n/a   n/a      n/a      n/a   n/a       *Clock tree balanced at the tree stage*
tree D, make cts             4eb4712  clock tree        +13.0    n/a   -39.8    n/a      n/a   n/a       *Clock tree balanced at the tree stage*
tree D to A0 sign-off        4eb4712  sign-off          +5.4     0     +9.4     0        0     n/a       *Clock tree balanced at the tree stage*
tree D, ``make route``       baada69  detailed route    n/a      n/a   n/a      0        0     n/a       *Setup margin at the output FIFOs' clock gates*
gate skew U, tree stage      see rec. clock tree        n/a      n/a   n/a      n/a      n/a   n/a       *Setup margin at the output FIFOs' clock gates*
shallow gates W              see rec. global route      +22.1    n/a   n/a      0        n/a   n/a       *Setup margin at the output FIFOs' clock gates*
shallow gates, 50 ps, V2     see rec. global route      +55.5    n/a   n/a      0        n/a   n/a       *Setup margin at the output FIFOs' clock gates*
tree D, ECO to 25 ps         53e1e88  sign-off timing   +11.9    n/a   +9.4     n/a      n/a   n/a       *Setup margin at the output FIFOs' clock gates*
``.ci/run``, clean clone     53e1e88  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *Release run at 53e1e88*
``make signoff`` (7)         53e1e88  sign-off A0, B0   +49.9    n/a   +8.6     0        0     n/a       *Release run at 53e1e88*
``signoff run --record`` A0  16dced1  full sign-off     +49.9    n/a   +8.6     n/a      0     n/a       *Release run at 53e1e88*
``make handoff-a0``          16dced1  hand-off views    +50.5    0     +8.7     n/a      n/a   n/a       *Release run at 53e1e88*
leaf check, bad input        see rec. clock tree        n/a      n/a   n/a      n/a      n/a   n/a       *Setup margin at the output FIFOs' clock gates*
``.ci/run``, clean clone     8e693a4  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *Release run at 53e1e88*
main's head, ``make cts``    a6175cf  clock tree        +53.7    n/a   -39.8    n/a      n/a   n/a       *Release run at 53e1e88*
main's head, route, ECO      a6175cf  ECO (stopped)     +74.1    n/a   -2.5     0        n/a   n/a       *Release run at 53e1e88*
ECO stage, two rounds        98acd88  ECO to GDS        +56.8    0     +4.2     n/a      0     n/a       *Release 1.1*
``signoff run --record`` A0  98acd88  full sign-off     +44.3    n/a   +9.2     n/a      0     n/a       *Release 1.1*
``make b0``, ``--record`` B0 98acd88  full sign-off     +47.1    n/a   +5.1     n/a      0     n/a       *Release 1.1*
``.ci/run``, clean clone     9224fcb  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *Release 1.1*
``make signoff``, release    9224fcb  sign-off A0, B0   +44.3    n/a   +9.2     0        0     n/a       *Release 1.1*
``signoff run --record``     9224fcb  full sign-off     +44.3    n/a   +9.2     n/a      0     n/a       *Release 1.1*
``signoff run --release``    9224fcb  full sign-off     +44.3    n/a   +9.2     n/a      0     n/a       *Release 1.1*
``make handoff``             9224fcb  hand-off views    +44.0    0     +9.2     n/a      n/a   n/a       *Release 1.1*
``.ci/run``, clean clone     565838d  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *Release 1.1*
scratch spares, ``make cts`` see rec. clock tree        +51.5    n/a   +5.0     n/a      n/a   n/a       *Spare cells in A0*
trial route, first spares    e441ae8  route, 2 passes   n/a      n/a   n/a      0        1,633 n/a       *Spare cells in A0*
trial route, final spares    e441ae8  route, 2 passes   n/a      n/a   n/a      0        1,601 n/a       *Spare cells in A0*
``make eco``, spares         e441ae8  global route      +50.4    n/a   +5.0     0        n/a   n/a       *Spare cells in A0*
``make eco``, spares         e441ae8  ECO to GDS        -4.4     n/a   +5.0     n/a      0     17,380    *Spare cells in A0*
``make signoff-a0``, spares  e441ae8  full sign-off     +64.3    n/a   +10.0    n/a      0     17,380    *Spare cells in A0*
``make b0``, spares          e441ae8  B0 ECO (stopped)  -25.0    n/a   +5.0     n/a      0     n/a       *Spare cells in A0*
``make b1-trial`` on A0      80e2687  B1 ECO            +61.5    n/a   +4.5     n/a      0     n/a       *B1 metal-only ECO*
``make b1`` on B0            80e2687  B1 ECO            +61.5    n/a   +4.7     n/a      0     n/a       *B1 metal-only ECO*
``make signoff-b1``          80e2687  full sign-off     +64.6    n/a   +5.0     n/a      13    n/a       *B1 metal-only ECO*
``signoff-b1``, rerouted     see rec. full sign-off     +64.0    n/a   +5.0     n/a      0     n/a       *B1 metal-only ECO*
scratch floorplan, 340 um    8009f13  floorplan (stop)  n/a      n/a   n/a      n/a      n/a   n/a       *A0, B0 and B1 at the frozen outline*
``make eco``, frozen outline 8009f13  global route      +34.4    n/a   +5.0     0        n/a   n/a       *A0, B0 and B1 at the frozen outline*
``make eco``, frozen outline 8009f13  ECO to GDS        +57.2    n/a   +5.0     n/a      0     17,329    *A0, B0 and B1 at the frozen outline*
``signoff run --record`` A0  8009f13  full sign-off     +49.7    n/a   +7.6     n/a      0     17,329    *A0, B0 and B1 at the frozen outline*
``make b0``                  8009f13  B0 ECO to GDS     +57.2    n/a   +5.0     n/a      0     n/a       *A0, B0 and B1 at the frozen outline*
``signoff run --record`` B0  8009f13  full sign-off     +49.7    n/a   +2.6     n/a      0     n/a       *A0, B0 and B1 at the frozen outline*
``make b1``, M1 to M5        8009f13  layer plan (stop) n/a      n/a   n/a      n/a      n/a   n/a       *A0, B0 and B1 at the frozen outline*
``make b1``, M1 to M6        see rec. B1 route (stop)   n/a      n/a   n/a      n/a      10    n/a       *A0, B0 and B1 at the frozen outline*
``make b1``, neighbours      see rec. B1 route (stop)   n/a      n/a   n/a      n/a      43    n/a       *A0, B0 and B1 at the frozen outline*
``.ci/run``, clean clone     6ce2635  detailed place    n/a      n/a   n/a      n/a      n/a   n/a       *A0, B0 and B1 at the frozen outline*
``make pin-order``, A0, B0   6ce2635  pin orders (miss) n/a      n/a   n/a      n/a      n/a   n/a       *A0, B0 and B1 at the frozen outline*
scratch place, frozen pins   see rec. global place      n/a      n/a   n/a      n/a      n/a   n/a       *A0, B0 and B1 at the frozen outline*
``make eco``, pins restored  b1d79b7  ECO to GDS        +50.8    n/a   +2.6     n/a      0     17,342    *A0, B0 and B1 with the pins put back*
``signoff run --record`` A0  b1d79b7  full sign-off     +50.7    n/a   +7.5     n/a      0     17,342    *A0, B0 and B1 with the pins put back*
``make b0``, pins restored   b1d79b7  B0 ECO to GDS     +50.8    n/a   +4.5     n/a      0     n/a       *A0, B0 and B1 with the pins put back*
``signoff run --record`` B0  b1d79b7  full sign-off     +50.8    n/a   +2.5     n/a      0     n/a       *A0, B0 and B1 with the pins put back*
``make b1``, old B0, trial   see rec. B1 route (stop)   n/a      n/a   n/a      n/a      41    n/a       *A0, B0 and B1 with the pins put back*
``make b1``, pins restored   8cfc97e  B1 timing (stop)  +50.8    n/a   +4.5     n/a      0     n/a       *A0, B0 and B1 with the pins put back*
``make b1``, two buffers     see rec. B1 timing (stop)  +50.8    n/a   +4.4     n/a      0     n/a       *A0, B0 and B1 with the pins put back*
``make bench``, mended RTL   23f73fb  RTL simulation    n/a      n/a   n/a      n/a      n/a   n/a       *Reference origins, STATUS.busy and the SRAM check derate*
``make eco``, mended RTL     23f73fb  ECO to GDS        +67.3    n/a   +1.8     n/a      0     17,398    *Reference origins, STATUS.busy and the SRAM check derate*
``signoff run --record`` A0  23f73fb  full sign-off     +54.9    n/a   +8.2     n/a      0     17,398    *Reference origins, STATUS.busy and the SRAM check derate*
``make b0``, mended RTL      23f73fb  B0 ECO to GDS     +68.5    n/a   +5.0     n/a      0     17,400    *Reference origins, STATUS.busy and the SRAM check derate*
``signoff run --record`` B0  23f73fb  full sign-off     +55.1    n/a   +4.7     n/a      0     17,400    *Reference origins, STATUS.busy and the SRAM check derate*
``make eco``, 80 um bar      see rec. route (stopped)   +45.9    n/a   +5.0     0        n/a   n/a       *Far-load repeaters and the clock-net slew*
``make eco``, far loads      ae267f6  global route      +50.5    n/a   +5.0     0        n/a   n/a       *Far-load repeaters and the clock-net slew*
``make eco``, far loads      ae267f6  ECO to GDS        +60.4    n/a   +3.4     n/a      0     17,375    *Far-load repeaters and the clock-net slew*
``signoff run --record`` A0  ae267f6  full sign-off     +59.4    n/a   +8.4     n/a      0     17,375    *Far-load repeaters and the clock-net slew*
``make b0``, far loads       ae267f6  B0 ECO to GDS     +60.4    n/a   +5.0     n/a      0     17,376    *Far-load repeaters and the clock-net slew*
``signoff run --record`` B0  ae267f6  full sign-off     +59.4    n/a   +4.4     n/a      0     17,376    *Far-load repeaters and the clock-net slew*
``make bench``, 32d71f2 RTL  see rec. RTL sim. (fails)  n/a      n/a   n/a      n/a      n/a   n/a       *Configuration copies at the opening edge*
``make bench``, mended RTL   7221e25  RTL simulation    n/a      n/a   n/a      n/a      n/a   n/a       *Configuration copies at the opening edge*
``make eco``, mended RTL     7221e25  global route      +50.2    n/a   +5.0     0        n/a   n/a       *Configuration copies at the opening edge*
``make eco``, mended RTL     7221e25  ECO to GDS        +48.0    n/a   +4.3     n/a      0     17,327    *Configuration copies at the opening edge*
``signoff run --record`` A0  7221e25  full sign-off     +48.0    n/a   +9.3     n/a      0     17,327    *Configuration copies at the opening edge*
``make b0``, mended RTL      7221e25  B0 ECO to GDS     +48.0    n/a   +5.0     n/a      0     17,328    *Configuration copies at the opening edge*
``signoff run --record`` B0  7221e25  full sign-off     +48.0    n/a   +5.0     n/a      0     17,328    *Configuration copies at the opening edge*
============================ ======== ================= ======== ===== ======== ======== ===== ========= ===============================
