Hand-off models against the routed top
======================================

The hand-off views of both levels were written by ``make handoff`` at commit
``b9cf176``, from the layouts that ``make eco-engine views-engine eco-top``
built at commit ``feacacc``, with the parasitics of ``signoff run ... --only
parasitics,slack`` on those layouts (setup +186.4 ps and hold +7.9 ps at the
top, as in the full sign-off). ``make check-model`` then compared the top's
SS and FF models with the routed netlist, port by port.

Results
-------

Both sessions of each corner read the function-mode SDC without
``set_driving_cell``, as the models are written. The driven rows read the SDC
as committed, with a ``BUFx4`` on every input, and are reported only.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, largest difference
     - hold, largest difference
     - over 5 ps
     - driven: setup, hold
   * - SS
     - 1.1 ps
     - 5.7 ps
     - 1 of 940
     - 18.9 ps, 15.7 ps (205 over 5 ps)
   * - FF
     - 1.7 ps
     - 2.7 ps
     - 0 of 940
     - 9.3 ps, 8.2 ps (71 over 5 ps)

The check fails on one port::

    FAIL SS hold  s_axil_bready  axil_clk->axil_clk  netlist -244.8  model -250.5  difference -5.7 ps
    SS hold: 470 port slacks, largest difference 5.7 ps, 1 over 5.0 ps
    MODEL CHECK FAIL

The model is pessimistic there. The router's timer, which writes the models,
gives the last ``AO32x1_ASAP7_75t_R`` on that path (``_65021_``) 23.5 ps,
where the sign-off timer and OpenSTA give 29.2 ps. Both timers agree on the
rest of the path. The limit stays at 5 ps, so the item is open.

With a driving cell on the inputs, the model is pessimistic for setup and
optimistic for hold on inputs whose first cell stands far from the pin
(``rec_in_data[124]``: 29.5 fF on the port's net, driver delay 65.9 ps in
the netlist and 43.1 ps into the model's lumped pin). The integration notes
ask the chip for 10 ps of extra hold margin on those inputs.

Failing on bad inputs
---------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the FF models given as the SS models
     - 913 port slacks off, up to 348.6 ps (``rec_out_data[67]`` setup)
   * - no netlist in the model folder
     - ``FAIL: missing input .../rxe_top.v``
   * - no SPEF in the model folder
     - ``FAIL: missing input .../rxe_top_SS.spef``

A model written from the committed SDC, driving cell left in, came out byte
for byte equal to the hand-off model, so the router's model writer leaves
the driving cell out of its arcs. That input does not separate good from bad
here, and the flow keeps the SDC without ``set_driving_cell`` for a writer
that would count it.

OpenROAD's own ``write_timing_model`` was tried at SS on the same layout. Its
model lies up to 39.2 ps (setup) and 33.2 ps (hold) from the netlist, because
it writes the arcs without the SDC's derates, so the router's writer was
kept.

Not checked
-----------

The partition's models were not compared. The reset ports are timed by
``set_max_delay`` alone and are left out of the comparison. Shift mode was
not compared.

Release run and further attempts
--------------------------------

In the release run (``make signoff`` on a clean checkout of ``9918c5a``) the
check failed on the same port, 5.9 ps pessimistic at SS
(netlist -253.1 ps, model -259.0 ps); every other port at SS and FF lay
within 2.7 ps. Three ways to close it were tried:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the open timer's own model writer in place of the router's
     - up to 39.2 ps off, because it leaves the SDC's derates out of the arcs
   * - the router's timer with another delay calculator
     - the router ignores ``set_delay_calculator``: -259.0 ps on the routed
       netlist itself with the default, ``dmp_ceff_two_pole`` and
       ``arnoldi``, so the model is true to the timer that wrote it
   * - the open timer with other delay calculators, for comparison
     - -253.1 ps (default and ``dmp_ceff_elmore``), -255.4 ps
       (``dmp_ceff_two_pole``), -255.2 ps (``arnoldi``)

The 5.9 ps is a difference of the two timers on the routed netlist, not of
the model against its timer.

Cause and fix
-------------

``report_dcalc`` on the last ``AO32x1`` of the path (``_65021_``, pin B2 to
Y, falling) showed the same input slew (16.6 ps) and load (0.47 fF) in both
timers. The router's timer then takes 6.0 ps off the delay (5.7 ps after the
early derate) because it times inputs of a gate that carry one signal as
switching together; the sign-off timer times them one by one. The router has
a setting for this, which ``tools/README.rst`` (section Hooks) records. From
commit ``0ea7f4f`` a hook sets it, and from ``9d86bc5`` the hand-off views
source that hook before each model is written. The layout stages keep the
router's default, which is the more pessimistic for hold.

Release 1.0 was then built again from a clean checkout of ``9d86bc5`` by
``make signoff SIGNOFF_FLAGS=--record``. Its layouts, netlists and sign-off
figures equal those of the ``9918c5a`` run (``runs/signoff.csv`` unchanged,
the ECO stage's DEF of each level and the routed netlist byte for byte the
same), and ``make check-model`` passed:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, largest difference
     - hold, largest difference
     - over 5 ps
     - driven (not judged): setup, hold
   * - SS
     - 1.0 ps
     - 0.8 ps (was 5.9 ps at ``s_axil_bready``)
     - 0 of 940
     - 21.1 ps, 17.4 ps
   * - FF
     - 0.7 ps
     - 0.5 ps (was 2.7 ps)
     - 0 of 940
     - 12.0 ps, 10.6 ps

The check was seen to fail on two bad inputs from that build:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the SS model of the ``9918c5a`` run, written with the router's
       default, beside the ``9d86bc5`` netlist (the same netlist)
     - ``FAIL SS hold s_axil_bready ... netlist -253.1 model -259.0
       difference -5.9 ps``, exit 2
   * - the FF model given as the SS model
     - 935 of 940 port slacks at SS off by more than 5 ps, up to 361.3 ps,
       exit 2

The driven rows (the SDC's ``BUFx4`` on every input) are reported only; the
integration notes keep their hold margin for those inputs.
