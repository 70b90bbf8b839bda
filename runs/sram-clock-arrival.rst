SRAM clock arrival
==================

On the third pass bank 7's clock came from the register tree through one
``BUFx4`` that drove 25 fF and took 50 ps at FF. The macro was clocked 40 ps
after its write-data registers instead of 25 ps before, and sign-off found
hold short by 4.5 ps on 25 endpoints, 23 of them data inputs of banks 6 and
7. The target had been set from the mean register arrival alone, without the
driver's own delay, so a small driver on a heavy pin went unnoticed.

Fix
---

The tree hook now drives each macro's clock pin from a ``BUFx12`` placed
3 um outside the pin, with a repeater halfway when the nearest tree net is
more than 40 um away (the two record macros). It measures the driver's delay
at the fast corner, where the macro's 50 ps hold is judged, and moves the
driver to another tree net until the macro lands 25 ps ahead of the mean
clock of the registers that write it, up to four times. After repair it
prints the table below and stops the stage (FLW-951) if a macro is clocked
after its write registers at either corner.

The table from ``make cts`` at commit 33a386f (eight threads, 18 minutes,
``4_1_cts.log``), in ps. Lead is the write mean less the macro's clock::

    Macro                                        Corner Driver               Clock   Write    Read    Lead
    u_frag_queue.queue_ram.u_macro               slow   BUFx12               511.2   546.0   504.9    34.8
    u_frag_queue.queue_ram.u_macro               fast   BUFx12               304.0   326.3   299.0    22.3
    u_pred_store.bank[0].u_sram.u_macro          slow   BUFx12               424.9   479.1   622.7    54.2
    u_pred_store.bank[0].u_sram.u_macro          fast   BUFx12               250.2   282.3   375.2    32.1
    u_pred_store.bank[1].u_sram.u_macro          slow   BUFx12               424.6   466.1   622.7    41.5
    u_pred_store.bank[1].u_sram.u_macro          fast   BUFx12               250.0   272.4   375.2    22.4
    u_pred_store.bank[2].u_sram.u_macro          slow   BUFx12               520.8   555.6   621.0    34.8
    u_pred_store.bank[2].u_sram.u_macro          fast   BUFx12               309.8   329.8   374.0    19.9
    u_pred_store.bank[3].u_sram.u_macro          slow   BUFx12               520.3   555.8   621.0    35.5
    u_pred_store.bank[3].u_sram.u_macro          fast   BUFx12               309.3   329.9   374.0    20.6
    u_pred_store.bank[4].u_sram.u_macro          slow   BUFx12               520.6   555.9   620.8    35.2
    u_pred_store.bank[4].u_sram.u_macro          fast   BUFx12               309.8   330.1   374.0    20.3
    u_pred_store.bank[5].u_sram.u_macro          slow   BUFx12               482.5   520.3   620.8    37.8
    u_pred_store.bank[5].u_sram.u_macro          fast   BUFx12               287.8   309.5   374.0    21.7
    u_pred_store.bank[6].u_sram.u_macro          slow   BUFx12               455.9   493.7   621.0    37.9
    u_pred_store.bank[6].u_sram.u_macro          fast   BUFx12               270.0   290.2   374.3    20.1
    u_pred_store.bank[7].u_sram.u_macro          slow   BUFx12               455.6   497.0   621.0    41.5
    u_pred_store.bank[7].u_sram.u_macro          fast   BUFx12               269.8   291.6   374.3    21.8
    u_record_store.slot[0].u_sram.u_macro        slow   BUFx12, repeater     404.7   450.2   473.3    45.5
    u_record_store.slot[0].u_sram.u_macro        fast   BUFx12, repeater     240.8   266.5   278.0    25.7
    u_record_store.slot[1].u_sram.u_macro        slow   BUFx12, repeater     407.1   450.2   473.3    43.1
    u_record_store.slot[1].u_sram.u_macro        fast   BUFx12, repeater     242.9   266.5   278.0    23.6

Every macro is clocked 20 to 32 ps ahead of its write registers at FF and
35 to 54 ps at SS. The read side has the rest of the cycle, since the read
registers are clocked later still in every bank. After repair the stage ended
at +16.4 ps setup and +4.9 ps hold with 561 hold buffers, against 7,092 on
the first full pass, whose macros had a tree of their own.

================================== ===================== =====================
Figure                             Third pass            Commit 33a386f
================================== ===================== =====================
Bank 7 clock driver                BUFx4, 25 fF load     BUFx12 at the pin
Bank 7 lead at FF                  -40 ps (late)         +21.8 ps
Smallest lead of the 11 at FF      -40 ps                +19.9 ps (bank 2)
Hold after the tree (flow)         +2.9 ps               +4.9 ps
Hold at sign-off (FF)              -4.5 ps, 25 endpoints see *Closing run*
================================== ===================== =====================

The arrivals are the flow's, on placement parasitics. The sign-off figure
for hold comes from the closing run's extraction.
