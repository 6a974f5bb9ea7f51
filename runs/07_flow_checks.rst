Flow checks on bad inputs
=========================

Each check of the flow was run once on an input that it must refuse. The
inputs were made in scratch sessions from the committed stages' databases,
and none of them is kept.

=========================  ==========================================  =====================================
check                      bad input                                   result
=========================  ==========================================  =====================================
constraint matches         an SDC line on a pin that does not exist    flow/check_log.py fails on the
nothing                    (``u_clock_reset.u_switch.no_such_cell/A``)  timer's warning, exit 1
unconstrained endpoint     hr.sdc without the output delay of ``irq``  ``FLOW FAIL unconstrained endpoint
                                                                       irq``, exit 1
supply pin off its net     the global connection rules cleared and     ``FLOW FAIL supply pin
                           one cell's VDD pin disconnected             _086679_/VDD is not on a POWER net``
illegal macro              the placed DEF with the first macro turned  ``make floorplan-check`` runs this
                           to E (flow/rotate_macro.py)                 one on every call and wants it to fail
SLVT share, scan flops     the synthesized netlist with every RVT      ``FAIL: SLVT share 94.5% is over
                           cell renamed SLVT and the LVT DFFHQNx1      28%`` and ``FAIL: flops without a
                           renamed DFFHQx4                             scan twin``, exit 1
=========================  ==========================================  =====================================

The floorplan stage also stops on a macro outside the core, turned other
than N or MY, or overlapping another, by its own test of the placed macros.
That test has not been seen to fail either, since the script places the
macros itself; the turned-macro input above exercises the same rule in the
floorplan check.
