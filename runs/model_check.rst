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

The reset ports are timed by ``set_max_delay`` alone and are left out of the
comparison. Shift mode was not compared. The partition's models were first
compared at commit ``1095321`` (section Partition models).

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

Partition models
----------------

From commit ``1095321``, ``make check-model`` also times the partition's
routed netlist with sign-off's parasitics against its SS and FF models, port
by port, within 1 ps. At both levels it compares each input pin's
capacitance in the model with the load on the netlist's port (wires and
pins, as the timer reads them), within 0.1 fF. The port slacks cannot show
that load, because the check leaves the inputs undriven. On the top's path
into ``u_engine1/cfg_wdata[11]`` a femtofarad more on each partition pin
cost 8 ps, so 0.1 fF stays under the 1-ps bound. The top keeps its limit of 5 ps, since
its largest difference was 1.03 ps (``rec_out_data[8]``, setup at SS).

The runs used a copy of the release 1.1 build (``0fc4c73``): the hand-off
netlist, which has the same instances and connections as a netlist written
from the ECO DEF that sign-off read, and
``build/signoff/rxe_engine/parasitics``. The partition has 204 input pins
and 414 port slacks for each of setup and hold at each corner.

.. list-table::
   :header-rows: 1

   * - models
     - corner
     - setup, largest difference
     - hold, largest difference
     - input pins, largest difference
     - over the limits
   * - hand-off
     - SS
     - 0.8 ps
     - 0.6 ps
     - 0.0001 fF
     - 0
   * - hand-off
     - FF
     - 0.6 ps
     - 0.3 ps
     - 0.0000 fF
     - 0
   * - flow's views of release 1.1
     - SS
     - 19.9 ps (``span_tags[61]``)
     - 17.5 ps (``span_tags[61]``)
     - 3.868 fF (``cfg_wdata[11]``)
     - 259 setup, 260 hold, 53 pins
   * - flow's views of release 1.1
     - FF
     - 12.6 ps (``cfg_wdata[0]``)
     - 11.2 ps (``cfg_wdata[0]``)
     - 3.868 fF (``cfg_wdata[11]``)
     - 156 setup, 150 hold, 53 pins

The hand-off models pass. The flow's views, which the top's layout and
sign-off read, fail at 931 ports and pins. At ``cfg_wdata[11]`` they read
setup at SS 11.5 ps pessimistic (netlist +517.7 ps, view +506.2 ps) and the
pin at 17.37 fF where the netlist has 13.50 fF. With the driving cells of
the SDC (reported, not judged) the hand-off models lie within 9.7 ps at SS
and 6.5 ps at FF.

Cause and fix
-------------

The flow's view was off, and the hand-off model right. Timing the top's
path from ``u_csr.u_sequencer.cfg_wdata[11]`` into
``u_engine1/cfg_wdata[11]`` on the top's sign-off parasitics gave +468.0 ps
of setup slack with the flow's view and +511.8 ps with the hand-off model,
the 43.8 ps of the hand-off SDC record. About 31 ps of it is arrival: the
3.87 fF more on each partition pin loads the two ``BUFx3`` that drive the
pins of two copies (``load_slew6007`` and ``rebuffer1810``, 22.16 fF against
18.29 fF). The other 13 ps is the view's setup arc (23.2 ps against 36.5 ps
of library setup time).

``flow/engine/views_stage.tcl`` timed each model on
``read_extraction``, the router's own extraction of the layout, where the
hand-off writer reads sign-off's SPEF. The router's extractor gives the
nets a median 12% more capacitance than sign-off's (68.5 pF against
63.9 pF in all, 17.07 fF against 13.20 fF on ``cfg_wdata[11]``). It gave the
same 17.07 fF with sign-off's via resistances and process corner set, so
the extractor and not its settings makes the difference. The view script
also left out the hook that times the inputs of a gate one by one. Models
written by the view script in scratch sessions isolated the two:

.. list-table::
   :header-rows: 1

   * - view written with
     - result against the routed netlist
   * - the router's extraction (the flow as it was)
     - byte for byte the release's views
   * - sign-off's SPEF, without the hook
     - setup within 0.8 ps, hold 5.6 ps off at SS and 3.3 ps at FF
       (``span_ready``)
   * - sign-off's SPEF and the hook
     - equal to the hand-off model apart from its header
   * - the same, with the SDC read after the SPEF
     - byte for byte the model above, so the budgets' reference register
       does not enter the arcs

Both writers leave out ``set_driving_cell``, write one corner a session and
read only that corner's Liberty, so none of these separated them.

From commit ``a0ff551`` the views stage reads the sign-off SPEF of its
corner and sources the hook, and fails if the SPEF is missing or older than
the partition's layout. ``make signoff`` therefore writes the views after
the partition's sign-off. ``make views-engine`` wrote the three new views
in 7.8 s and left the LEF byte for byte the same. Each view equals the
hand-off model of its corner apart from the header, and ``make check-model
ENGINE_MODEL=build/rxe_engine/views/rxe_engine_CORNER.lib`` passed with the
figures of the hand-off models above.

This changes the flow's views, which the top is built and signed off with.
The top's layout, sign-off and hand-off views were not run again here. On
the release 1.1 top, timed with the hand-off SDCs, the new views leave the
worst slack where it was (setup +140.1 ps at SS, hold +6.7 ps at FF), and
move the worst slack at the partition pins from +196.9 to +199.5 ps (setup
at SS) and from +41.8 to +41.0 ps (hold at FF). The next release run will
give the sign-off figures.

``make check-model`` of both levels took 6 minutes 15 seconds, 1 minute
46 seconds of it in the partition. The top passed, but its largest
difference rose to 4.2 ps (``scan_out[6]``, setup at SS), because its
hand-off model still holds the old views while the netlist session reads
the new ones. The release run writes the top's model again.

Failing on bad inputs
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the flow's views of release 1.1 (``ENGINE_MODEL``)
     - 931 ports and pins over the limits, ``CHECK-MODEL FAIL: rxe_engine``
   * - the hand-off SS model with the rising setup arc of ``cfg_wdata[11]``
       2 ps larger
     - ``FAIL SS setup cfg_wdata[11] ... difference -2.1 ps``, the only
       failure
   * - the hand-off SS model with 0.2 fF more on ``cfg_wdata[12]``, its
       capacitance ranges included
     - ``FAIL SS capacitance cfg_wdata[12] ... difference +0.2000 fF``
   * - no SPEF in the sign-off folder (``HANDOFF_SPEF_ENGINE``)
     - ``FAIL: missing input .../SS.spef``
   * - views stage on SPEFs older than the layout (``ENGINE_VIEW_SPEF``)
     - ``views: ... is older than build/rxe_engine/eco/eco.odb``, no view
       written

The first capacitance edit changed only ``capacitance``,
``rise_capacitance`` and ``fall_capacitance`` and passed. The timer takes
the pin's load from ``rise_capacitance_range`` and
``fall_capacitance_range``, so that model was the same to it.

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~

The TT models and shift mode were not compared. The top's layout and
sign-off were not run on the new views, and the endpoints at partition pins
stay unjudged in ``make check-handoff-sdc`` until they are. Output pin loads
of the models were not compared.

