Release history
===============

Each release of the feature engine is named by the commit that builds it. A checkout of that
commit with an empty build folder rebuilds the release with ``make signoff`` (both layouts with
``make signoff-all`` from Release 1.4 on). Run records are named as in the table of runs in
``runs/``.

.. list-table:: Releases and their commits
   :header-rows: 1

   * - Release
     - Commit
     - Design
     - Sign-off configurations
   * - 1.8
     - 522197a
     - an APB access ends in any cycle without an access phase; both layouts built anew
     - ``ffe_1g2``, ``ffe``, ``ffe_compact_1g2``, ``ffe_compact``
   * - 1.7
     - 2212909
     - reset fix in the APB unit and the crossings; both layouts built anew
     - ``ffe_1g2``, ``ffe``, ``ffe_compact_1g2``, ``ffe_compact``
   * - 1.6
     - eeb1cde
     - Release 1.3's netlist; both layouts revised on all layers
     - ``ffe_1g2``, ``ffe``, ``ffe_compact_1g2``, ``ffe_compact``
   * - 1.5
     - 468d6bf
     - Release 1.3's netlist; compact layout revised, base layout as Release 1.3
     - ``ffe_1g2``, ``ffe``, ``ffe_compact_1g2``, ``ffe_compact``
   * - 1.4
     - 6db2a80
     - Release 1.3's netlist; compact layout added, base layout as Release 1.3
     - ``ffe_1g2``, ``ffe``, ``ffe_compact_1g2``, ``ffe_compact``
   * - 1.3
     - a4597ac
     - 1.2 GHz grade, all layers
     - ``ffe_1g2``, ``ffe``
   * - 1.2.1
     - 8d6dd51
     - Release 1.2's, new bench and checks
     - ``ffe``
   * - 1.2
     - c050b8d
     - of ec39bfd
     - ``ffe``
   * - 1.1
     - 6d2925d
     - of 7d4763e
     - ``ffe``
   * - 1.0
     - 286f764
     - of 322e977
     - ``ffe``

Before Release 1.3 there is one configuration, ``signoff/ffe.toml`` at 943 ps.

Release 1.8
-----------

Release 1.8 mends a fault of Release 1.7's APB unit and builds both layouts anew from the new
netlist, with the flow, outlines, all pins and both feed phases of Release 1.7. Its commit is
522197a. Sign-off with ``--record`` on the working build, after the project's own checks on the
same layouts (all passed, two with a listed miss), ended in **SIGNOFF PASS** for
``signoff/ffe_1g2.toml``, ``signoff/ffe.toml``, ``signoff/ffe_compact_1g2.toml`` and
``signoff/ffe_compact.toml``, 28 checks passed in each, and renewed all four configurations'
rows of ``runs/signoff.csv``. A whole ``make
signoff-all SIGNOFF_ARGS=--release`` from a clean checkout of 522197a with an empty build
folder, with nothing else running, built both layouts from synthesis to GDS, ran the project's
own checks on each (all passed; the compact spread and hold-cell count printed as listed
failures), wrote each layout's hand-off views and ended with exit 0 in 102 minutes on this
machine's 15 cores: **SIGNOFF PASS** for all four configurations, 29 checks passed in each,
``lock`` and ``record`` among them (``runs/r28_apb_cut_setup/release_verdicts.txt``). Each
final def, v and odb is identical to that of the working build in another folder. The record is ``r28_apb_cut_setup``.

The test command (``make ci``) took 6 minutes 14 seconds on a clean clone of 522197a with an
empty home folder and nothing else running.

What changed
~~~~~~~~~~~~

* An access that the master cuts ends in any cycle in which ``apb_psel`` and ``apb_penable``
  are not both high. Before, a transfer set up at once after ``apb_presetn`` had cut another,
  with ``apb_psel`` kept high, completed with the cut transfer's data and ``apb_pslverr``.
* The interface says that such a transfer may complete before the reset with or without a wait
  state, and the plan's paragraph on a dropped access says when it ends.
* The bench gains the run ``apb_cut_setup`` in the extra bench, which fails on Release 1.7's APB
  unit, and ``make bench-fail-cases`` a copy with that unit.
* Both layouts are built anew with Release 1.7's flow. A trial that gave the compact layout's
  early leaves smaller buffers (eaff5e0) was not taken.

Targets and results
~~~~~~~~~~~~~~~~~~~

The specification's targets of all four configurations are in the README's table, and each
layout's own targets against Release 1.7 in ``r28_apb_cut_setup``. Two of the compact
layout's own bounds that Release 1.7 met are missed and listed in ``tb/pending``: the register
spread (40.0 ps against 35.0) and the hold delay cells (762 against 700). Two open items of
Release 1.7 are met: the compact layout's VDD drop at 833 ps is 2.542% (share 2.55%), and its
own extraction reads setup 0.2 ps and hold 0.64 ps from sign-off (bound 1 ps).

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The compact register spread and hold-cell count above.
* The base layout's mean register arrival is 12.1 ps (SS) and 8.0 ps (FF) later than Release
  1.7's; the chip must move that block's clock pin earlier. Release 1.7's record gave the
  compact layout's mean arrival as 254.5 / 173.3 ps where its release build read 247.4 / 167.7
  ps, so the compact moves stated for Release 1.7 (+16.2 / +14.6 ps) were really +9.1 / +9.0
  ps against Release 1.6's published figures; the first pair was not traced.
* ``apb_pready`` rises in the cycle before E1 with a cut configuration read's response while
  the next transfer is in its setup phase; APB ignores it there, and no strict protocol monitor
  was run. One round of ``apb_cut_setup`` has a CTRL write that can tell a cut response.
* Mutant survivors 6, 22, 97, 102 and 107, as in Release 1.7.
* The metal-only rehearsal was not run on the new layouts.

Release 1.7
-----------

Release 1.7 mends two faults of the RTL at the resets and builds both layouts anew from the new
netlist, with the outlines, all pins and both feed phases of Release 1.6. Its commit is
2212909. Sign-off with ``--record`` on the working build, after the project's own checks on
the same layouts (all passed), ended in **SIGNOFF PASS** for ``signoff/ffe_1g2.toml``,
``signoff/ffe.toml``, ``signoff/ffe_compact_1g2.toml`` and ``signoff/ffe_compact.toml``, 28
checks passed in each, and renewed all four configurations' rows of ``runs/signoff.csv``.
A whole ``make signoff-all SIGNOFF_ARGS=--release`` from a clean checkout of 2212909 with an
empty build folder, with nothing else running, built both layouts from synthesis to GDS, ran the
project's own checks on each (all passed), wrote each layout's hand-off views and ended with
exit 0 in 93 minutes on this machine's 15 cores: **SIGNOFF PASS** for all four configurations, 29
checks passed in each, ``lock`` and ``record`` among them
(``runs/r27_reset_fix/release_verdicts.txt``). Each final def, v and odb is identical to that of
the working build in another folder. The record is ``r27_reset_fix``.

The test command (``make ci``) took 5 minutes 13 seconds on a clean clone of fc3ba8b with an
empty home folder and nothing else running.

What changed
~~~~~~~~~~~~

* An APB access that the master drops (``apb_psel`` low before it completes, as at
  ``apb_presetn``) ends in that cycle, its snapshot handshake completes by itself and no access
  starts until it has. Before, the next transfer completed with the cut transfer's data and
  ``apb_pslverr``.
* The clk side takes ``apb_presetn`` from its pin into a synchronizer and neither captures nor
  acknowledges a transfer, nor takes a counter snapshot, while it is low; the snapshot's
  acknowledge also waits for the ``rst_n`` pin. Before, at power-up the clk side could take
  the pclk side's power-up configuration and open the engine without CTRL.enable.
* ``apb_presetn`` is an asynchronous input in the constraints (one clk period from the pin to
  each synchronizer, no budget), and the flow's setup check takes such inputs.
* The bench gains the runs ``apb_abandon`` and ``powerup`` (two clock orders), as an extra bench
  beside the description's twelve, and the control-output check a power-up case. Each fails on
  Release 1.6's RTL.
* The compact tree step refuses a macro tap that delays the latest register, and the base
  layout takes its pins from its interface reference.
* The interface states what power-up needs and guarantees, the port behaviour right after
  ``apb_presetn``, and closes seven gaps and two false statements of Release 1.6's documents.
* Review rows V1 to V4; integration notes with the new arrivals, drop and power.

Targets and results
~~~~~~~~~~~~~~~~~~~

The specification's targets of all four configurations are in the README's table, and each
layout's own targets against Release 1.6 in ``r27_reset_fix``. Both of the compact layout's
listed misses of Release 1.6 are met (spread 27.6 ps against 35.0, 541 hold delay cells against
700), and both rows left ``tb/pending``.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The compact layout's VDD drop at 833 ps is 2.5504%, 0.0004% over its 2.55% share; no grid
  change was tried at the export buffer stack.
* The compact layout's own extraction reads setup 2.4 ps lower than sign-off (bound 1 ps); hold
  agrees within 0.52 ps.
* The compact layout's mean register arrival moved by +16.2 ps (SS) and +14.6 ps (FF); the chip
  must move that block's clock pin earlier.
* The ``powerup`` runs catch the old fault only from the start state of their seed (9), and the
  simulator from unknown values cannot show it; clk starting late under a pending counter read,
  and a read cut one or two cycles after ``apb_presetn`` is sampled low, are not run.
* Mutant 97 (the snapshot enable's request term stuck at 1) survives and shows at no port; the
  other four survivors carry on under new numbers.
* The metal-only rehearsal was not run on the new layouts.

Release 1.6
-----------

Release 1.6 revises both layouts on all layers with Release 1.3's netlist, both outlines, all
pins and both feed phases. Its commit is eeb1cde. A whole ``make signoff-all
SIGNOFF_ARGS=--release`` from a clean checkout of eeb1cde with an empty build folder, with
nothing else running, built both layouts from synthesis to GDS, ran the project's own checks on
each (all passed; the compact layout's spread and hold-cell count printed as listed failures),
wrote each layout's hand-off views and ended with exit 0 in 76 minutes on this machine's 15
cores: **SIGNOFF PASS** for ``signoff/ffe_1g2.toml``, ``signoff/ffe.toml``,
``signoff/ffe_compact_1g2.toml`` and ``signoff/ffe_compact.toml``, 29 checks passed in each,
``lock`` and ``record`` among them (``runs/r26_closure/release_verdicts.txt``). Each final def,
v and odb is identical to that of the working build in another folder, whose sign-off runs with
``--record`` renewed all four configurations' rows of ``runs/signoff.csv``. Commits after
eeb1cde change documents, pictures and run records only. The records are
``r24_dead_clock_cells``, ``r25_compact_drop`` and ``r26_closure``.

The test command (``make ci``) took 5 minutes 7 seconds on a clean clone of 40581a6 with an
empty home folder and nothing else running.

What changed
~~~~~~~~~~~~

* No clock cell without a load (``r24_dead_clock_cells``): the tree step removes the buffers
  and inverters that the macro-gate and port-leaf taps leave driving nothing, a chain of two
  included (13 in the base, 4 in the compact layout), and the project's clock check fails on
  such a cell, with a case. The tree builder's topology did not move.
* The compact drop at its cause (``r25_compact_drop``): pin channels whose outer M5 pairs fall
  in the macro halos have one via column, and the leaf buffer ``clkbuf_leaf_4_clk`` and two
  macro gate taps sat 4.3 um of rail from it. With the compact outline's
  ``clock_cell_via_reach`` (3 um), the tree step moves such clock cells beside the column, on
  the frozen placement: 2.66% / 2.49% became 2.54% / 1.39% at 833 ps. A second attempt, buffers
  only, put a spare flop's clock at 317.1 ps and was not taken.
* The base layout runs the hold touch-up stage too (``r26_closure``): sign-off read 9.86 ps on
  one end, and four delay cells gave +10.4 ps.
* Scripts for the drop's cause: ``scripts/drop_nodes.py`` (worst places and the cells around
  them), ``scripts/grid_channels.py`` (straps and via stacks of each pin channel) and
  ``scripts/drop_probe.tcl`` (one node's drop split by layer), each with cases.
* The README is the hand-off's short page and the release history moved here; the experiment
  outlines left ``flow/``, and their records name the commit and command at which they run.
* Review rows U1 to U5; integration notes with the drop, power, arrivals, the chip's
  remaining shares and the list of changes for the chip; hand-off manifests and spare maps of
  both layouts in ``runs/r26_handoff/``.

Targets and results
~~~~~~~~~~~~~~~~~~~

The specification's targets of all four configurations are in the README's table, and each
layout's own targets (base against Release 1.3, compact against Release 1.5) in the closure
record ``r26_closure``. Every target of both layouts is met but one of the compact layout's
bounds on its listed items, the hold delay cells.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The compact layout's hold delay cells, 744, are 2.5% over Release 1.5's 726 (2% allowed)
  and over the job's 700; the macro-input class rose by 16 after the moved macro gate copies
  and taps, not traced cell by cell (``compact_hold_cells``).
* The compact layout's register spread is 49.0 ps against the job's 35.0 ps
  (``compact_register_spread``), within 1 ps of Release 1.5's 48.5 ps.
* Two drop nodes sit at their shares with almost no margin: the compact layout's lowest export
  buffer macro at 2.544% VDD (2.55%) and the base's macro gate taps in north channel 1 at 2.326%
  VSS (2.33%). No grid change was tried at the stack, and the base keeps the one-column channels
  (north 1 and 4, south 4), since the via-column setting is the compact layout's only.
* The drop probe reads about 78% of sign-off's figure at the clock nodes; the gap (total
  power and network size) is not explained, so only its split by layer is used.
* A rebuild moves more than the change it carries: the dead-cell change alone took the compact
  layout's setup from +52.0 to +43.6 ps and its SLVT share from 6.9% to 7.6% (routing and
  repair), which the build of the drop fix then gave back.
* Why the ``exp_data`` views no longer read 20.9 ps worse than own timing is not traced.
* The five mutant survivors and the other items of Release 1.5 and earlier carry on.

Release 1.5
-----------

Release 1.5 revises the compact layout on all layers, with Release 1.3's netlist and Release
1.4's outline, pins, feed phase and placement, and leaves the base layout as it was. Its commit
is 468d6bf. A whole ``make signoff-all SIGNOFF_ARGS=--release`` from a clean checkout of 468d6bf
with an empty build folder, with nothing else running, built both layouts from synthesis to GDS,
ran the project's own checks on each (all passed; the compact layout's spread, hold-cell count
and views' pessimism printed as listed failures), wrote each layout's hand-off views and ended
with exit 0 in 71 minutes on this machine's 15 cores: **SIGNOFF PASS** for
``signoff/ffe_1g2.toml``, ``signoff/ffe.toml``, ``signoff/ffe_compact_1g2.toml`` and
``signoff/ffe_compact.toml``, 29 checks passed in each, ``lock`` and ``record`` among them
(``runs/r22_compact_closure/release_verdicts.txt``). The base layout's final def, v and odb are
identical to Release 1.3's, and the compact layout's to those of the working build in another
folder, whose sign-off runs with ``--record`` renewed the compact rows of ``runs/signoff.csv``.
The metal-only rehearsal on that working build ended in **SIGNOFF PASS** for
``signoff/ffe_compact_eco.toml`` (29 passed). Commits after 468d6bf change documents, pictures
and run records only. The records are ``r20_compact_room`` (the north band's west end),
``r21_compact_tree`` (the tree's cause and fix), ``r22_compact_closure`` (closure, hold, power
and drop, hand-off) and ``r23_compact_eco_rehearsal`` (a metal-only change rehearsed to a
sign-off verdict). Four of the compact layout's own targets are open: the registers' spread, the
hold cells' count, the drop against the chip's shares and the views' pessimism on ``exp_data``
(below).

The test command (``make ci``) took 4 minutes 53 seconds on a clean clone of 24e8301 with an
empty home folder and nothing else running.

What changed
~~~~~~~~~~~~

* The compact layout is revised on all layers with Release 1.3's netlist; its outline, pins
  (positions and layers) and feed phase are Release 1.4's. The compact floorplan places its
  signal pins from the released layout's reference (``signoff/ffe_compact_interface.json``), and
  ``make check-interface`` holds the die area, every pin and the feed points of either layout to
  its reference (``scripts/check_interface.py``, with a case per kind of change). The base
  layout is unchanged and rebuilds identical to Release 1.3's.
* Room (``r20_compact_room``): moving the north band's lower group 19.6 um west into the empty
  west end eased congestion and the export side's SLVT cells, but cost the port classes about 20
  ps of placed slack and the tree a level; it is not used, and the placement stays Release
  1.4's.
* Clock tree (``r21_compact_tree``): the cause of the compact tree's extra buffers was found
  with ``scripts/clock_tree_figures.py`` (95 of 306 place groups reaching round a macro, 207
  buffers below the gate copies against 86 in the base). Each gate's registers are now parted by
  floorplan region before the place groups, copies sized down by the tree builder take their
  size back, and the port registers' leaf buffers are resized toward the mean arrival instead of
  tapped higher. All are outline settings; the base's tree step is as it was.
* Hold: the repair keeps 42 ps of setup, and a touch-up stage (``flow/route_touchup.tcl``) gives
  the last ends under the margin on sign-off's extraction a delay cell each (compact only).
* The clock check reports the registers' spread and the SRAM clocks' lead window, and the hold
  report bounds the delay-cell count; each with a case that fails.
* Metal-only changes work on either layout (``ECO_PATCHES`` on the command line,
  ``signoff/ffe_compact_eco.toml`` with its locked limits and the compact final layout as frozen
  start), rehearsed to a sign-off verdict with a change kept under ``tests/eco_rehearsal``
  (``r23_compact_eco_rehearsal``).
* ``make signoff-all`` runs the two layouts' checks and sign-off side by side.
* Review rows T1 to T5; integration notes with the new clock arrivals, power and drop and the
  list of changes for the chip.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from the sign-off of Release 1.5 (the working build of its layout, whose final def, v
and odb equal the release build's) and the project's own checks on the same layout. Rows from
"setup at SS, func, at least" on are the job's own targets, with Release 1.4's figure beside
them; the others are the specification's, with the die area at most the chip's 55,000 um2.

1.2 GHz grade, ``signoff/ffe_compact_1g2.toml``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Status
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 833 ps
     - no negative slack
     - +52.0 ps (func), +243.7 ps (shift)
     - met
   * - hold at SS and FF, both modes
     - no negative slack
     - +28.2 ps (SS), +10.6 ps (FF)
     - met
   * - crossings between clk and pclk
     - bounded at 0.833 ns
     - 0.833 ns, sign-off sdc
     - met
   * - port budgets (425 ps descriptors, 470 ps export, 4 ns APB and shift)
     - absolute, as stated
     - in the constraints; sign-off sdc and slack pass
     - met
   * - clk insertion delay, every sink, SS and FF
     - at most 350 ps
     - 290.3 ps (SS), 200.0 ps (FF), project's check
     - met
   * - clk skew, registers, spare flops and SRAM clock pins
     - at most 80 ps
     - 64.3 ps (SS), 53.8 ps (FF), project's check
     - met
   * - clock-pin slew at TT
     - at most 60 ps
     - 44.0 ps, sign-off clocks
     - met
   * - SLVT share of instances
     - at most 28%
     - 6.9%
     - met
   * - static IR drop per rail, SRAM powers scaled by 1.20/1.06
     - at most 3%
     - 2.66% VDD (18.6 mV), 2.49% VSS (17.4 mV), both at ``clkbuf_leaf_4_clk``; estimate
     - met
   * - descriptor rate, 64-byte frames, uniform slots
     - at least 0.6 per clock
     - 0.888
     - met
   * - end descriptor to first export beat
     - at most 8 clocks
     - 7
     - met
   * - die area, the chip's place for each engine
     - at most 55,000 um2
     - 54,996.2 um2 (270.864 x 203.040 um)
     - met
   * - geometry above M7 in the GDS
     - none
     - none
     - met
   * - placed cells
     - about 50,000 (estimate)
     - 41,923, of them 576 spares and ties and 726 hold delay cells
     - --
   * - outline, pins and feed points
     - as Release 1.4 gave them
     - equal, ``make check-interface OUTLINE=compact``
     - met
   * - setup at SS, func, at least
     - +40 ps (Release 1.4: +42.2)
     - +52.0 ps
     - met
   * - hold at FF, both modes, at least
     - +10 ps (+10.8)
     - +10.6 ps
     - met
   * - clk insertion at SS, every sink
     - at most 300 ps (314.8)
     - 290.3 ps, project's check
     - met
   * - clk skew, every sink
     - at most 80 ps (68.7)
     - 64.3 ps, project's check
     - met
   * - registers' spread at SS
     - at most 35.0 ps (35.0)
     - 48.5 ps, project's check
     - open
   * - SRAM clock lead before the latest register
     - stated as a window (38.7 to 68.7 ps)
     - 27.5 to 64.3 ps at SS, 19.1 to 53.8 ps at FF
     - stated
   * - hold delay cells
     - at most 1.2 times the need for 10 ps, and at most 700 (619)
     - 726 against 714 (1.02), ``make hold-report``
     - open (count)
   * - static drop at 833 ps, the shares left to the chip
     - VDD at most 2.55%, VSS at most 2.33% (2.55%, 1.58%)
     - 2.66%, 2.49%
     - open
   * - power per engine at the workload, 833 ps
     - at most 91.5 mW (91.5)
     - 91.1 mW (72.9 mW SRAMs)
     - met
   * - clock-network power, 833 ps
     - at most 6.79 mW (6.79)
     - 6.54 mW
     - met
   * - port registers from the mean clock arrival
     - within 37.2 ps (18.4)
     - 26.7 ps at SS, 23.4 ps at FF
     - met
   * - SLVT share
     - at most 7.4% (7.4%)
     - 6.9%
     - met
   * - flow against sign-off, FF hold and SS setup
     - within 1 ps (0.15, 0.2)
     - 0.35 ps and 0.04 ps
     - met
   * - standard-cell power at the workload, TT, 833 ps
     - at most 25.5 mW (18.48)
     - 18.23 mW (clock network 6.54, sequential 6.73, combinational 4.96)
     - met
   * - timing views against the block's own timing, every port, SS setup and FF hold, both modes
     - none optimistic, none over 15 ps pessimistic
     - none optimistic; 112 checks of ``exp_data`` setup 11.6 to 20.9 ps pessimistic, the rest within 12.4 ps, ``make try-views OUTLINE=compact``
     - open
   * - mean register arrival, published for the chip
     - stated (269.9 ps SS, 181.5 ps FF)
     - 238.1 ps at SS, 158.7 ps at FF
     - stated

1.06 GHz grade, ``signoff/ffe_compact.toml`` (same layout; rows that do not depend on the period
are as above):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Status
   * - setup at SS, 943 ps
     - no negative slack
     - +162.0 ps (func), +353.7 ps (shift)
     - met
   * - hold at SS and FF, both modes
     - no negative slack
     - +28.2 ps (SS), +10.6 ps (FF)
     - met
   * - crossings between clk and pclk
     - bounded at 0.943 ns
     - 0.943 ns
     - met
   * - static IR drop per rail, stated SRAM powers
     - at most 3%
     - 2.35% VDD (16.4 mV), 2.20% VSS; estimate
     - met
   * - descriptor rate / end-to-header latency
     - at least 0.6 / at most 8 clocks
     - 0.888 / 7
     - met
   * - die area
     - at most 55,000 um2
     - 54,996.2 um2
     - met
   * - port registers from the mean clock arrival
     - sign-off's bar 47.15 ps
     - 26.7 ps
     - met
   * - setup at SS, func (Release 1.2's own target)
     - at least +40 ps
     - +162.0 ps
     - met
   * - hold at FF, both modes (Release 1.2's own target)
     - at least +10 ps
     - +10.6 ps
     - met
   * - power per engine at the workload, 943 ps
     - at most 80.8 mW (80.8)
     - 80.4 mW (64.3 mW SRAMs)
     - met
   * - standard-cell power at the workload, TT, 943 ps
     - at most 22.5 mW
     - 16.11 mW (clock network 5.78, sequential 5.95, combinational 4.38)
     - met


Closed and open
~~~~~~~~~~~~~~~

Closed for Release 1.5: the pins, outline and feed points held to Release 1.4's by a check that
fails on a moved pin; the room at the north band's west end tried and not used, with its record;
the tree's cause found on the frozen placement and fixed there, with insertion at 290.3 ps
against 300, skew, setup, hold, SLVT share, power and clock-network power within the job's
targets; the hold touch-up; views and integration notes with the new clock arrivals; the compact
ECO configuration and a rehearsal change through the ECO stops, the own checks and sign-off; the
review rows T1 to T5; sign-off of both layouts at both grades.

Open, and the weaknesses known at Release 1.5:

* The compact layout's registers spread over 48.5 ps at SS, against the job's 35.0 ps. Three
  tree runs missed it (47.4, 48.5 and 43.3 ps; ``r21_compact_tree``): the regions give gate
  copies of unequal loads, the ungated counter leaves come earlier than any gated register, and
  each step that moved both ends changed the tree builder's topology. Listed in ``tb/pending``;
  the project's clock check prints it as a listed failure.
* The compact layout has 726 hold delay cells against the job's 700 (1.02 times the need, which
  is met), 334 of them at the SRAM inputs, since the 56 ps macro clock lead leaves some SRAM
  clocks close to the registers. A 64 ps lead (taps two or one level up) or a 60 ps lead took
  fewer cells but put the latest sink at 308.6, 304.7 or 300.2 ps. Listed in ``tb/pending``.
* The compact layout's static drop at 833 ps is 2.66% on VDD and 2.49% on VSS, within the 3%
  limit but over the shares given to the chip (2.55% and 2.33%): the chip's grid keeps 0.34% and
  0.51% instead of 0.45% and 0.67%. Both worst nodes are at one leaf buffer of the new tree in
  the north band's fourth pin channel. No change was tried before the release. Listed in
  ``tb/pending``, and stated in the integration notes.
* The compact views read the ``exp_data`` outputs' setup 11.6 to 20.9 ps worse than the block's
  own timing, over the 15 ps bound: the block's budgets count from sign-off's reference
  register, now an export register, and its own timing takes up to 20.1 ps of reconvergence
  credit that a view cannot carry (``r22_compact_closure``). Two layouts were tried. Listed in
  ``tb/pending``; the views check prints the ports and still fails on any optimistic one.
* The mean clock arrival of the compact layout moved 31.8 ps earlier at SS and 22.8 ps at FF; a
  chip balanced to Release 1.4 must be balanced again (integration notes).
* The hold touch-up stage runs on the compact layout only, and the tree fix is set for the
  compact outline only, so that the base layout stays Release 1.3's; the base's tree has 60
  groups reaching round a macro and was not changed.
* The room at the north band's west end was judged with one shift (19.6 um); its tree gained a
  level, and no run separated the placement's effect from the tree builder's.
* Four of the compact tree's leaf buffers (ten in the base) drive nothing, left where the
  macro-gate step moved a gate to a tap (seen by ``scripts/clock_tree_figures.py``, not traced
  in the flow).
* The ECO stage times the change with the layout tool's own extraction, which read hold at FF
  7.6 ps on the rehearsal's layout where sign-off read the figure of the record
  (``r23_compact_eco_rehearsal``); sign-off is the judge.

* Each floorplan sketch was laid out once, and the congestion maps come from OpenROAD's router,
  not the layout tool's, which reported no overflow for either.
* The second sketch's outline, ``flow/outline_compact_raised.tcl``, was kept at this release for
  its record only: it has no feed-point file of its own, so its floorplan check fails on the
  missing file. It has since been taken out of ``flow/``, and the feasibility record
  (``r18_compact_feasibility``) names the commit at which the sketch reproduces.

* The bank's read stage (state macro to ``compute_lead``) is unchanged: four structures gained
  no more than the spread between netlists, and placement repair closes it with SLVT cells. The
  read stage has the least margin of the bank's paths at 833 ps.
* Five mutants survive sign-off's run at both grades: 6 (a node of the counters' prefix network;
  needs 2^23 events, which no run reaches; the counters are proved equal to the plain sum), 98
  (Release 1.2.1's 97; the seeds of ``latency`` and ``gap`` draw other power-up states from the
  new RTL's model, 19 of seeds 1 to 300 catch it, and another seed would change the bench's
  runs), and 22, 110 and 103 (1.2.1's 22, 108 and 102, which change only when a gate opens,
  which no port shows; the bank proofs show that no bank output can differ, the clock-gate check
  fails on them, and sign-off's further analysis of the cut cells' pins ends without a verdict,
  so their reasons start with 'tool:'). All stand in ``tb/pending``; both bars are met (28 of
  30, 17 of 20).
* The hold repair needs 1,036 delay cells (391 in Release 1.2.1), most at the SRAM inputs and on
  scan links, after the tree moved with the export's new cells; the need is 1,019.
* The SLVT share rose from 4.1% to 6.1%, mostly in the compute stage and the forward loop, the
  export output stage and the bank read stage (``r17_grade_closure``).
* The tree's port-register taps are judged on placement estimates at the tree step; the final
  figure comes from sign-off (16.6 ps).
* The clock-gate check runs in the four-state simulator only, and the rules of the bank,
  assembler and read gates are written from the signals that form the RTL's enables. The bank
  proofs replace the assembler by its take rule and leave the SRAM read data free.
* The tree builder's top level depends on the placement: on one placement, small changes moved
  the insertion by about 20 ps either way. Release 1.3 meets 320 ps with 30.1 ps to spare; a
  change of netlist or placement should be judged at the final clock check.
* The SLVT gate copies cost about 0.5 mW against RVT ones, for 18 ps of insertion.
* Three of the project's own stops changed. The floorplan check held the fit to 52% within 1
  point and now only to the 53% stop, since the outline is fixed and the netlist shrank. The
  scan-enable fanout guard rose from 64 to 96 pins, after repair merged enable nets to 66. The
  hold ECO stops on any router violation instead of on any global-route overflow, after one
  gcell edge was one track short in a trial (none in the release).
* The flow's timer reads the SRAM inputs up to 0.9 ps better than sign-off's, which the hold
  margin covers, and an input port path about 1.5 ps better; where a port path is the worst, the
  flow's SS setup can read up to 2 ps high.
* The timing views are corrected by port from the same block timing that ``make try-views``
  compares them with, so the check is not independent of the correction; corrections are
  measured at one slew and load. TT views are corrected but not checked.
* The routed layouts are extracted by OpenROAD, since the layout tool's own extraction read hold
  up to 4.4 ps better than sign-off's (the README in ``tools/``).
* DRC is sampled: the kit's deck runs on a sample of the die's windows, and markers in the 13
  rules that stock ASAP7 blocks also break are not judged. ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.
* SRAM timing rests on typical-only views derated by 10%, and power and IR on the stated SRAM
  powers: these figures are estimates. Power is judged at TT only, without glitches.
* A spare flop taken by a later change would be outside the scan chains.
* In functional mode most scan outputs are unknown until their chain's last flop is written
  (integration notes).

Release 1.4
-----------

Release 1.4 adds the compact derivative, a second layout of Release 1.3's netlist, and leaves
the base layout as it was. Its commit is 6db2a80. A whole ``make signoff-all
SIGNOFF_ARGS=--record`` from a clean checkout of 6db2a80 with an empty build folder built both
layouts from synthesis to GDS, ran the project's own checks on each (all passed), wrote each
layout's hand-off views and ran the four sign-off configurations, in 109 minutes on this
machine's 15 cores with other runs sharing it. Three ended in **SIGNOFF PASS**, with 28 checks
passed in each: ``signoff/ffe.toml`` (base layout, 943 ps), ``signoff/ffe_compact_1g2.toml`` and
``signoff/ffe_compact.toml`` (compact layout, 833 and 943 ps). The run of
``signoff/ffe_1g2.toml`` (base layout, 833 ps) was killed by the kernel for want of memory 185
seconds in, while other sign-off runs shared the machine, so the target itself ended in failure.
That configuration was then run whole on the same build as ``signoff run --release`` and ended
in **SIGNOFF PASS** (29 passed, ``lock`` and ``record`` among them, 40 minutes). ``signoff run
--release`` on that build ended in **SIGNOFF PASS** for all four, with 29 checks passed in each,
``lock`` and ``record`` among them (40, 37, 35 and 34 minutes for ``ffe_1g2``, ``ffe``,
``ffe_compact_1g2`` and ``ffe_compact``; ``runs/r19_compact_closure/release_verdicts.txt``). The
base layout's final def, v and odb are identical to Release 1.3's, and the compact layout's to
those of a working build of the same commit in another folder. ``runs/signoff.csv`` holds the
four names. Commits after 6db2a80 change documents, pictures and run records only. The records
are ``r18_compact_feasibility`` and ``r19_compact_closure``.

The test command (``make ci``) took 4 minutes 35 seconds on a clean clone of a2aaf5e.

Which commit and make target build which layout: ``make signoff`` builds the base layout
(``build/``) and signs it off with ``signoff/ffe_1g2.toml`` and ``signoff/ffe.toml``; ``make
signoff OUTLINE=compact`` builds the compact layout (``build/compact/``) and signs it off with
``signoff/ffe_compact_1g2.toml`` and ``signoff/ffe_compact.toml``; ``make signoff-all`` does
both. Release 1.5 is 468d6bf (both layouts) and Release 1.4 is 6db2a80 (both layouts); the base
layout of both is Release 1.3's.

.. image:: ../runs/compact_placed.png
   :alt: Placed compact layout of Release 1.4 with its standard cells in grey: the same arrangement as the base layout on a 265.0 x 198.7 um core, bank 0's SRAM band along the north edge with the descriptor pin gap in its middle, bank 1's band along the south edge with the 24 um APB and scan pin gap and the clk pins at its west end, the export buffer stack at the south-east corner, the 30.7 um centre band and the pin channels, and the 48 spare-cell clusters as numbered red dots

What changed
~~~~~~~~~~~~

* A compact derivative of the layout (integration notes, Outline): the same netlist, pin edges,
  bands and function on a die of 270.864 x 203.040 um. ``OUTLINE=compact`` selects its settings
  (``flow/outline_compact.tcl``: outline, 24 um APB and scan gap, feed phase, spare grid, 61%
  fit stop) and its own build folder, ``build/compact/``; synthesis is shared. The base layout's
  settings are unchanged, and its final database rebuilds identical to Release 1.3's.
* Feasibility (``r18_compact_feasibility``): two floorplans at global route and routed, judged
  by overflow, congestion maps (``scripts/congestion_map.tcl``), placed slack per path class
  (``scripts/endpoint_slacks.tcl`` with ``scripts/path_classes.py``), the tree's estimate and a
  drop run at the 833 ps SRAM powers. The APB gap was narrowed rather than the stack raised, and
  widened from 20 to 24 um after the 20 um gap's congestion detoured clock nets.
* The feed phase is agreed with the chip (VDD at core x0 + 8.8 + 30k um, VSS at x0 + 23.8 + 30k
  um), so the export buffer stack lies 12.05 um from its VDD column with VSS over it.
* Sign-off files: ``signoff/ffe_block.toml`` keeps what both layouts share, and each layout has
  its own file of paths (``signoff/ffe_layout.toml``, ``signoff/ffe_compact_layout.toml``) and
  of feed points (``signoff/ffe_power.toml``, ``signoff/ffe_compact_power.toml``). The
  derivative's locked limits (``signoff/ffe_compact.limits.toml``,
  ``signoff/ffe_compact_1g2.limits.toml``) are included by its two configurations.
* Every outline keeps 48 spare clusters; the floorplan and scan check judges the room in front
  of the stack with the halos, the feed points against the grid and sign-off's sources, and the
  stack's offset, each with a case that fails (``tests/cases/floorplan_compact``).
* Closure at 833 ps (``r19_compact_closure``) met every job target on the first route of the
  chosen outline. The design review's rows C1 to C4, and integration notes for both layouts.
* CI builds the derivative's floorplan and placement and runs its floorplan check beside the
  base's. ``make signoff-all`` builds and signs off both layouts.

Closed for Release 1.4: the derivative's locked limits and its two configurations, with the
sign-off files split by layout and each layout's own feed points; the outline setting and the
base layout rebuilt identical to Release 1.3's; the feasibility record of two floorplans; the
floorplan, grid and spares of the compact outline with the floorplan check's new rules; closure
at 833 ps with every job target met; power and IR at both grades; views of the compact layout
passing ``make try-views``; the review rows C1 to C4; sign-off of both layouts at both grades;
CI with both layouts.

Release 1.3
-----------

Release 1.3 adds the 1.2 GHz grade (clk 833 ps) as an all-layer revision. Its commit is a4597ac.
A whole ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of a4597ac with an empty
build folder rebuilt the design from synthesis to GDS, ran the project's own checks, wrote the
hand-off views and ended in **SIGNOFF PASS** for both configurations, ``signoff/ffe_1g2.toml``
(833 ps) and ``signoff/ffe.toml`` (943 ps), with 28 checks passed in each, in 61 minutes on this
machine's 15 cores. Its final database (def, v and odb) is identical to that of a second build
of the same design in another folder, and so are the hand-off views but the GDS, which carries
its date. ``runs/signoff.csv`` holds the recorded figures of both. ``signoff run --release`` on
that build ended in **SIGNOFF PASS** for both, with 29 checks passed in each, ``lock`` and
``record`` among them (25 minutes at 833 ps, 19 at 943 ps). Commits after a4597ac change
documents, pictures and run records only. The records are ``r15_grade_feasibility``,
``r16_grade_rtl`` and ``r17_grade_closure``.

.. image:: ../runs/placed.png
   :alt: Placed layout of Release 1.3 with its standard cells in grey: bank 0's SRAM band along the north edge with the descriptor pin gap in its middle, bank 1's band along the south edge with the APB and scan pin gap and the clk pins at its west end, the export buffer stack at the south-east corner, the logic in the centre band and the pin channels, and the 48 spare-cell clusters as numbered red dots

What changed
~~~~~~~~~~~~

* Speed grades. The grade's locked limits (``signoff/ffe_1g2.limits.toml``) and its own
  configuration, ``signoff/ffe_1g2.toml``, with a design description at 0.833 ns
  (``design_1g2.json``, equal to ``design.json`` but for clk), so that its bench, gate
  simulations, mutants and power run at 833 ps. Both configurations share
  ``signoff/ffe_block.toml``. The constraints take the clk period and the crossings' bound from
  ``CLK_PERIOD_PS``, the mode variable of each configuration, and the flow exports the grade's.
  The port budgets are the specification's absolute ones at both periods.
* RTL at the causes found by timing Release 1.2.1 at 833 ps (``r15_grade_feasibility``).
  ``exp_ready`` is the last select of every output-stage flop, whose two next states come from
  flops. The counters carry through a parallel-prefix network. Both keep every register, and
  ``make rtl-equal`` proves the RTL and the synthesized netlist equal to Release 1.2.1's RTL.
  The bank's read stage is unchanged: four structures gained no more than the spread between
  netlists (``r16_grade_rtl``).
* Closure at 833 ps (``r17_grade_closure``). The descriptor data inputs' port buffers are delay
  cells, leaves of port registers far from the mean clock are tapped higher in the tree, and
  hold repair keeps 22 ps of setup. Setup at SS rose to +62.3 ps at 833 ps (+58.9 ps at 943 ps
  before), hold at FF is +10.6 ps, and SLVT rose from 4.1% to 6.1%.
* The design review's rows S1 to S4, the plan's port budgets at both periods, and the
  integration notes for both grades.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from the sign-off of Release 1.3 (release build of a4597ac) and the project's own checks
in the same run; the base layout of Release 1.4 is identical to it. One layout serves both
grades; the 943 ps checks of timing are looser than the 833 ps ones. The rows from "setup at SS,
func, at least" on are the job's own targets; the others are the specification's.

1.2 GHz grade, ``signoff/ffe_1g2.toml``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Status
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 833 ps
     - no negative slack
     - +62.3 ps (func), +264.3 ps (shift)
     - met
   * - hold at SS and FF, both modes
     - no negative slack
     - +31.1 ps (SS), +10.6 ps (FF)
     - met
   * - crossings between clk and pclk
     - bounded at 0.833 ns
     - 0.833 ns, sign-off sdc
     - met
   * - port budgets (425 ps descriptors, 470 ps export, 4 ns APB and shift)
     - absolute, as stated
     - in the constraints; sign-off sdc and slack pass
     - met
   * - clk insertion delay, every sink, SS and FF
     - at most 350 ps
     - 289.9 ps (SS), 199.8 ps (FF), project's check
     - met
   * - clk skew, registers, spare flops and SRAM clock pins
     - at most 80 ps
     - 57.5 ps (SS), 44.3 ps (FF), project's check; sign-off over registers 31.6 ps
     - met
   * - SLVT share of instances
     - at most 28%
     - 6.1% (4.1% in Release 1.2.1)
     - met
   * - static IR drop per rail, SRAM powers scaled by 1.20/1.06
     - at most 3%
     - 2.44% VDD (17.1 mV), 2.33% VSS; estimate
     - met
   * - descriptor rate, 64-byte frames, uniform slots
     - at least 0.6 per clock
     - 0.888
     - met
   * - end descriptor to first export beat
     - at most 8 clocks
     - 7
     - met
   * - die area, outline fixed at RTL freeze
     - at most 63,722 um2
     - 63,721.5 um2 (292.086 x 218.160 um)
     - met
   * - geometry above M7 in the GDS
     - none
     - none
     - met
   * - placed cells
     - about 50,000 (estimate)
     - 41,217, of them 576 spares and ties and 1,036 hold delay cells
     - --
   * - setup at SS, func, at least
     - +20 ps
     - +62.3 ps
     - met
   * - hold at FF, both modes, at least
     - +10 ps
     - +10.6 ps
     - met
   * - hold delay cells
     - at most 1.2 times the need for 10 ps
     - 1,036 against 1,019 (1.02), ``make hold-report``
     - met
   * - clk insertion at SS, every sink
     - at most 320 ps
     - 289.9 ps, project's check
     - met
   * - clk skew, every sink
     - at most 80 ps
     - 57.5 ps, project's check
     - met
   * - flow against sign-off, FF hold and SS setup
     - within 1 ps
     - 0.5 ps and 0.5 ps
     - met
   * - fit at the floorplan, with the spares
     - at most 53%
     - 51.24%
     - met
   * - port registers from the mean clock arrival
     - within 37.2 ps (sign-off's bar 41.65 ps)
     - 16.6 ps at SS, 16.3 ps at FF
     - met
   * - standard-cell power at the workload, TT, 833 ps
     - at most 25.5 mW
     - 18.35 mW (clock network 6.86, sequential 6.74, combinational 4.76)
     - met
   * - timing views against the block's own timing, every port, SS setup and FF hold, both modes
     - none optimistic, none over 15 ps pessimistic
     - 0.05 to 11.11 ps pessimistic, ``make try-views``
     - met

1.06 GHz grade, ``signoff/ffe.toml`` (same layout; rows that do not depend on the period are as
above):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Status
   * - setup at SS, 943 ps
     - no negative slack
     - +172.3 ps (func), +374.3 ps (shift)
     - met
   * - hold at SS and FF, both modes
     - no negative slack
     - +31.1 ps (SS), +10.6 ps (FF)
     - met
   * - crossings between clk and pclk
     - bounded at 0.943 ns
     - 0.943 ns
     - met
   * - static IR drop per rail, stated SRAM powers
     - at most 3%
     - 2.15% VDD (15.1 mV), 2.06% VSS; estimate
     - met
   * - descriptor rate / end-to-header latency
     - at least 0.6 / at most 8 clocks
     - 0.888 / 7
     - met
   * - port registers from the mean clock arrival
     - sign-off's bar 47.15 ps
     - 16.6 ps
     - met
   * - setup at SS, func (Release 1.2's own target)
     - at least +40 ps
     - +172.3 ps
     - met
   * - hold at FF, both modes (Release 1.2's own target)
     - at least +10 ps
     - +10.6 ps
     - met
   * - standard-cell power at the workload, TT, 943 ps
     - at most 22.5 mW
     - 16.23 mW (clock network 6.06, sequential 5.96, combinational 4.21)
     - met


Power at the workload, with the SRAMs at their stated figures, is 91.2 mW at 833 ps (72.8 mW
SRAMs) and 80.5 mW at 943 ps (64.2 mW SRAMs).

.. image:: ../runs/routed.png
   :alt: Routed layout of Release 1.3: the SRAM bands north and south, the export buffer stack at the south-east corner with the export pins on the east edge, the logic in the centre band, the clock and signal wiring over the whole core, and the 48 spare-cell clusters as numbered red dots

Closed for Release 1.3: the 1.2 GHz grade's locked limits and configuration with its own design
description; the constraints' period from the configuration; the feasibility record; the RTL
changes at the causes (``exp_ready`` last, the counters' prefix network), the RTL and its
netlist proved equal to Release 1.2.1's RTL; closure at 833 ps with every job target met; power
and IR at both grades; views of the new layout passing ``make try-views``; the review rows S1 to
S4; sign-off of one layout with both configurations.

Release 1.2.1
-------------

Release 1.2.1 changed the testbench and the project's own checks, and nothing of the
design; its build of 8d6dd51 gave Release 1.2's final database and ended in SIGNOFF PASS (28
passed; ``--release`` 29). The record is ``r14_bench_survivors``.

Only the bench and the project's own checks, so that the bench can be frozen for the next
all-layer revision with the tests that it lacked (the bench's README, Mutant survivors, Release
1.2.1):

* A descriptor case fills the export buffer to all 64 beats while vectors wait in the stores,
  which backpressure alone never does. It catches sign-off's survivor 14 (export-buffer lane 0
  written in idle clocks).
* The runs ``latency`` and ``gap`` start from power-up states of their own seeds and end one
  flow on each bank first. They catch survivor 97 (the assembler's gate closed in reset).
* The ``stalls`` run counts the held clocks at the ports after ``rst_n`` and requires
  STALL_COUNT below them. A copy with Release 1.0's count after ``rst_n`` fails it (``make
  bench-fail-cases``).
* A clock-gate check outside sign-off's bench (``make gate-check``, ``make gate-check-cases``)
  asserts every RTL gate against the plan's rule for it. It fails on survivors 22, 108 and 102,
  which change only when a gate opens, and on 97.
* Bank proofs (``make bank-proofs``) show that survivors 22, 108 and 102 change no bank output.

.. list-table::
   :header-rows: 1

   * - Sign-off's bench checks
     - Release 1.2
     - Release 1.2.1
   * - mutants caught, all modules (at least 85%)
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic (at least 70%)
     - 17 of 20, 1 proved
     - 18 of 20, 1 proved
   * - survivors
     - 14, 22, 97, 102, 108
     - 22, 102, 108
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - bench runs, simulation time in Verilator
     - 12, 2.1 s
     - 12, 2.3 s

Closed for Release 1.2.1: tests that catch survivors 14 and 97; the ``stalls`` run's check after
``rst_n``; the clock-gate check and the bank proofs for the three survivors that only change a
gate, with their reasons in ``tb/pending``; the review rows M1 to M5; sign-off of the unchanged
design with the new bench.

Release 1.2
-----------

Release 1.2 is an all-layer revision for power: the banks' wide register groups get clock gates
of their own, with the function of Release 1.1 and every locked target unchanged. It stays at
commit c050b8d, and its design is that of commit ec39bfd: a whole ``make signoff`` from a clean
checkout with an empty build folder rebuilt it from synthesis to GDS, ran the project's own
checks, wrote the hand-off views and ended in **SIGNOFF PASS** (``signoff/ffe.toml``, 28 passed)
in 31 minutes on this machine's 15 cores. ``signoff run --release`` on that build, from a
checkout of 1383dec (the renewed ``runs/signoff.csv``), ended in **SIGNOFF PASS** with 29 checks
passed, ``lock`` and ``record`` among them, in 22 minutes. Commits after ec39bfd change
documents and run records only. A second build of the same flow in another folder gave a final
database (def, v and odb) identical to it. The records are ``r10_power_recovery``,
``r11_clock_tree``, ``r12_flow_timing_and_hold`` and ``r13_timing_views``.

* Each bank's four flow-end store entries, its loaded row and its result row have a clock
  gate of their own in the RTL, on ``clk`` beside the bank gate, taking the bank gate's enable
  into their own: 16 gates in all, one gate stage on every clock path (plan, Power
  recovery). Standard-cell power at the workload fell from 26.43 to 15.65 mW.
* The STALL_COUNT change of Release 1.1 is in the RTL and in the bench (twelve runs), and the
  reference model defaults to it. The metal-only change's configuration and patches left;
  its scripts and their cases stay for the next such change.
* The flow extracts the routed layout and times it as sign-off does, and agrees with
  sign-off within 0.3 ps on FF hold and SS setup. Hold is repaired to 11 ps (the 10 ps promised
  to the chip and the measured 0.9 ps timer gap), and only at ends that miss: 391 delay cells
  where Release 1.1 had 1,717.
* The gate copies are SLVT, and the tree builder's downsized copies get their size back:
  insertion at SS is 302.9 ps (328.9 in Release 1.1). The 48 spare flops were not the cause
  of Release 1.1's rise (run record of the clock tree).
* The timing views read no port better than the block's own timing, and ``make try-views``
  fails on one that does; the chip no longer needs 30 ps of margin at the inputs.
* The floorplan and scan check fails on a clock gate whose test enable is off the ``scan_en``
  tree, and holds the fit to its 53% stop (50.83% now, with the outline of RTL freeze).

Closed for Release 1.2: the change rolled into the RTL and bench, equal to the locked bench; the
power plan with its load rates; the RTL clock gates with their test enables checked, proved
equal at synthesis and on the final netlist, simulated at gate level and in scan shift; the
standard-cell power target; the clock tree traced and within 320 ps; the flow timed as sign-off
and the hold padding traced to its causes; setup margin; timing views that hold at the ports;
the review table of the Release 1.2 plan (G1 to G5); sign-off and the hand-off views of the new
layout.

Releases 1.1 and 1.0
--------------------

Release 1.1 (the STALL_COUNT change in metal only) stays at commit 6d2925d, whose design is
that of 7d4763e, and **Release 1.0** at commit 286f764 (design of 322e977). A checkout of either
commit rebuilds that release with ``make signoff``.

Closed for Release 1.0: specification, review tables, reference and Murphi models, the
self-checking testbench with coverage and mutants, constraints, the layout flow to GDS, hand-off
views and integration notes, the project's own checks. Closed for Release 1.1: spare cells, the
STALL_COUNT change and the metal-only ECO flow.
