Compact derivative: floorplan, grid and closure at 833 ps
=========================================================

Release 1.3's synthesized netlist was laid out on the chosen sketch of the feasibility record
(APB gap 24 um) and closed at 833 ps to the job targets of Release 1.3. Figures are from the
release build of 6db2a80 (``make signoff-all SIGNOFF_ARGS=--record`` from a clean checkout with
an empty build folder). Its compact final def, v and odb are identical to those of the working
build in another folder, and its base final def, v and odb are identical to Release 1.3's. In
that run three configurations ended in SIGNOFF PASS; the run of ``signoff/ffe_1g2.toml`` was
killed by the kernel for want of memory while other sign-off runs shared the machine, and was
then run whole on the same build with ``--release`` (SIGNOFF PASS, 29 passed).

Floorplan and grid
------------------

.. list-table:: Floorplan, Release 1.3's base layout against the compact derivative
   :header-rows: 1

   * - Figure
     - Release 1.3 (base)
     - Release 1.4 (compact)
   * - die (um, um2)
     - 292.086 x 218.160, 63,722
     - 270.864 x 203.040, 54,996
   * - core (um), sites x row pairs
     - 286.254 x 213.840, 5,301 x 99
     - 265.032 x 198.720, 4,908 x 92
   * - cells and macros at the floorplan / with the spares (fit stop)
     - 51.14% / 51.24% (53%)
     - 59.44% / 59.55% (61%)
   * - centre band (um)
     - 45.8
     - 30.7
   * - APB and scan gap (um)
     - 32
     - 24
   * - rooms after halos: north band west / east, in front of the stack (um)
     - 42.23 / 25.55 / 31.41
     - 31.64 / 14.91 / 18.19
   * - feed phase, VDD / VSS (core x0 + 30k)
     - +30 / +15
     - +8.8 / +23.8
   * - feed points, VDD / VSS
     - 72 / 80
     - 63 / 63
   * - VDD column to the stack's centre (um)
     - 12.1
     - 12.05, with a VSS column over the stack
   * - M6 and M7 strap track share (limit 15%)
     - 8.39%
     - 8.45%
   * - spare clusters, reach of cell sites / over macros (um)
     - 48, 39.5 / 44.3
     - 48, 32.4 / 42.7

The feed phase puts a VSS column over the stack and the nearest VDD column 12.05 um west of its
centre, as in the base. The extra M7 straps over the stack follow the VDD column (VDD at
260.076, VSS at 262.166, VDD at 264.256 um). No local M6 pairs were added, since the drop run of
each candidate passed. The plan's 8 x 6 grid of spare clusters stands at a 33.1 um pitch on the
smaller core; four points fell into a channel another had taken, three clusters stand beside
the interfaces' port buffers, and the 48th goes to the worst-covered point, so the derivative
keeps the base's stock of spares although 47 would reach every site.

The floorplan and scan check covers the derivative with its settings. Its new rules (room in
front of the stack with the halos, the feed points on their straps and against sign-off's
sources, the stack's offset) each fail on a bad input in ``tests/cases/floorplan_compact``, and
the derivative fails the base's 53% fit stop there.

Closure at 833 ps
-----------------

The first route of the chosen outline met every target but the tree's at the 20 um gap (the
feasibility record); at 24 um the first route met all of them, so no ECO round was needed.

.. list-table:: Job targets at 833 ps, sign-off of each layout's 1.2 GHz configuration
   :header-rows: 1

   * - Target
     - Release 1.3 (base)
     - Release 1.4 (compact)
   * - setup at SS, func (at least +20 ps)
     - +62.3 ps
     - +42.2 ps (flow +42.4 ps)
   * - hold at FF, func and shift (at least +10 ps)
     - +10.6 ps
     - +10.8 ps (flow +10.7 ps)
   * - hold delay cells against those needed for 10 ps (at most 1.2 times)
     - 1,036 / 1,019 (1.02)
     - 619 / 615 (1.01)
   * - clk insertion at SS, project's check (at most 320 ps)
     - 289.9 ps
     - 314.8 ps
   * - skew at SS, project's check (at most 80 ps)
     - 57.5 ps
     - 68.7 ps
   * - port registers from the mean arrival (at most 37.2 ps)
     - 16.6 ps
     - 18.4 ps
   * - flow against sign-off, SS setup / FF hold (within 1 ps)
     - 0.5 / 0.5 ps
     - 0.2 / 0.15 ps
   * - clock-pin slew at TT (sign-off, at most 60 ps)
     - --
     - 39.7 ps
   * - cells, SLVT share
     - 41,217, 6.1%
     - 42,102, 7.4%

Tree
----

.. list-table:: Clock tree of clk
   :header-rows: 1

   * - Figure
     - Release 1.3 (base)
     - Release 1.4 (compact)
   * - tree buffers / leaf buffers
     - 347 / 314
     - 435 / 397
   * - tree wire at the builder (um)
     - 24,072
     - 28,591
   * - registers at SS, earliest to latest (ps)
     - 259.8 to 289.9
     - 279.8 to 314.8
   * - SRAM clock pins at SS (ps)
     - 232.4 to 275.1
     - 246.1 to 276.1
   * - registers at FF, earliest to latest (ps)
     - 172.7 to 199.8
     - 183.7 to 219.9
   * - mean register arrival at SS / FF (ps)
     - 250.9 / 168.3
     - 269.9 / 181.5
   * - port leaves tapped higher
     - 8 of 69
     - 0 of 63

The tree of the smaller die has 25% more buffers and 19% more wire at the same sinks, and its
registers arrive about 20 ps later. The cause was not isolated: the builder splits the gate
copies' registers in the 30.7 um centre band and in the pin channels into more leaves than in
the base layout (159 tree nets drive fewer than 10 pins, against 114). Insertion keeps 5.2 ps of the 320 ps
target. At the 20 um gap the latest 47 registers sat behind three of bank 1's gate copies on
one leaf net, routed 135 um round the congested APB column; the 24 um gap took that away (run
record of the derivative's feasibility). The macros' taps keep the SRAM clock pins 34 to 69 ps
ahead of the registers at SS.

Hold
----

.. list-table:: Hold delay cells by endpoint class (``make hold-report``)
   :header-rows: 1

   * - Class
     - Release 1.3 (base)
     - Release 1.4 (compact)
   * - scan inputs
     - 312
     - 345
   * - SRAM inputs
     - 553
     - 128
   * - port inputs
     - 117
     - 79
   * - register to register
     - 52
     - 66
   * - other logic
     - 2
     - 1
   * - all
     - 1,036
     - 619

The SRAM inputs took 425 fewer cells. In the compact tree the SRAM clocks come earlier against
the registers that launch into them: at the SRAM inputs that ``make hold-report`` lists, the
median capture clock less launch clock at FF is -9.6 ps, against +21.5 ps in the base, so fewer
of the 55 ps holds need padding. Scan links take 33 more, since the chains cross more leaves
after the stitch (991 against 944).

SLVT share
----------

The SLVT share rose from 6.1% to 7.4% (2,497 to 3,114 cells). ``scripts/slvt_paths.tcl`` follows
each SLVT cell off the clock tree to the first register, macro or port it reaches:

.. list-table::
   :header-rows: 1

   * - Paths into
     - Release 1.3 (base)
     - Release 1.4 (compact)
   * - clock tree (buffers, gate copies, taps)
     - 723
     - 804
   * - export output stage (``u_export.out_data``)
     - 145
     - 449
   * - export buffer writes (assembler to the register files)
     - 219
     - 387
   * - assembler gather registers
     - 40
     - 150
   * - output ports
     - 329
     - 322
   * - bank read stage (state macro to ``compute_lead``)
     - 212
     - 114
   * - bank vector SRAM inputs
     - 30
     - 71
   * - all others (result, store, loaded and queue registers, APB)
     - 799
     - 817

The export side took the rise (+582 cells): the output stage, the buffer writes and the gather
registers. In the compact layout the export logic has 14.9 um of room at the north band's east
end against 25.5 um and 18.2 um in front of the stack against 31.4 um, so its cells sit farther
from the pins and register files that they reach. The bank read stage needs fewer.

Power and drop
--------------

.. list-table:: Power at the workload (TT) and static drop, sign-off of each configuration
   :header-rows: 1

   * - Figure
     - base, 833 ps
     - compact, 833 ps
     - base, 943 ps
     - compact, 943 ps
   * - standard cells (goal at most 25.5 / 22.5 mW)
     - 18.35 mW
     - 18.48 mW
     - 16.23 mW
     - 16.34 mW
   * - clock network / sequential / combinational (mW)
     - 6.86 / 6.74 / 4.76
     - 6.79 / 6.74 / 4.95
     - 6.06 / 5.96 / 4.21
     - 6.01 / 5.95 / 4.38
   * - total, with the SRAMs at their stated powers (mW)
     - 91.2
     - 91.5
     - 80.5
     - 80.8
   * - drop VDD / VSS (limit 3%)
     - 2.44% / 2.33%
     - 2.55% / 1.58%
     - 2.15% / 2.06%
     - 2.25% / 1.39%

The compact layout's standard cells draw 0.13 mW more at 833 ps, in the combinational part (the
export side's SLVT cells and longer wires), and its clock network 0.07 mW less. Its worst VDD
drop is at the lowest export buffer macro (``u_export.g_lane[0].u_rf.u_macro``, 263.8, 16.1 um),
as in the base, 0.11 points higher with 22% fewer feed points; its worst VSS drop moved from
bank 0's band to the clock gap at the south-west corner (``clkbuf_4_0__f_clk``, 44.0, 25.4 um),
0.75 points lower, since a VSS column now runs over the stack. The runs ``signoff run --only
layout`` of each configuration with its own output folder read each layout's own die (63,721.5
and 54,996.2 um2) and feed points (72 and 80, 63 and 63); their excerpts are in
``runs/r19_compact_closure/``.

What was not run
----------------

Each layout was built once per folder; no second placement seed was tried. The congestion maps
of the feasibility record come from OpenROAD's router. The ECO targets were not run on the
compact layout.
