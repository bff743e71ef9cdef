Fiesole-RXE releases
====================

Each release is signed off at both levels of every grade from a clean
checkout. ``make signoff SIGNOFF_FLAGS=--record``
rebuilds both levels from the RTL to GDS, the ECO stage included, runs the
sign-off command on each, builds the hand-off views, runs every own check and
writes the figures to ``runs/signoff.csv``. The release bars, ``signoff run
signoff/NAME.toml --release``, then judge each configuration with nothing
open. The RTL was frozen from commit ``1ef1a4f`` to release 1.4. Release 1.5
changes it for the counter clear and the clock gating (design review, rows G1
to G4) and for two reset faults that a test showed (run record "Reset repairs
and the partition channel"), and every later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - release
     - sign off from
     - layouts built at
     - ``make signoff`` on a clean checkout
     - CI (``.ci/run``)
   * - 1.5
     - ``5178e45``
     - ``d14e2cf``
     - 148.8 minutes (800 MHz) and 148.5 minutes (900 MHz), the two grades
       side by side at seven threads each, the top's single test-mode proof
       stopped at the end
     - 11.8 minutes (708 s) on a fresh clone of ``974e37f`` with an empty
       ``HOME``, alone on the machine; 13.3 minutes on ``5178e45`` while the
       release bars of both tops shared it
   * - 1.4
     - ``c1d6c46``
     - ``0faaf12``; the 800-MHz layouts equal release 1.3's
     - 274 minutes for each grade, the two side by side at seven threads
       each, the ECO'd tops included
     - 8.0 minutes (479 s) on a fresh clone of ``49d21a9`` with an empty
       ``HOME``, alone on the machine
   * - 1.3
     - ``8931485``
     - ``0e9a05e``; the 800-MHz layouts equal release 1.2's
     - 149.0 minutes (800 MHz) and 151.0 minutes (900 MHz), the two grades
       side by side at six threads each, with the release bars and CI
       sharing the 15 cores later on
     - 24.9, 24.4 and 25.4 minutes on fresh clones of ``8931485`` with an
       empty ``HOME``, each while release runs shared the machine
   * - 1.2
     - ``f3dfa29``
     - ``82bf84f``
     - 77.8 minutes on ``82bf84f``, on 15 cores
     - 18.6 minutes on a fresh clone of ``82bf84f`` with an empty ``HOME``,
       while the release run shared the machine
   * - 1.1
     - ``0fc4c73``
     - ``0fc4c73``, equal to release 1.0's
     - 69.9 minutes
     - 17.8 minutes on ``0fc4c73``; 17.5 minutes on ``f52650b`` before it
   * - 1.0
     - ``9d86bc5``
     - ``9d86bc5``
     - 45.2 minutes
     - 14.2 minutes on ``9918c5a``

Building an earlier release
---------------------------

Each release is built from its own release commit, in a clone of its own
with ``build/`` empty, by the commands that its README gives. Release 1.4's
ECO'd tops exist only there: at ``c1d6c46``, ``make signoff`` and ``make
signoff GRADE=900`` rebuild release 1.3's layouts, make the functional ECO of
each top (``make change-top``) and sign off ``rxe_top_eco`` and
``rxe_top_900_eco``, and ``make handoff`` writes the ECO'd top's views. From
release 1.5 the counter clear is part of the RTL, and the functional ECO
stage, its configurations and ``eco/`` are gone from the head::

    git clone REPOSITORY rxe-1.4 && cd rxe-1.4 && git checkout c1d6c46
    make signoff && make signoff GRADE=900 && make handoff && make handoff GRADE=900

Release 1.5
-----------

Release 1.5 takes the counter clear into the RTL and gates the clocks of the
SRAMs and of the register groups for power (plan, section Clock gating for
power (release 1.5)). It also keeps the AXI4-Lite write channels closed while
a table command runs, also one that an AXI4-Lite reset left running, reads
``STATUS`` as ``IDLE`` 1 and ``TABLE_BUSY`` 0 whenever it reads
``CORE_RESET`` 1, and rounds the top's rows down so that the channel between
the stacked partitions is 9.94 um (run record "Reset repairs and the
partition channel"). Release 1.4's functional ECO stage and its
configurations are gone.

One clean checkout of commit ``d14e2cf``, with ``build/`` empty, ran ``make
signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=900
SIGNOFF_FLAGS=--record`` side by side at seven threads each; they took
148.8 and 148.5 minutes. Both gave SIGNOFF PASS for ``rxe_engine``
(27 checks) and ``rxe_top`` (28), and the figures are committed as
``166592f``. An earlier run on ``6a97958`` was stopped when the 800-MHz top
failed ``electrical`` on the slews of its ``test_mode`` net, which the flow
did not see; the timing ECO stage now repairs them (run record "Reset repairs
and the partition channel").

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz
     - 900 MHz
   * - setup at SS, partition and top
     - +195.0 and +112.7 ps
     - +102.2 and +109.3 ps
   * - hold at FF, partition and top
     - +6.4 and +4.0 ps
     - +8.1 and +6.0 ps
   * - flat timing of the top with the partitions' netlists, setup and hold
     - +112.7 and +4.0 ps
     - +109.3 and +6.0 ps
   * - power at the workload (TT), partition and block
     - 38.67 and 180.54 mW
     - 43.39 and 202.37 mW
   * - block power at idle (``make power-idle``)
     - 102.35 mW
     - 114.66 mW
   * - static IR drop at the top, VDD and VSS
     - 0.83% and 1.22%
     - 0.78% and 0.96%
   * - die, partition and top
     - 21,125 and 109,585 um2
     - 21,168 and 109,765 um2
   * - SLVT share, partition and top
     - 0.1% and 1.8%
     - 0.2% and 2.8%

Every own check passed at both grades but two. The partitions' global-route
correlation failed, with 69 of the 200 worst endpoints outside its window at
800 MHz and 21 at 900 MHz, as in the first full build (``correlation`` and
``correlation_900`` in ``signoff/pending``). The top's test-mode equivalence
of ``d14e2cf`` was one proof, which the first full build had seen end
undecided, and it was stopped a few minutes in. Its two proofs of
``d53f6d7`` passed on the run's tops of both grades (run record "Equivalence
in test mode", section The gated top (release 1.5)). Scan flush, four-state
reset, SLVT share, flat timing, layer RC, the floorplan and scan targets
with the measured channel, the model and hand-off SDC checks at SS, TT and
FF, and the mutant proof passed. ``make signoff`` wrote the hand-off views of
both grades, and ``make power-idle`` on the same build gave the idle power
above.

On a clean checkout of release commit ``5178e45`` over that build, ``signoff
run signoff/NAME.toml --release`` passed for all four configurations (29
checks for each partition and 30 for each top, nothing open, the record check
comparing the committed ``runs/signoff.csv``; ``runs/signoff_release.txt``).
The four ran side by side, the partitions at three threads (49 and 46 minutes)
and the tops at four (100 and 99 minutes). At a release only the design's own
benches count: they catch 26 of 30 and 17 of 20 mutants at the top (86.7% and
85.0%) and 29 of 30 and 19 of 20 in the partition, and cover 99.9% and 99.6%
of the top's lines and branches.

Release 1.4
-----------

Release 1.4 makes the event counters clearable through a functional ECO of
the released top of both grades (plan, section Clearable counters), and
makes the timing ECO stage repair hold only at the endpoints under its
target (flow guide, section Margins). The RTL, the benches and the test cases
of release 1.3 are unchanged; the change is the patch ``eco/clear_counters.patch``,
which make applies to a copy under ``build/``, and the ECO stage ``make
change-top`` on the released top's routed database.

One clean checkout of commit ``0faaf12``, with ``build/`` empty, ran ``make
signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=900
SIGNOFF_FLAGS=--record`` side by side at seven threads each; each took 274
minutes. It gave SIGNOFF PASS for all six configurations: ``rxe_engine``
(28 checks), ``rxe_top`` (29), ``rxe_top_eco`` (30), ``rxe_engine_900`` (28),
``rxe_top_900`` (29) and ``rxe_top_900_eco`` (30). Release commit ``c1d6c46``
adds that run's ``runs/signoff.csv``, documents, and the TT corner in the
model and hand-off SDC checks (``flow/handoff.mk``, which no layout reads).

* 800-MHz grade: the partition and the released top are byte-identical to
  release 1.3's (routed DEF md5 ``90bead2c...`` and ``5a5696eb...``), and
  their figures are unchanged: setup +109.0 and +113.4 ps, hold +8.2 and
  +7.5 ps, 48.95 and 233.65 mW. Their hand-off GDS streams differ from
  those that ``make handoff`` wrote at release 1.3 (``8931485``) only in
  date fields: 3,640 bytes of the top's and 2,394 of the partition's, each
  of them zero in release 1.4, which writes the streams without dates
  (finding F4).
* 900-MHz grade, finding F1: the timing ECO stage of the partition now
  repairs hold only at the endpoints under its 5-ps target, up to 2 ps past
  it (``hold_margin_eco``). The routed partition holds 2,388 ``HB`` cells
  (3,547 in release 1.3) at 56.1% routed utilization (56.4%), with hold
  +8.2 ps at FF (+11.9) and setup +71.1 ps at SS (+69.4), 55.10 mW. The
  released 900-MHz top, laid out again on that partition's views, reads
  setup +105.4 ps (+116.2), hold +7.3 ps (+8.5), 262.97 mW, and an SLVT
  share of 1.0% (3.0%).
* The ECO'd tops: the ECO stage added 237 cells to each (192 clear gates,
  38 other gates and 7 scan flops) and removed, resized and moved none; it
  rerouted 496 nets at 800 MHz and 481 at 900 MHz, and needed no hold cell.
  Sign-off read setup +113.4 ps and hold +6.3 ps at 800 MHz (233.66 mW, IR
  drop 0.69% and 0.95%), +96.8 ps and +6.4 ps at 900 MHz (262.98 mW, 0.79%
  and 1.08%). ``frozen``, ``equiv`` and the ECO's goals passed at both grades
  (run record "Clearable counters: the functional ECO of both tops").

Every own check passed at both grades but the partitions' global-route
correlation: 10 of 200 endpoints at 800 MHz, as before, and 8 of 200 at
900 MHz (5 in release 1.3), both in ``signoff/pending``. The top's checks ran
on the released and on the ECO'd top of each grade: scan flush, four-state
reset, SLVT share (1.4% and 1.0% at the ECO'd tops), flat timing with the
partitions' netlists and parasitics (ECO'd tops: setup +113.4 ps at SS and
hold +6.3 ps at FF at 800 MHz, +96.8 and +6.4 ps at 900 MHz; released
900-MHz top +101.3 and +7.3 ps), floorplan and scan targets, the model and
hand-off SDC checks at SS and FF, test-mode equivalence of the routed tops
(``make equiv-top-test``) and the mutant proof. ``make signoff`` wrote the
hand-off views of both grades, the ECO'd top's in ``rxe_top_eco``.

On a clean checkout of ``c1d6c46`` over that build, ``signoff run
signoff/NAME.toml --release`` passed for all six configurations (29, 30 and
31 checks at each grade, nothing open, the record check comparing the
committed ``runs/signoff.csv``; ``runs/signoff_release.txt``). The runs of
``rxe_top`` and ``rxe_top_eco`` took 64 minutes each at six cores, two at a
time; their first runs, with all six sharing the machine at two cores each,
ended with signal 9 (``rxe_top`` after 16 minutes, ``rxe_top_eco``'s router
in its ``routing`` check, an error) and were run again, two at a time.

The model and hand-off SDC checks at TT, added after the release run's
checkout, ran on the same checkout and build for both levels and the ECO'd
top of each grade, and passed at SS, TT and FF: at TT the models of the tops
lie within 0.9 ps in setup and 1.1 ps in hold of their netlists, the
partitions' within 0.7 and 0.5 ps, and the hand-off SDCs within 0.01 ps of
sign-off (run record "Further DRC draws at 900 MHz, TT hand-off views and
output loads", section TT checks on the views of release 1.4).

Two more DRC window draws (seeds 2 and 3) on the ECO'd top of each grade
passed, with no class beyond those that stock blocks break (run record
"Further DRC draws at 900 MHz, TT hand-off views and output loads").

Continuous integration (``.ci/run``) took 479 s (8.0 minutes) on a fresh
clone of ``49d21a9`` with an empty ``HOME``, alone on the 15-core machine,
with its 14 steps four at a time (finding F2).

Release 1.3
-----------

Release 1.3 adds the 900-MHz grade and is signed off at both levels of both
grades. One clean checkout of commit ``0e9a05e``, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=900
SIGNOFF_FLAGS=--record`` side by side, six threads each, and gave SIGNOFF PASS
for ``rxe_engine`` (28 checks), ``rxe_top`` (29), ``rxe_engine_900`` (28)
and ``rxe_top_900`` (29). Release commit ``8931485`` adds that run's
``runs/signoff.csv`` and documents only, and its flow inputs equal
``0e9a05e``'s. On a clean checkout of ``8931485`` over that build,
``signoff run signoff/NAME.toml --release`` passed for all four
configurations (29, 30, 29 and 30 checks, nothing open, the record check
comparing the committed ``runs/signoff.csv``; ``runs/signoff_release.txt``).

* 800-MHz grade: built from the same RTL, flow and margins as release 1.2.
  Its routed DEFs at both levels are byte-identical to release 1.2's (the
  rebuild of ``b0dfc8c`` on this machine gave the same checksums), and its
  figures are unchanged.
* 900-MHz grade: core clock 1,111 ps, AXI4-Lite clock 2,222 ps, port budgets
  444, 489 and 889 ps, partition ports 667 ps (60% of the period), SRAM power
  3.375 and 0.5625 mW. Setup +69.4 ps in the partition (``span_ready`` to
  ``u_fixup.span_buf[1]``) and +116.2 ps at the top
  (``u_subst.free_valid[1]`` to ``u_distributor.rec_in_ready``), hold
  +11.9 and +8.5 ps, 263.3 mW, IR drop 1.07% at the top. The same floorplan
  scripts gave the same dies. The repair stages, working to the shorter
  period, raised the top's SLVT share from 1.4% to 3.0%.
* How the grades are built: ``GRADE=900`` builds into ``build/900`` with
  ``signoff/rxe_engine_900.toml`` and ``signoff/rxe_top_900.toml``. The
  constraints are one file per level and mode. The periods and budgets come
  from the function modes' vars of the configurations, which make passes on
  to the flow and the constraints, and the grade's design files carry the
  same periods for the bench and the power run (the flow guide, section
  Speed grades, and the plan, section 900-MHz grade).
* Hold-repair cells, counted from the routed layouts, sit mostly on scan
  links (1,395 of 2,277 in the 800-MHz partition, 5,639 of 7,625 at the
  top), not at SRAM inputs (322 and 264). An SRAM clock taken one or two
  buffer levels earlier removed about 150 of the 900-MHz partition's 418
  cells at SRAM inputs and was not taken (run record "900-MHz grade: trial,
  hold-repair cells and closure").
* The margin derivation is one, in the flow guide and the plan, from the
  release 1.2 run. No margin depends on the period, which the 900-MHz runs
  bear out.

Every own check passed at both grades but the partitions' global-route
correlation (listed below). The passing checks were the scan flush of all 24
chains, the four-state reset check, the SLVT share, flat timing of the top
with the partitions' netlists and parasitics (setup +113.4 ps at SS and hold
+7.5 ps at FF at 800 MHz, +101.3 ps and +8.5 ps at 900 MHz), the per-layer
RC check, the floorplan and scan targets, the model and hand-off SDC checks
of both levels and the mutant proof. The four-state check simulates without
delays, so it runs the same at either period, on each grade's synthesized
netlists.

``make signoff`` built both sets of hand-off views of each grade from the
clean checkout of ``0e9a05e``, and their manifests name that commit and grade
with changes, the run's new figures in ``runs/signoff.csv``. ``make handoff``
and ``make handoff GRADE=900`` on a clean checkout of ``8931485`` over the
run's build wrote every view again, since a fresh checkout's scripts are
newer than the views. The 900-MHz Liberty models, LEFs, netlists and SDCs
came out byte-identical to those of the grade's first run (``05605d5``), the
SPEFs differ only in their date line, and the GDS streams in 1,062 bytes,
which were not examined at the release.

CI passed three times on the release commit (times in the table above). The
last run shared the machine with the two tops' ``--release`` runs at three
threads each. That misses the 20-minute aim. CI was not timed alone on this
machine, and the grade's own addition to it (the lock and design checks of
two configurations) takes about 20 s of it.

Open or not checked at release 1.3:

* ``correlation`` and ``correlation_900`` (own check, ``signoff/pending``):
  10 of the 200 worst partition endpoints fail at 800 MHz, as in release
  1.2, and 5 of 200 at 900 MHz (all output ports, 33.2 to 51.3 ps
  pessimistic).
* ``survivors``: the same two mutants survive at the top in both grades
  (``u_subst.issue_fill_low``, proved equivalent; ``u_subst.needs_read_b``,
  out of reach of an extra bench), and the partition's inverted tag-file
  clock gate survives at a release, where the extra bench that catches it
  does not count.
* Not checked: equivalence in scan shift, DRC on window draws beyond the
  default one for the 900-MHz layouts, the TT hand-off SDCs and TT models
  against the netlist, the models' output pin loads, and the routed tops'
  test-mode equivalence (``make equiv-top-test``) of releases 1.2 and 1.3,
  which were laid out again, and of the 900-MHz grade.
* The hand-off SDCs keep the constraints' comment that the grade's values
  come from the configuration's vars, above the lines that now set them as
  numbers.
* The 900-MHz partition's ECO stage added 1,200 hold cells for a routed hold
  of +5.0 ps at its 5-ps target (56.4% routed, within the band). Most of the
  hold cells of both grades serve scan links.

Release 1.2
-----------

Release 1.2 is signed off at both levels on the layouts of commit
``82bf84f``. One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of that commit, with ``build/`` empty, gave SIGNOFF PASS for ``rxe_engine``
(28 checks passed) and for ``rxe_top`` (29 checks passed). The run rebuilt
both levels from the RTL to GDS, the ECO stage included, built the hand-off
views and ran every own check. The release bars, ``signoff run
signoff/NAME.toml --release`` on the same clone and build, passed at both
levels too (29 and 30 checks, nothing open; ``runs/signoff_release.txt``).
Their record check compared the figures that the recording run had just
written into the clone's ``runs/signoff.csv``. ``make handoff`` then found
every view up to date. The only own check that failed is the correlation
check, listed below.

The run's figures were committed afterwards, in ``f3dfa29``: the table
``runs/signoff.csv``, excerpts of both reports in
``runs/signoff_rxe_engine.txt`` and ``runs/signoff_rxe_top.txt``, and the
routed pictures in ``runs/``. Commit ``82bf84f`` itself still holds release
1.1's figures of the top in ``runs/signoff.csv``, so a plain sign-off of
``82bf84f`` as committed fails the top's record check::

    fail setup_slack_ns: 0.11345, recorded as 0.14013 (within 0.025)

Commit ``f3dfa29`` changes only documents, ``runs/`` and the wording of the
correlation row in ``signoff/pending``, so its layouts and flow inputs equal
those of ``82bf84f``. Check out ``f3dfa29`` to sign off release 1.2 as it
stands. ``82bf84f`` stays the commit of its layouts.

What changed against release 1.1 (commit ``0fc4c73``):

* The partition's views that the top's layout and sign-off read are timed on
  the partition's sign-off parasitics, with the gate inputs timed one by one
  as sign-off times them. The router's own extraction had given the nets a
  median 12% more capacitance, and at ``u_engine1/cfg_wdata[11]`` the view
  read the pin as 17.37 fF where the netlist has 13.50 fF, which the top read
  as 43.8 ps of setup. ``make check-model`` now checks the partition's
  hand-off models as well as the top's, at SS and FF to 1 ps and the input
  pins to 0.1 fF (run record "Hand-off models against the routed top"). The
  partition's layout is unchanged byte for byte. The top was laid out and
  signed off again on the new views: setup +113.4 ps against +140.1 ps, hold
  +7.5 ps against +6.7 ps.
* Attempt A5 at the global-route correlation gave the router every port
  budget as a number in a mode for each corner, estimated nets under 20 um
  from placement and the clock nets at the tree's spacing (commit
  ``907502d``). On identical parasitics the output ports read within 1.2 ps
  of sign-off, against 24.6 ps, and on the routed partition the spread fell
  from 78.1 to 52.5 ps, but one endpoint still failed at the best margin, so
  the flow stayed release 1.1's (run record "Wire values and global-route
  correlation"). The check now reads global route through the stage's own
  procedures.
* The ``needs_read_b`` survivor cannot be caught by an extra bench. The
  mutant check simulates a flattened copy that keeps no name of the record
  buffer's read ports, and the buffer's macros see the same read in both
  designs (the verification page, section Mutants).

What stayed open is listed in ``signoff/pending``, each row with its best
figure and cause:

* ``correlation``: 10 of the 200 worst partition endpoints fail the own
  check on the release layout (13 in release 1.1, when the check read global
  route with the slow corner alone). Eight read 34.6 to 65.8 ps lower at
  global route (with its -20 ps margin) than after extraction, and
  ``u_fixup.skid[13]`` and ``u_fixup.span_tags[51]`` read 10.2 and 12.5 ps
  higher, over the 10 ps allowed. The best figure of five attempts is A5's,
  one endpoint at its best margin. What limits it is single nets over 40 um
  whose global-route capacitance lies up to 42% over the extracted value
  (the correlation record, section Open).
* ``survivors``: two mutants survive at the top, and the partition's
  inverted tag-file clock gate survives at a release, where the extra bench
  that catches it does not count. One is proved equivalent, and one changes
  only cycles that the interface leaves free and is out of reach of an extra
  bench.

Release 1.1
-----------

Release 1.1 is commit ``0fc4c73``, signed off at both levels by ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout and by ``signoff run
signoff/NAME.toml --release``. Its layouts equal release 1.0's. It made the
hand-off SDCs stand alone, removed the clock gates' open-gate condition from
their falling arc in the technology set-up, caught the inverted tag-file
clock gate with the partition's gate check, and accounted for the top's
cells by unit. Its top read setup +140.1 ps, hold +6.7 ps and 233.9 mW, and
its other figures equal release 1.2's.

Release 1.0
-----------

Release 1.0 is commit ``9d86bc5``, signed off at both levels by ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout and by ``signoff run
signoff/NAME.toml --release``. A checkout of that commit rebuilds it. Its
figures equal release 1.1's, but for the partition's mutants (29 of 30), and
its hand-off SDCs were copies of ``constraints/`` that source the sign-off
command's procedure file. ``make equiv-top-test`` proved its routed top
equal to the RTL with ``test_mode`` at 1, in 27 s on the build of
``9d86bc5`` (run record "Equivalence in test mode").
