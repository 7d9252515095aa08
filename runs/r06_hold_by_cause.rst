Hold by cause at the fixed outline
==================================

The sign-off of 477d8d0 passed with 5,982 delay cells from hold repair (12% of the placed
cells) and 8.6 ps of hold slack at FF. We broke those cells down by the endpoint they feed
(``make hold-report``), found the cause of each class in the paths, fixed the causes in the
layout scripts, and left only the rest to delay cells. The outline stayed at 292.086 x
218.160 um throughout (plan, Floorplan), and the RTL stayed frozen at 8d97d49.

How the cells are counted
-------------------------

``scripts/hold_paths.tcl`` takes every cell that hold repair inserted (the repair names them
``hold*``), follows its output through buffers and inverters to the endpoints it feeds, and
reports the worst hold path through the cell at SS and FF in each mode, on the extracted
layout. A cell counts as *needed* at a corner when that path's slack, less the delay of all
repair cells on it, is negative, and as *margin only* when that lies between 0 and the flow's
hold margin. The breakdown is the same in ``func`` and ``shift``: hold compares one edge with
itself, and the scan inputs are timed in both modes. A hundred more cells of the delay-cell
masters were put in by setup repair as plain buffers and are not counted.

Before (477d8d0), with the flow's hold margin of 15 ps, at FF:

=============  =====  ======  ===========  ==========
Class          Cells  Needed  Margin only  Not needed
=============  =====  ======  ===========  ==========
scan inputs    4,135     723        3,258         154
macro inputs   1,250     271          649         330
port inputs      147     140            4           3
reg to reg       430       0           25         405
other logic       20       1            9          10
=============  =====  ======  ===========  ==========

Causes
------

Scan inputs. The chains were stitched by place after global placement, before the clock-gate
copies and the tree existed. Of the 9,683 links, 4,390 joined flops on different leaf nets.
Across two leaves the capture clock came a median 9 ps later than the launch at FF (after
the common-path credit), and the 5% derate on the uncommon part of the two clock paths
added to it. Links on one leaf had 13 to 14 ps of bare slack, enough for the margin.

Macro inputs. The SRAM views hold their inputs 55 ps after the clock (50 ps, derated 10%),
and each macro's gate copy put its clock pin as late as the registers that drive it, or
later: the median skew into a macro input was 10 ps at FF.

Register paths. Most of these cells were not needed on the routed design. Repair on the
global routes saw the gates of some register groups at 64 ps at FF where the extraction of
the routed layout sees about 20 ps, and fixed hold against that clock.

Port inputs. Input budgets count from the mean clock arrival with 0 ps of minimum delay, and
the port registers whose clock comes after the mean need delay. This is the budget's own
demand and stays with delay cells.

Fixes
-----

Each idea was judged on the routed and extracted database of one run. A and B were run with
the earlier hold repair (on the tree and the global routes, 15 ps margin); C to E are steps to
how the flow stands, E being the release.

A. Re-stitch by clock leaf after the tree (``cts``), each chain keeping its flops and its
   ports; the flops are grouped by the net at their clock pin, the groups taken in the
   chain's U order. Links across leaves fell from 4,390 to 732. In the same run every macro
   gate was moved up one level of the tree where the skew limit allowed. That loaded the
   upper nets with the long wires to the macros, made the registers below them 12 ps later
   and the skew 80.1 ps (over the 80 ps limit), and gained little at the macros.
B. Instead of moving the gates, each macro gate gets a tap buffer of its own up to two levels
   higher, placed beside the tree's buffer there, as high as keeps the spread of clock pins
   within 72 ps at SS. Macro clocks came 25 to 50 ps earlier, and the read paths out of the
   macros gained as much. Skew was 79.5 ps, too close to the limit, so the spread is now 64.
C. Hold repair only on the global routes, with a 10 ps margin (skipped on the tree).
D. Hold repair only on the routed, extracted layout (``route_eco``): the new cells are placed
   among locked cells and their nets rerouted, with a 6 ps margin. Before the ECO, 145
   endpoints missed hold at FF (worst -25.1 ps); after it, none. Sign-off passed on a clean
   checkout of fcd7c38 with 4.3 ps of hold at FF, too little for a chip whose flat timing
   reads hold inside a block a few ps worse.
E. The leaf groups of each chain are taken from the latest clock at FF to the earliest, so
   that no link goes to a later clock, and the ECO keeps 10 ps in hand, with a slew and load
   repair after it (a trial at 10 ps without it left 5 pins over their limits). The scan
   cells needed at FF fell from 101 to 17; the larger margin adds cells at the macro and
   register inputs.

========  =====  =====  =====  =====  =====  =====  ========  =======  =======  ========
Run       Scan   Macro  Port   Reg    Other  Total  SS setup  FF hold  Skew SS  Cells
========  =====  =====  =====  =====  =====  =====  ========  =======  =======  ========
before    4,135  1,250  147    430    20     5,982  +59.5     +8.6     52.0     50,999
A         961    1,043  100    587    18     2,709  +74.8     +7.5     80.1     47,516
B         967    465    103    557    21     2,113  +96.5     +11.8    79.5     46,933
C         379    523    160    436    10     1,508  +67.2     +5.3     66.2     46,351
D         407    397    111    171    7      1,093  +51.1     +4.3     64.5     45,908
E         400    459    130    291    11     1,291  +51.1     +10.5    65.8     46,359
========  =====  =====  =====  =====  =====  =====  ========  =======  =======  ========

Slack and skew are in ps. Before, C, D and E are sign-off figures (C from a sign-off run of the
timing checks alone, D and E from whole runs on clean checkouts); A and B are the flow's own
extraction. Skew is the project's clock check, over registers and macro clock pins. A to C
were runs of working copies of the layout scripts between 0d356ab and fa27db3; D is fa27db3
(signed off at fcd7c38) and E is 322e977.

E's cells at FF, with the 10 ps margin: scan inputs 17 needed, 167 for margin only; macro
inputs 131 and 87; port inputs 120 and 4; register paths 0 and 6; the rest had 10 ps or more
by the final extraction, within a few ps of the margin, since the rerouted nets ran longer
than the repair assumed.

What limits the rest: the margin itself, which we keep for the chip; the macro clocks, which
can come no earlier within the 80 ps skew limit; and the input budgets' 0 ps minimum delay.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of 322e977 with an empty build
folder, in 27 minutes, and renewed ``runs/signoff.csv``::

   SIGNOFF PASS ffe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` has nothing to compare in a checkout made apart from the project's folder; CI and the
release run compare it.) The project's own checks in the same run::

   PASS: nothing above M7 in 1 files
   check_floorplan: 1865 passed, 0 failed
   ffe_func SS insertion 302.9 ps, skew 65.8 ps; FF insertion 202.4 ps, skew 40.2 ps (also shift)
   PASS: clk within 350 ps of insertion and 80 ps of skew in mode ffe_func (and ffe_shift)
   PASS: SLVT share 3.5% within 28%
   SCAN PASS 17 chains
   CONTROL PASS

==========================  ================  ================
Figure                      477d8d0           322e977
==========================  ================  ================
hold delay cells            5,982             1,291
hold slack FF (func/shift)  +8.6 ps           +10.5 ps
hold slack SS               +28.6 ps          +36.6 ps
setup slack SS (func)       +59.5 ps          +51.1 ps
clk insertion SS / FF       298.9 / 198.6 ps  302.9 / 202.4 ps
skew, own check SS          52.0 ps           65.8 ps
skew, sign-off (registers)  26 ps             26.1 ps
static IR drop VDD          2.26%             2.27%
power                       90.5 mW           90.7 mW
placed cells                50,999            46,359
cell area                   7,473 um2         7,192 um2
die area                    63,722 um2        63,721.5 um2
==========================  ================  ================

The own skew figure grew by design, since the SRAMs are now clocked ahead of their registers.

Worst endpoints after routing, from the flow's extraction of the same layout
(``make hold-report``); at the worst endpoint it reads setup 8.0 ps worse and hold 1.9 ps better than sign-off.

Setup at SS in ``func``::

   setup SS    43.1 ps  u_counters.desc_count[31] <- u_counters.desc_count[0]
   setup SS    52.3 ps  u_counters.stall_count[31] <- u_counters.stall_count[0]
   setup SS    53.1 ps  u_export.out_data[301]/D <- exp_ready
   setup SS    53.3 ps  u_export.out_data[307]/D <- exp_ready
   setup SS    53.7 ps  u_export.out_data[308]/D <- exp_ready

The 32-bit counters are limited by their carry chain; next we would register the carry out
of the low half, which the counters' one-clock update allows. The ``exp_ready`` paths are the
470 ps budget plus the fanout of the ready to 256 data registers; next we would duplicate the
ready's port buffer per lane.

Hold at FF, the same in ``func`` and ``shift``::

   hold FF    12.4 ps  g_bank[1].u_bank.u_vec0.u_macro/wd_in[17] <- g_bank[1].u_bank.result_records[17]
   hold FF    13.0 ps  g_bank[1].u_bank.u_vec0.u_macro/wd_in[20] <- g_bank[1].u_bank.result_records[20]
   hold FF    13.3 ps  u_export.out_data[658]/SI <- u_export.out_data[681]
   hold FF    13.4 ps  u_export.out_data[410]/SI <- u_export.out_data[505]
   hold FF    13.6 ps  u_export.out_data[532]/SI <- u_export.out_data[529]

The macro inputs sit just above the ECO's 10 ps margin, where repair stopped: they are limited
by the SRAMs' 55 ps hold time against clocks that the skew limit keeps within 64 ps of the
registers. Next we would take each macro clock from a tap buffer sized to its wire rather than
one size for all, to bring the macros' arrivals closer to the floor. The scan links join two
flops on one leaf with no delay cell: 30 ps from clock to QN against a hold time of 7 ps and the
8 ps of uncertainty. They need nothing.

The floorplan's own stop was seen to fail once: with the limit set to 50% in a copy of the
layout settings, it ended with "the netlist no longer fits the fixed core: cells and macros
take 52.00% of 61212.6 um2, over 50%".

Not run or not judged here: DRC on the sampled windows only (the sign-off's 12 stock rules
unjudged), LVS without a device deck, and paths through the SRAMs on typical-only views.
