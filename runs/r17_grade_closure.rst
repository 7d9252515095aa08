Closure at 833 ps
=================

The Release 1.3 RTL (run record of the grade's RTL) was closed with the 833 ps constraints, and
the one layout is signed off by both configurations, ``signoff/ffe_1g2.toml`` at 833 ps and
``signoff/ffe.toml`` at 943 ps. Figures are from the release build of a4597ac (``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder), whose final def, v and
odb are identical to those of a working build of ee571a6 in another folder.

Causes and fixes
----------------

The first route of the new RTL reached +62.2 ps of setup at SS before hold repair and +0.8 ps
after it, with 644 delay cells. The repair had padded 57 descriptor data inputs at the ingress
registers' D pins, which ``desc_valid`` shares, and that used up the setup slack of
``desc_valid`` (425 ps input budget)::

  desc_valid (in) ... hold11161/Y (HB1xp67) +38.1 ... _58107_/Y (AO32x1) +59.9
    hold11290/Y (HB4xp67) +103.8 -> u_ingress.next_desc[2]/D

The descriptor data pass one gate to those registers, about 25 ps at FF, while hold there
needs about 45 ps: the input's reference register is clocked early by the 5% derate and the
capture register late by 5%, with 8 ps of uncertainty and the flop's 5 ps of hold on top. The
ingress leaves also came up to 23 ps after the mean clock at FF. Three changes answer it:

* The descriptor data inputs' port buffers are delay cells (HB2xp67) from global placement on,
  on the branch that has about 250 ps of setup slack.
* After the macro taps, each leaf net of port registers (ingress, export output stage, reset
  capture) that lies more than 8 ps from the mean clock at either corner gets a tap buffer
  beside one of its two drivers above it, at the level that brings it nearest the mean: 8 of
  69 leaves, at most 15.0 ps from the mean afterwards at the tree.
* Hold repair keeps 22 ps of setup slack at SS where it pads.

The tree step's scan tracer also follows up to eleven repair buffers between a flop and its
next scan input: setup repair at 833 ps put five there, and the step stopped.

Flow and sign-off
-----------------

.. list-table:: Flow reports, Release 1.2.1 at 943 ps and Release 1.3 at 833 ps
   :header-rows: 1

   * - Stage, figure
     - Release 1.2.1
     - Release 1.3
   * - detailed placement, worst setup (ps)
     - +86.3
     - +58.7
   * - tree, setup SS / hold FF before repair (ps)
     - +55.7 / -23.8
     - +56.7 / -29.2
   * - tree, port leaves tapped / port registers from the mean (ps)
     - --
     - 8 of 69 / at most 15.0
   * - global route, setup SS / overflow
     - +45.1 / 0
     - +53.8 / 0
   * - routed, setup SS / hold FF before the hold ECO (ps)
     - +58.8 / -14.4
     - +66.8 / -11.7
   * - hold ECO, delay cells / setup SS after it (ps)
     - 391 / +58.8
     - 752 / +60.6
   * - final, setup SS / hold FF (ps)
     - +58.9 / +11.0
     - +61.8 / +11.1
   * - cells / cell area (um2)
     - 39,274 / 6,339.4
     - 41,217 / 6,655.1
   * - fit at the floorplan, with the spares
     - 50.83%
     - 51.24%

.. list-table:: Sign-off of the same layout
   :header-rows: 1

   * - Figure
     - Release 1.2.1 at 943 ps
     - Release 1.3 at 833 ps
     - Release 1.3 at 943 ps
   * - setup, func, SS (ps)
     - +58.9
     - +62.3
     - +172.3
   * - setup, shift, SS (ps)
     - +442.2
     - +264.3
     - +374.3
   * - hold, FF, both modes (ps)
     - +11.0
     - +10.6
     - +10.6
   * - flow minus sign-off, SS setup / FF hold (ps)
     - 0.1 / 0.0
     - -0.5 / +0.5
     - --
   * - skew over registers / port registers from the mean (ps)
     - 42.4 / 27.6
     - 31.6 / 16.6
     - 31.6 / 16.6

The release build's sign-off, and the release runs on it::

  SIGNOFF PASS ffe_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ffe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ffe_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
  SIGNOFF PASS ffe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)

The first full sign-off of the working build passed every check of both configurations but
``record``, which had no row for the new configuration yet.

Tree
----

.. list-table:: The project's clock check, every sink of clk
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - insertion at SS / FF (ps)
     - 302.9 / 213.9
     - 289.9 / 199.8
   * - skew at SS / FF (ps)
     - 68.4 / 53.1
     - 57.5 / 44.3
   * - macro gates tapped higher
     - 28 of 28
     - 27 of 28

Hold
----

``make hold-report`` counts 1,036 delay cells from hold repair (752 in the routed ECO, the rest
at the tree and global route), of which 1,019 are needed for 10 ps at some mode and corner
(ratio 1.02, at most 1.2). Release 1.2.1 had 391 against 389. The increase is at the SRAM
inputs (553 cells, median bare slack -2.0 ps at FF) and on scan links (312): with the export
output stage's 1,612 new cells the tree and the leaves moved, and the SRAM clocks lie 21.5 ps
(median) before their input registers at FF.

Power and IR
------------

Standard-cell power at the workload, TT, from sign-off's power check; each grade's workload runs
at its own period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 at 943 ps
     - Release 1.3 at 943 ps
     - Release 1.3 at 833 ps
   * - standard cells (mW), goal
     - 15.65, at most 22.5
     - 16.23, at most 22.5
     - 18.35, at most 25.5
   * - clock network / sequential / combinational (mW)
     - 5.58 / 5.97 / 4.10
     - 6.06 / 5.96 / 4.21
     - 6.86 / 6.74 / 4.76
   * - leakage (mW)
     - 0.08
     - 0.10
     - 0.10
   * - total with the SRAMs' stated powers (mW)
     - 79.89
     - 80.46
     - 91.16
   * - IR drop, VDD / VSS
     - 2.13% / 1.64%
     - 2.15% / 2.06%
     - 2.44% / 2.33%

SLVT share
----------

The SLVT share rose from 4.1% to 6.1% (1,623 to 2,497 cells). ``scripts/slvt_paths.tcl`` follows
each SLVT cell off the clock tree to the first register, macro or port it reaches:

.. list-table::
   :header-rows: 1

   * - Paths into
     - Release 1.2.1
     - Release 1.3
   * - clock tree (buffers, gate copies, taps)
     - 592
     - 723
   * - compute stage and forward loop (result, loaded and flow-end registers, write-back)
     - 267
     - 712
   * - export output stage and ports
     - 285
     - 412
   * - assembler to the export buffer's write
     - 124
     - 219
   * - bank read stage (state macro to ``compute_lead``)
     - 111
     - 212
   * - counters
     - 75
     - 4
   * - ingress
     - 61
     - 8
   * - others (configuration, assembler control, queue and issue, scan outputs)
     - 108
     - 207

The compute stage and the forward loop took most of it: at 833 ps their paths keep about 15
ps (into the flow-end store) and 150 ps (the loop), and repair sized them. The bank read stage,
which the RTL did not change, doubled. The counters gave theirs back with the prefix network.

Not checked here
----------------

The SLVT attribution follows the first end that a cell reaches, not its worst path. The tree's
taps were judged on placement estimates; after routing the port registers lie within 16.6 ps
of the mean at sign-off.
