Releases
========

Release 2.0 is the latest release. Run 21 laid out the repairs after release 2.0 on its outline, and is not a
release: its sign-off run failed the ``rtl`` check, and its starting utilization of 57.7% misses the own check's
56% within one point (``runs/21_repairs_layout.rst``).

Release 2.0
-----------

Release 2.0 hands ``kuduro_bmr`` to chip integration from the final database of run 19, on the smaller outline of
the area pass: the lanes compute the same bits as release 1.3's with 8.2% less synthesized cell area, on a die of
247.050 x 164.700 um (6.2% less). Run 19 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
8f87af9 with an empty build folder (``runs/19_release_2_0.rst``). The whole ``signoff run`` inside it gave SIGNOFF PASS with 28 checks passing and the record written,
every own check passed, and ``signoff run --release`` on the same results gave SIGNOFF PASS with 29 checks passing,
the record check among them.

Build
~~~~~

The release is rebuilt from a clean checkout of commit 8f87af9, with an empty build folder, by::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/kuduro_bmr.toml --release -D results=build/flow/results/asap7/kuduro_bmr/base \
      --out build/signoff_release
    make handoff
    make handoff-arcs HANDOFF_RUN='run 19'

A checkout of a later commit holds run 19's figures in ``runs/signoff.csv``, so plain ``make signoff`` there
compares with them instead of recording. ``flow/flow.mk`` pins each stage's thread count, 8 through the clock tree
and 12 from global routing on; the release's database is built only at those counts. Detailed routing held up to
41.6 GB of the machine's 47 GB in run 19, so a rebuild needs that much free memory, with nothing else heavy beside it.

Release 2.0 beside release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ============================ =================================
Figure                                          Release 1.3 (run 17)         Release 2.0 (run 19)
=============================================== ============================ =================================
Synthesized standard cells                      139,178                      126,466 (-9.1%)
Synthesized cell area                           17,198.1 um2                 15,782.3 um2 (-8.2%)
Final cell area, without fill, tap and decap    19,049.4 um2, 144,933 cells  17,276.6 um2 (-9.3%), 129,644
                                                                             cells
Die                                             255.150 x 170.100 um         247.050 x 164.700 um (-6.2%)
Utilization, start and final                    56.0%, 60.4%                 56.2%, 60.0%
Power, ``func``, TT (estimate)                  124.9 mW                     115.9 mW (-7.3%)
Worst setup, SS                                 +11.1 ps                     +11.6 ps
Worst hold, FF                                  +7.5 ps                      +8.8 ps
Insertion delay, SS, ``clk_smp`` / ``clk_core`` 323.9 / 311.2 ps             299.5 / 297.0 ps
Skew, SS, ``clk_smp`` / ``clk_core``            43.7 / 60.3 ps               37.3 / 49.2 ps
Static IR drop, VDD / VSS                       2.47% / 2.06%                2.16% / 2.25%
SLVT share                                      12.7%                        9.6%
Wire                                            853,896 um                   744,455 um (-12.8%)
Build to GDS                                    4 h 26 min                   4 h 18 min
Sign-off run, own checks                        30 min, 8 min                22 min, 9 min
Detailed routing peak (route, two repair        43.7, 44.6, 44.1 GB          41.1, 41.6, 41.5 GB
rounds)
=============================================== ============================ =================================

The hand-off views are those listed in the integration notes, written from run 19's final database and checked as
they say: the abstract equals the layout (731 signal pins on their tracks, 46 supply pin shapes on M7 alone, all on
their straps), the netlist's ports equal the pins of all six models, the SPEF reads back with every driver annotated
except 210 clock tree dummy loads, and the models' port arcs match flat timing within 6.6 ps without derates.

Stage times in run 19, from the logs' file times:

=================================== ==========
Stage                               Minutes
=================================== ==========
synthesis                           6
floorplan                           1
placement and its gates             18
clock tree                          14
global routing and its repair       28
detailed routing                    55
repair stage, two rounds            122
swap stage                          7
final stage and GDS                 7
whole ``signoff run``               22
own checks, after sign-off          9
``signoff run --release``           20
hand-off views (``make handoff``)   7
view checks (``make handoff-arcs``) 5
=================================== ==========

Release 1.3
-----------

Release 1.3 hands ``kuduro_bmr`` to chip integration from the final database of run 17, and is the first release
that is signed off. Run 17 is one ``make signoff`` on a clean checkout of commit 7e23756 with an empty build folder.
The whole ``signoff run`` inside it gave SIGNOFF PASS with 29 checks passing, every own check passed, and
``signoff run --release`` on the same results gave SIGNOFF PASS as well (``runs/17_release.rst``). Its final netlist and
DEF are byte for byte those of runs 15 and 16, so the layout is release 1.2's; what changed is the locked die area
goal, which the frozen outline now meets, and the build, which one command now repeats.

Build
~~~~~

The commit that records the release changes no input of any stage after 7e23756. The release is rebuilt from a
clean checkout of commit 7e23756, with an empty build folder, by::

    make signoff
    signoff run signoff/kuduro_bmr.toml --release -D results=build/flow/results/asap7/kuduro_bmr/base \
      --out build/signoff_release
    make handoff
    make handoff-arcs HANDOFF_RUN='run 17'

``flow/flow.mk`` pins each stage's thread count, 8 through the clock tree and 12 from global routing on, since
detailed routing and the repair rounds repeat exactly only at a fixed count; the release's database is built only at
those counts. Detailed routing held up to 44.6 GB of the machine's 47 GB in run 17 (45.6 GB in run 16), so a
rebuild needs that much free memory, with nothing else heavy beside it. Stage times in run 17, from the logs' file
times:

=================================== ==========
Stage                               Minutes
=================================== ==========
synthesis                           7
floorplan                           2
placement and its gates             20
clock tree                          21
global routing and its repair       33
detailed routing                    44
repair stage, two rounds            121
swap stage                          10
final stage and GDS                 7
whole ``signoff run``               30
own checks, after sign-off          8
``signoff run --release``           31
hand-off views (``make handoff``)   8
view checks (``make handoff-arcs``) 5
=================================== ==========

Verdict
~~~~~~~

============================= ==================================================================================
Item                          Figure (run 17)
============================= ==================================================================================
Sign-off, whole run           SIGNOFF PASS, 29 checks passing (lock, goals and record among them)
Sign-off, ``--release``       SIGNOFF PASS as well
Own checks                    all 8 pass
Setup, SS                     +11.1 ps in func and capture, +370.6 ps in shift
Hold, FF                      +7.5 ps in every mode
Slew                          none over 0.32 ns; worst 0.293 ns at SS, 0.277 ns at TT, 0.279 ns at FF
Clock tree                    insertion delay 323.9 and 311.2 ps at SS, skew 43.7 and 60.3 ps, clock slew 49.5 ps
                              at TT
IR drop                       2.47% on VDD, 2.06% on VSS, with the macros' assumed power
Power, func                   124.9 mW at TT, an estimate
Die area goal                 met: 43,401.015 um2 against at most 43,401.1 um2
Supply pin shapes             all 47 on their M7 straps
============================= ==================================================================================

The hand-off views are those listed in the integration notes, written and checked as they say. The abstract equals the layout (731 signal pins on their
tracks, 47 supply pin shapes on M7 alone), the netlist's ports equal the pins of all six models, the SPEF reads back
with every driver annotated except 258 clock tree dummy loads, and the models' port arcs match flat timing within
1.7 ps without derates. Every view equals release 1.2's file for file, apart from the date in each SPEF's header and
the GDS's header.

Release 1.2
-----------

Release 1.2 hands ``kuduro_bmr`` to chip integration from the final database of run 15, a build from an empty folder
at commit 00762db. The block is not signed off:
the whole ``signoff run`` on that database gave SIGNOFF OPEN with 27 checks passing, and its one open item is the die
area goal, whose locked limit of 43,401 um2 is 0.015 um2 below the frozen outline that it names (``signoff/pending``).
Setup, hold, slew and every other check that sign-off makes pass, and so does every own check
(``runs/15_clean_build.rst``). Over release 1.1 it carries the supply pins on their M7 straps and the swap stage.

Build
~~~~~

Run 15 was built from a clean checkout of commit 00762db. The release commit, 8dbd01a, changes no stage's input after
it. The commit after the release changes the swap stage's script (the hold guard's fix), so the same database is
rebuilt from a clean checkout of 8dbd01a, not of a later commit.
The same database is rebuilt from a clean checkout of the release commit by::

    make cts FLOW_THREADS=8 FLOW_DIR=build/flow15
    make signoff FLOW_THREADS=12 FLOW_DIR=build/flow15
    make handoff FLOW_DIR=build/flow15
    make handoff-arcs FLOW_DIR=build/flow15 HANDOFF_RUN='run 15'

The thread counts are pinned, since routing and repair repeat exactly only at a fixed count. Stage times in run 15,
from the logs' file times:

=================================== ==========
Stage                               Minutes
=================================== ==========
synthesis                           7
floorplan                           1
placement and its gates             16
clock tree                          15
global routing and its repair       44
detailed routing                    55
repair stage, two rounds            105
swap stage                          7
final stage and GDS                 5
whole ``signoff run``               24
own checks, after sign-off          9
hand-off views (``make -j3``)       7
=================================== ==========

Verdict and open items
~~~~~~~~~~~~~~~~~~~~~~

============================= ==================================================================================
Item                          Figure (run 15)
============================= ==================================================================================
Setup, SS                     +11.1 ps in func and capture, +370.6 ps in shift
Hold, FF                      +7.5 ps in every mode
Slew                          none over 0.32 ns; worst 0.293 ns at SS, 0.277 ns at TT, 0.279 ns at FF
Clock tree                    insertion delay 323.9 and 311.2 ps at SS, skew 43.7 and 60.3 ps, clock slew 49.5 ps
                              at TT
Supply pin shapes             all 47 on their M7 straps
Die area goal                 open: 43,401.015 um2 against a locked 43,401 um2, the frozen outline itself
Swap stage hold guard         the release's script misses swapped cells whose names carry brackets; in run 15
                              it had nothing to revert. Fixed after the release (``runs/15_clean_build.rst``).
                              Run 16 built the fixed script from an empty folder, and its final netlist and DEF
                              are byte for byte run 15's (``runs/16_clean_build.rst``)
============================= ==================================================================================

The hand-off views are those listed in the integration notes, written and checked as they say. The abstract equals the layout (731 signal pins on their tracks, 47 supply pin shapes on M7 alone), the netlist's
ports equal the pins of all six models, the SPEF reads back with every driver annotated except 258 clock tree dummy
loads, and the models' port arcs match flat timing within 1.7 ps without derates.

Release 1.1
-----------

Release 1.1 hands ``kuduro_bmr`` to chip integration from the final database of run 11. The block is not signed off:
the whole ``signoff run`` on that database gave SIGNOFF OPEN with 27 checks passing, and its one open item is the die
area goal, whose locked limit of 43,401 um2 is 0.015 um2 below the frozen outline that it names (``signoff/pending``).
Setup, hold, slew and every other check that sign-off makes pass, and so does every own check
(``runs/11_closure_pass.rst``).

Build
~~~~~

Run 11 is the repair and final stages of commit b07a753 on run 10's routed database, which run 10 built from an
empty folder at commit 72bc274. No input of synthesis, floorplan, placement, tree or route changed between the two
commits, nor of any stage between b07a753 and the release commit, 76bccd5. The commit after it changes the route
stage (supply pins, below), so the same database is rebuilt from a clean checkout of 76bccd5, not of a later
commit, by::

    make cts FLOW_THREADS=8 FLOW_DIR=build/flow11
    make signoff FLOW_THREADS=12 FLOW_DIR=build/flow11
    make handoff FLOW_DIR=build/flow11
    make handoff-arcs FLOW_DIR=build/flow11 HANDOFF_RUN='run 11'

The thread counts are those of runs 10 and 11, since routing and repair repeat exactly only at a fixed count. This
rebuild from an empty folder was not run at the release commit. Stage times, from runs 10 and 11:

=================================== ==========
Stage                               Minutes
=================================== ==========
synthesis                           9
floorplan and placement             20
clock tree                          18
global routing, its repair and      78
detailed routing
repair stage, two rounds (run 11)   117
final stage and GDS (run 11)        7
whole ``signoff run`` (run 11)      31
own checks, beside sign-off         11
hand-off views (``make -j3``)       7
view checks (4 sessions)            3
=================================== ==========

Verdict and open items
~~~~~~~~~~~~~~~~~~~~~~

============================= ==================================================================================
Item                          Figure (run 11)
============================= ==================================================================================
Setup, SS                     +3.7 ps in func and capture, +377 ps in shift
Hold, FF                      +8.6 ps in every mode
Slew                          none over 0.32 ns; worst 0.290 ns at SS, 0.275 ns at TT, 0.283 ns at FF
Clock tree                    insertion delay 323.8 and 309.8 ps at SS, skew 44.2 and 59.4 ps, clock slew 48.8 ps
                              at TT
Die area goal                 open: 43,401.015 um2 against a locked 43,401 um2, the frozen outline itself
Supply pin shapes             open: 35 of the 47 M7 supply pin shapes stand 16 or 32 nm off their straps, moved
                              by the route stage's step that puts pins on tracks; drc and lvs pass (integration
                              notes, pins). The route stage leaves them alone from the commit after the
                              release on; run 13, built so, has all 47 on their straps and is not released,
                              since it misses setup by 1.9 ps at SS (``runs/13_clean_build.rst``).
============================= ==================================================================================

The hand-off views are those listed below, written and checked as the integration notes say: the abstract equals
the layout (731 signal pins on their tracks, supply pins on M7 alone), the netlist's ports equal the pins of all six
models, the SPEF reads back with every driver annotated except 258 clock tree dummy loads, and the models' port arcs
match flat timing within 1.8 ps without derates.

Release 1.0
-----------

Release 1.0 hands ``kuduro_bmr`` to chip integration from the final database of run 09. The block is not signed
off. The whole ``signoff run`` on that database gave SIGNOFF FAIL with 24 checks passing, and every own check
passed (``runs/09_closure_pass.rst``).

Build
~~~~~

Run 09 is a build of commit 8d3eea2 (RTL of commit 28a369e) from an empty build folder, with the final stage taken
from the route stage's database. The same database is rebuilt from a clean checkout of the release commit by::

    make signoff FLOW_REPAIR=0 FLOW_DIR=build/flow09
    make handoff FLOW_REPAIR=0 FLOW_DIR=build/flow09
    make handoff-arcs FLOW_REPAIR=0 FLOW_DIR=build/flow09 HANDOFF_RUN='run 09'

The stages are hashed by the content of their inputs, and no input of any stage changed after commit 8d3eea2 up to
the release commit, apart from the repair stage's script, which ``FLOW_REPAIR=0`` leaves out. Stage times in run 09,
8 threads up to the tree and 12 from routing on:

=================================== ==========
Stage                               Minutes
=================================== ==========
synthesis                           9
floorplan                           2
placement                           24
clock tree                          17
global routing and its repair       39
detailed routing                    64
final stage and GDS                 8
whole ``signoff run``               31
own checks, beside sign-off         11
=================================== ==========

Verdict and open items
~~~~~~~~~~~~~~~~~~~~~~

============================= ==================================================================================
Item                          Figure (run 09)
============================= ==================================================================================
Setup at SS, func and capture -67.1 ps on 50 SRAM write-data pins of ``clk_core``, TNS -1.14 ns
Slew                          234 pins over 0.32 ns at SS (worst 0.392 ns), 120 at TT, 121 at FF
Die area goal                 43,401.015 um2 against a locked 43,401 um2, the frozen outline itself
============================= ==================================================================================

Everything else that sign-off judges passes, among it drc, lvs, routing, IR drop, crossings, clock slew and port
skew, hold in every mode, and shift. The own checks pass: insertion delay (318.2 and 306.5 ps at SS), skew, scan
shift, capture pulses on the final netlist, unknowns after reset, capture-mode exceptions, SLVT share, utilization
and outline.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the GDS, the LEF abstract, the routed netlist, SPEF at the slow and fast corners, the SDC of
each mode and Liberty per mode at SS and FF under ``build/handoff/``. The integration notes give what each view was
checked against, and the timing models against flat timing.
