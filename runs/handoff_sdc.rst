Hand-off SDCs timed alone
=========================

The constraints in ``constraints/`` count each port budget from the mean
clock arrival through the sign-off command's procedure file, which chip
integration does not have. ``make handoff`` now writes one SDC for each
level, mode and corner with that arrival resolved to a reference register,
and ``make check-handoff-sdc`` times each one alone. Both ran at commit
``57033d7`` on a copy of the release 1.0 build (``9d86bc5``): its ECO DEFs,
its hand-off netlists and its sign-off parasitics, report and timing tables.

Cause and fix
-------------

With the kit's Liberty as shipped, the function-mode SDCs took the same
registers as sign-off at every corner and timed alone to sign-off's slack at
every endpoint. In scan shift every SDC took another register for
``core_clk`` (in the partition at SS ``u_lane0.word_data[1][134]`` at a mean
of 248.0 ps, where sign-off took ``u_lane3.word_data[1][207]`` at 247.6 ps),
and the check failed::

    shift SS: 18606 endpoints, largest difference 101.2 ps, 90 over 1.0 ps, 9784 timed on one side only
    shift FF: 18606 endpoints, largest difference 43.0 ps, 91 over 1.0 ps, 9784 timed on one side only
    HANDOFF SDC CHECK FAIL

The worst setup and hold stayed within 0.8 ps of sign-off's, so a check of
the worst slack alone would have passed. The 9,784 missing setup and hold
checks sit behind clock gates. The kit's ``ICG`` cells condition their
falling ``CLK`` to ``GCLK`` arc on ``(ENA) + (!ENA * SE)``. Held open by
``test_mode`` in shift, the gate then passes no rising edge in OpenSTA, and
sign-off removes the condition from its own copy of the Liberty for that
reason. The technology set-up now removes it too, and with it every register
and every slack matched:

.. list-table::
   :header-rows: 1

   * - figure
     - kit as shipped
     - condition removed
   * - SDCs whose registers equal sign-off's
     - 6 of 12 (function mode only)
     - 12 of 12
   * - partition in shift, checks timed at SS and at FF
     - 18,606 of 28,390
     - 28,390
   * - partition in shift, largest difference of a check at SS and FF
     - 101.2 ps, 43.0 ps
     - 0.00 ps
   * - partition in shift, worst setup and hold against sign-off
     - -0.2 and +0.5 ps at SS, -0.8 and +0.3 ps at FF
     - 0.0 ps

Where it was tried, the change left the flow's results as they were.
Synthesis of both levels on the new set-up gave netlists byte for byte equal
to the release's, and the partition's SS hand-off model, written again, was
byte for byte the same.

Results
-------

``make check-handoff-sdc`` took 1 minute 43 seconds for both levels with four
sessions at a time. The worst slack of each session equals the sign-off
figure to the file's last digit (1 fs):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, sign-off and alone (ps)
     - hold, sign-off and alone (ps)
   * - ``rxe_engine``
     - func
     - SS
     - +109.0
     - +24.4
   * - ``rxe_engine``
     - func
     - FF
     - +268.3
     - +8.2
   * - ``rxe_engine``
     - shift
     - SS
     - +3,609.0
     - +24.4
   * - ``rxe_engine``
     - shift
     - FF
     - +3,768.3
     - +8.2
   * - ``rxe_top``
     - func
     - SS
     - +140.1
     - +23.9
   * - ``rxe_top``
     - func
     - FF
     - +365.4
     - +6.7
   * - ``rxe_top``
     - shift
     - SS
     - +896.5
     - +23.9
   * - ``rxe_top``
     - shift
     - FF
     - +945.6
     - +6.7

Every check off the partition pins lay within 0.03 ps of sign-off's: all
28,390 in the partition, and 43,019 at SS and 43,016 at FF at the top. The
top's sign-off timed the partitions by the flow's views, and the check times
them by their hand-off models, which read 2,317 checks at SS differently, by
up to 43.8 ps of setup at ``u_engine1/cfg_wdata[11]`` (18.9 ps at FF). The
nearest of them to the worst slack lies 59.4 ps above it in setup at SS and
25.3 ps above it in hold at FF.

Writing the twelve SDCs took 4 minutes with ``make -j4 handoff THREADS=1``,
about 70 s a session for the partition and 105 s for the top.

Failing on bad inputs
---------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the partition's SS function SDC with a budget of 760 ps in place of
       750 ps (``CHECK_SDC_DIR``)
     - setup +99.0 ps against +109.0 ps, and 930 checks 10.0 ps off
   * - the top's FF function SDC with 510 ps in place of 500 ps on
       ``rec_in_*``
     - 163 checks 10.0 ps off, while the worst setup and hold stay equal
   * - the top's SS shift SDC naming a register that is not in the netlist
     - the session stops at the SDC (``pin ... not found``)
   * - a constraint file that calls ``at_mean_arrival`` inside a
       ``set_input_delay``
     - the generator stops (``cannot resolve this line``) and writes no SDC

Not checked
-----------

The TT SDCs were written and not timed. The checks whose path meets a
partition pin are reported and not judged. No timer other than OpenSTA read
the SDCs, and none read them with the block inside a larger netlist. The
full flow and sign-off were not run again on the new set-up.
