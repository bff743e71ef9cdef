Power by kind and at idle, release 1.4
======================================

Release 1.4's power is measured here in two ways. The first is the sign-off
power check's own per-instance report, summed by kind of cell and by unit.
The second is a new idle figure, with the clocks running, the tables loaded
and no records or register traffic. The idle figure is the base of the
release 1.5 idle target (plan, section Power targets of release 1.5).
Every figure is at TT on the final netlist with its extracted parasitics. The levels measured are the partition and the top
delivered at release 1.4, which is the ECO'd top (``rxe_top_eco``,
``rxe_top_900_eco``).

How the figures are made
------------------------

``scripts/power_by_kind.py`` reads a sign-off run folder. The kinds are
taken as follows:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - SRAM assumed power
     - ``power.macro_mw`` of each SRAM in the limits file (3.0 and 0.5 mW at
       800 MHz, 3.375 and 0.5625 mW at 900 MHz), which sign-off adds to the
       macro whatever its activity
   * - SRAM clock pins
     - the clock pin's energy from the macro Liberty (1.345 pJ a transition)
       times the transitions of that pin in the run's activity file
   * - SRAM leakage and other pins
     - the rest of each SRAM instance's own power
   * - flops
     - the registers that the power check groups as sequential
   * - clock buffers
     - cells with a clock on their output, ICG cells aside, which includes
       the buffer in front of each SRAM's clock pin
   * - clock gates
     - ``ICG*`` cells
   * - hold cells
     - ``HB*`` cells
   * - logic
     - all other cells
   * - hardened blocks
     - each partition at the top, counted as the top's power check counts it

A unit is the first level of an instance's hierarchical name. Synthesis
flattens part of the logic, and those cells carry no hierarchy, so they are
listed as "(no hierarchy)". The clock tree's buffers are listed on their own.

The script fails when a file is missing, empty or cut short, and when the
kinds add up to more than 0.001 mW away from the run's ``power_mw``. It also
fails when they miss any of the run's own group figures (sequential, clock,
combinational and macro) by that much. The tolerance covers float rounding
over about 100,000 rows. The SRAMs' internal power is split by absolute pin
energy and not in proportion to every pin's Liberty energy, because the
timer's figure for an SRAM holds almost nothing of the bus pins. A
proportional split gave 19.18 mW for the partition's clock pins against the
19.37 mW that the timer charges to them.

``scripts/idle_power.py`` writes a derived configuration of the level into
``build/power/idle/NAME/`` and runs ``signoff run DERIVED --only power --out
build/power/idle/NAME/run``. The power check needs nothing else. It exports
the layout, extracts the TT parasitics, simulates the bench on the final
netlist and runs the timer's power session. The derived configuration
includes the same limits files, so the SRAM figures are the same as the
workload check's. It points at release 1.4's layout (``eco/eco.def``, and
``change/change.def`` for the top), and the script compares those files
with the digests in the release run's report before it runs. It puts the
idle bench in place of the level's bench, and sets ``power.workload`` to
the idle run and ``power.from_ns`` and ``power.to_ns`` to the bench's
``FIGURE idle_start_ns`` and ``idle_end_ns``. For the top,
``power.macro_mw.rxe_engine`` is set to the partition's idle figure, so
that each partition counts with its idle power and not with its workload
power. The block's idle figure is therefore the top's own idle power plus
four times the partition's idle power.

The benches (``tb/rxe_engine_idle_tb.sv``, ``tb/rxe_top_idle_tb.sv``) reset
the level and write the workload case's table rows, the partition's through
its configuration port and the top's through AXI4-Lite with ``ENABLE`` 0,
then ``ENABLE`` 1, as the workload runs do. After 100 cycles for the last
table write, the window is 2,000 core cycles (``+idle_cycles``). The core
clock runs at the grade's period and ``axil_aclk`` at twice it. All inputs
are still, ``span_ready`` and ``rec_out_ready`` are 1, and the benches fail
on any output valid or AXI4-Lite response inside the window. The last row
of each table is read back after the window. Both benches pass sign-off's
design and bench checks on the derived configurations. Both also pass in the
simulator on release 1.4's RTL and on the head RTL, and a copy of each with
a wrong expected readback fails.

Commands
--------

Run from the project root, with release 1.4's sources checked out at
``../rel14src`` (commit c1d6c46) and the release run's build folder in
``REL14BUILD``::

    make power-by-kind GRADE=800 POWER_SOURCE=../rel14src POWER_BUILD=$REL14BUILD POWER_TOP=rxe_top_eco POWER_OUT=build/power/rel14
    make power-by-kind GRADE=900 POWER_SOURCE=../rel14src POWER_BUILD=$REL14BUILD POWER_TOP=rxe_top_900_eco POWER_OUT=build/power/rel14
    make power-idle GRADE=800 POWER_SOURCE=../rel14src POWER_BUILD=$REL14BUILD POWER_TOP=rxe_top_eco
    make power-idle GRADE=900 POWER_SOURCE=../rel14src POWER_BUILD=$REL14BUILD POWER_TOP=rxe_top_900_eco

``make power-idle`` runs ``power-idle-engine`` and then ``power-idle-top``,
whose run reads the partition's idle report. The idle runs here were started
as the script commands that these targets give, two at a time at ``-j 2``
(both partitions, then both tops). ``make power-idle ...
POWER_IDLE_FLAGS=--report-only`` then read them again through make. The
workload figures come from release 1.4's sign-off runs in
``$REL14BUILD/signoff/`` (``rxe_engine``, ``rxe_engine_900``,
``rxe_top_eco``, ``rxe_top_900_eco``).

.. list-table::
   :header-rows: 1

   * - idle run
     - power check
     - whole script
   * - partition, 800 MHz
     - 461 s
     - 7 min 48 s
   * - partition, 900 MHz
     - 432 s
     - 7 min 20 s
   * - top, 800 MHz
     - 708 s
     - 11 min 57 s
   * - top, 900 MHz
     - 717 s
     - 12 min 6 s

Every run annotated 100% of the pins, and each power check passed its
period items (``clk`` at 1.25 ns and 1.112 ns). At 900 MHz the bench's half
period rounds to 0.556 ns at its 1-ps precision, as in the workload run.

Power by kind
-------------

Workload runs (``test=workload``), in mW:

.. list-table::
   :header-rows: 1

   * - kind
     - partition, 800
     - partition, 900
     - top's own, 800
     - top's own, 900
   * - SRAM assumed power
     - 17.00
     - 19.13
     - 15.00
     - 16.88
   * - SRAM clock pins
     - 19.37 (9 macros)
     - 21.77
     - 10.76 (5 macros)
     - 12.10
   * - SRAM leakage and other pins
     - 1.48
     - 1.49
     - 0.92
     - 0.95
   * - flops
     - 6.31
     - 7.09
     - 6.20
     - 6.92
   * - clock buffers
     - 2.90
     - 3.44
     - 3.20
     - 3.70
   * - clock gates
     - 0.01 (4)
     - 0.01
     - 0.13 (340)
     - 0.15
   * - logic
     - 1.84
     - 2.14
     - 1.65
     - 1.84
   * - hold cells
     - 0.04
     - 0.04
     - 0.02
     - 0.05
   * - total
     - 48.95
     - 55.10
     - 37.87
     - 42.58

The tops' totals are 233.66 mW at 800 MHz and 262.98 mW at 900 MHz, with
195.79 and 220.40 mW for the four partitions. At 800 MHz these rows agree
with the plan's table to within 0.1 mW but for the clock buffers, which are
0.1 mW above its 2.8 and 3.1 mW, and the partition's logic, clock gates and
hold cells, 0.11 mW below its 2.0 mW. The difference is the buffer in front
of each SRAM's clock pin (``u_macro_clock_buffer*``, 9 cells and 0.12 mW in
the partition, 5 cells and 0.07 mW at the top). It is counted here as a
clock buffer because it drives a clock, although its name does not match
the tree's ``clkbuf_*``.

By unit at 800 MHz, workload, in mW (the SRAM share in parentheses):

.. list-table::
   :header-rows: 1

   * - partition unit
     - mW
     - top unit
     - mW
   * - ``u_lane0`` to ``u_lane3``, each
     - 9.42 to 9.45 (8.12 to 8.15)
     - ``u_engine0`` to ``u_engine3``, each
     - 48.95
   * - ``u_fixup``
     - 5.67 (5.28)
     - ``u_buffer``
     - 21.44 (21.39)
   * - clock tree
     - 2.79
     - ``u_subst``
     - 8.05 (5.28)
   * - no hierarchy
     - 2.41
     - clock tree
     - 3.13
   * - ``g_pair[0]``, ``g_pair[1]``, each
     - 0.16
     - ``u_feed``
     - 1.95
   * - 
     - 
     - no hierarchy
     - 1.68
   * - 
     - 
     - ``u_distributor``, ``u_csr``
     - 0.89, 0.73

The CSV files in ``build/power/rel14/kind/`` and ``build/power/kind/``
hold every unit and kind at both grades.

Idle
----

Idle runs, in mW:

.. list-table::
   :header-rows: 1

   * - kind
     - partition, 800
     - partition, 900
     - top's own, 800
     - top's own, 900
   * - SRAM assumed power
     - 17.00
     - 19.13
     - 15.00
     - 16.88
   * - SRAM clock pins
     - 19.37
     - 21.77
     - 10.76
     - 12.10
   * - SRAM leakage and other pins
     - 1.16
     - 1.16
     - 0.64
     - 0.64
   * - flops
     - 4.30
     - 4.83
     - 5.71
     - 6.39
   * - clock buffers
     - 1.95
     - 2.29
     - 3.11
     - 3.60
   * - clock gates
     - 0.00
     - 0.00
     - 0.12
     - 0.13
   * - logic
     - 0.32
     - 0.37
     - 0.04
     - 0.04
   * - hold cells
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - total
     - 44.11
     - 49.56
     - 35.38
     - 39.78

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 900 MHz
   * - partition at idle
     - 44.11 mW (90.1% of 48.95)
     - 49.56 mW (89.9% of 55.10)
   * - block at idle: top's own + 4 x partition
     - 35.38 + 176.42 = 211.80 mW (90.6% of 233.66)
     - 39.78 + 198.23 = 238.01 mW (90.5% of 262.98)
   * - release 1.5 idle target, at most 55% of the block at idle
     - 116.5 mW
     - 130.9 mW

The plan estimated about 222 mW at 800 MHz, which is 95% of the workload
figure. The measured 211.8 mW is 10 mW lower. The SRAM clock pins and the
assumed SRAM power do not change at idle, as the plan expected, because
every macro's clock toggles in every cycle with or without ``ce_in``.
Together they are 36.4 of the partition's 44.1 mW. The logic falls almost
to nothing. The flops fall by about a third, since only their data
switching stops. The partition's clock buffers fall by 0.96 mW, more than
the plan allowed for. Its four tag-file clock gates are closed at idle
(``ENA`` and ``GCLK`` show no transitions), so the tree behind them stops.
The SRAMs' assumed power, leakage and other pins at idle come to 88.3 mW
at 800 MHz (4 x (17.00 + 1.16) + 15.00 + 0.64), 42% of the idle figure,
against the plan's 90 mW and 40%.

What is estimated
-----------------

The SRAMs' power is the assumed ``macro_mw`` plus what their Liberty
states. Their model is typical-only, so every SRAM row, and the totals
that hold them, are estimates. Sign-off says so in each run ("the power of
fakeram7_64x256, fakeram7_64x21, fakeram_256x128 is only what Liberty and
power.macro_mw state"). The activity comes from a simulation without cell
delays, so glitch power is left out, as it is in the workload figure. The
partitions' idle figure at the top is the partition's own idle run, not a
simulation of the partition inside the top's idle run. Both idle runs use
the same bench sequence and case, so the two agree in what they load.

Failures seen on bad inputs
---------------------------

A copy of the partition's run folder with ``instances.tsv`` cut at 3 MB::

    $ python3 scripts/power_by_kind.py build/power/bad/rxe_engine_cut --config signoff/rxe_engine.toml
    power_by_kind: FAILED: build/power/bad/rxe_engine_cut/power/instances.tsv line 57669: 3 fields, not 6 (file cut short?)

The same copy cut at a line boundary (40,000 lines) fails on the total
("the kinds add up to 0.0000 mW, but ... gives power_mw 48.9466 (tolerance
0.001 mW)"), and an empty file fails as "missing or empty". Each exit was 1.

A copy of the partition's idle run, read with ``--work build/power/bad/idle
--report-only``, first with an empty activity file and then with a report
whose power check has no notes::

    idle_power: FAILED: the activity file .../bad/idle/rxe_engine/run/activity/activity.tcl is missing or empty
    idle_power: FAILED: .../bad/idle/rxe_engine/run/report.json: the power check has no notes

Each exit was 1, and a missing activity file gives the first message too.

Not checked
-----------

The idle figure was measured at TT only, like the workload figure. The
idle window was not lengthened to show that 2,000 cycles is enough, but
the inputs are still and the power is periodic from the window's start.
The head's RTL was run through the idle benches in the simulator only, not
through the power check, because no layout of it exists yet.
