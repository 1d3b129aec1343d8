Reset ECO on the routed top
===========================

Estimate
--------

This estimate was written after the patch and placement steps and before the
first routing run of the ECO. The patched synthesis changes two register
pins, the clear pins of ``u_tap.u_valid_sync.meta`` and ``u_tap.u_valid_sync.q``.
Their cone is one cell, the kit OR gate ``u_tap.u_valid_reset``, which is fed
by the outputs of the TAP's and the core's reset bypass multiplexers. We
expect one cell added, none moved or removed, and four nets with changed pins:
the gate's output, its two inputs and the tie net that the two clear pins
leave. The sign-off configuration of the ECO allows twice that, 2 cells added
and 8 nets rerouted, which leaves room for one antenna diode and for
neighbours that the router has to move.
