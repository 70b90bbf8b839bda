Four-state simulation after reset
=================================

``make fourstate`` (``scripts/fourstate.sh``) compiles the RTL of
``design.json`` with Icarus Verilog 13 (``-g2012``) around
``tb/sbd_fourstate_tb.v``, which holds both resets low for eight core
cycles with every input idle and every data input unknown, releases them,
and runs 200 cycles. From the fourth core edge on, every control output
(the valids and readies of each channel, the AXI handshakes, and the
``_last`` marks while their valid is high) must be known.

Icarus first refused the RTL on two assignments to part-selects of a struct
member in ``pred_write``; those vectors are now built in local signals and
assigned whole (commit that adds this record). On the current RTL::

    FOURSTATE PASS: every control output known after reset for 204 cycles

On a copy of the RTL in which the skid buffer's ready register has lost its
reset, the check failed as it should::

    FOURSTATE FAIL cycle 4: control outputs x0000000000
    FOURSTATE FAIL: 1 cycles with an unknown control output

The check covers reset with idle inputs only; an unknown reaching a control
output in mid-traffic is left to the bench and the gate-level runs.
