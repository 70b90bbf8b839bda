B0's changes counted on A0's first full pass
============================================

``make b0-count`` (``flow/eco/b0_count.tcl``, three threads) reads A0's
routed database of the first full pass with the parasitics that sign-off
extracted for the B0 configuration, reads the functional SDC with B0's
figures (10 ps hold uncertainty, 100 ps data slew) and ``scan_en`` free, so
that the shift paths count too, and makes the repairs that the B0 ECO will
have to make, without writing anything back::

    worst slack max 3.97
    worst slack min -16.74
    [INFO RSZ-0039] Resized 20 instances.
    [INFO RSZ-0038] Inserted 6 buffers in 54 nets.
    [INFO RSZ-0046] Found 99 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 169 hold buffers.
    added: 175  resized: 20  together 0.13% of A0's instances (limit 3%)

================================ ======== =========
Unit                             Added    Resized
================================ ======== =========
``u_axi_regs``                   111      0
``u_pred_store``                 46       1
``u_walker``                     5        1
``u_pred_write``                 4        1
``u_drain``                      3        1
``u_record_store``               3        0
``u_sequencer``                  2        0
``u_cutter``                     1        0
port drivers                     0        16
================================ ======== =========

Most hold buffers go on the paths from ``clk`` registers into the AXI read
data (``u_axi_regs``), which A0 misses too, and on SRAM inputs of the banks
(``u_pred_store``). The count rests on a database whose 24 clock-buffer nets
are unannotated in the parasitics (run record *First full pass to GDS*), so
it will be taken again on the next pass. B0's slew misses at the ports
(``rc_mi_data``) need a driver change that this count shows only as the 16
resized port drivers.

Third pass
----------

On the third pass (run record *Third pass to GDS, from the frozen RTL*),
with the parasitics of ``signoff run signoff/sbd_b0.toml --only timing``
on the same database, ``make b0-count`` printed::

    worst slack min -9.46
    [INFO RSZ-0034] Found 151 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 151 nets.
    [INFO RSZ-0046] Found 90 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 92 hold buffers.
    added: 93  resized: 1  together 0.06% of A0's instances (limit 3%)

================================ ======== =========
Unit                             Added    Resized
================================ ======== =========
``u_pred_store``                 85       0
``u_pred_write``                 4        0
``u_record_store``               3        0
``u_packer``                     1        0
port drivers                     0        1
================================ ======== =========

The crossing paths into the AXI read data need nothing here any more. The
count is a lower bound, because ``repair_design`` reports the 151 slew
nets repaired but adds one buffer. Most of them end on an ``rc_mi`` output
port, and the flow's repairs do not buffer such a net (run record *Third
pass to GDS, from the frozen RTL*). With two repeaters on each of the 151
nets, which is a guess and not a run, B0 would change about 400 instances,
0.27% of A0's.

``make b0-count`` and its script are gone. The B0 ECO (``make b0``) now
makes these repairs on A0's signed-off database and writes the same count
itself (run record *B0 ECO on A0's routed database*).
