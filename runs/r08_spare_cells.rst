Spare cells in the base layout
==============================

Release 1.1 starts from a new base layout: the RTL of 8d97d49 and the layout flow of Release
1.0, with a spares stage between detailed placement and the clock tree (plan, Spare cells).
It places 48 clusters of eleven spares and a tie, 576 cells, and stops if the netlist's cells,
the spares and the macros need more than 53% of the fixed core.

.. image:: placed.png

The picture is the placed layout with the spares (``make picture``): standard cells in grey,
SRAMs in green, each cluster a red dot with its number. The grid clusters sit in the pin
channels and along the band edges; 44 (descriptor pins), 45 (export pins) and 46 (APB pins)
stand beside the port buffers, and 47 was added for reach at the south-east.

Runs
----

* The spares stage alone on the placed layout, first at 52 clusters: four grid points had
  moved into the same channel as a neighbour, 1.4 to 2 um apart. A point that lands within a
  quarter pitch of another is now dropped, which gave 48 clusters with the same reach
  (39.5 um to the farthest cell site) and 48 fewer cells.
* ``make signoff`` on a clean checkout of 8b60ddf with an empty build folder, 30 minutes
  on 15 cores: 27 checks passed and ``record`` failed, since ``runs/signoff.csv`` still held
  Release 1.0's setup slack (51.1 ps against 86.2 ps). The record is renewed by the release
  run of Release 1.1 (record of the STALL_COUNT ECO). Own checks passed: floorplan and scan
  (spares outside the chains), clock tree in both modes, SLVT, top layer, scan shift, control
  outputs.

The spares needed no allowance in the sign-off configuration: with the ties, the open spare
outputs and the 48 spare flops in the layout, the structure, constrained-timing, clock,
equivalence and RTL checks passed with no entry for them, and nothing in
``signoff/ffe.toml`` was widened.

Base against Release 1.0
------------------------

Sign-off figures unless the line names the project's own check.

===============================================  ==================  ===================
Figure                                           Release 1.0         Release 1.1 base
===============================================  ==================  ===================
setup, SS, func / shift                          +51.1 / +435 ps     +86.2 / +384.5 ps
hold, SS, func and shift                         +36.6 ps            +36.1 ps
hold, FF, func and shift                         +10.5 ps            +8.3 ps
hold delay cells (``make hold-report``)          1,291               942
placed cells (taps and fill aside)               46,359              46,611
cell area                                        7,191.6 um2         7,215.5 um2
clk insertion, SS / FF (own check)               302.9 / 202.4 ps    328.9 / 213.6 ps
clk skew, SS / FF (own check, all sinks)         65.8 / 40.2 ps      64.6 / 39.8 ps
clk skew over registers (sign-off)               26.1 ps             34.0 ps
IR drop, VDD / VSS                               2.27% / 1.60%       2.27% / 1.58%
power at the workload                            90.7 mW             90.7 mW
SLVT share                                       3.5%                3.8%
die area                                         63,721.5 um2        63,721.5 um2
===============================================  ==================  ===================

The spares cost 60.9 um2 and 576 cells. The 48 spare flops are clock sinks, and the tree came
out 26 ps later at SS than Release 1.0's; the latest sink stays 21 ps inside the 350 ps
target. We did not trace the tree's growth further. Setup at SS is 35 ps better and hold
needed 349 fewer delay cells; the spares stage's legalization moved cells around each cluster
and everything after it ran on that placement, and we did not trace these differences to
single causes either. Hold at FF fell from 10.5 to 8.3 ps; it is positive, but 1.7 ps short of
the 10 ps that the hold ECO keeps in hand for the chip's flat timing (the flow's own extraction
read 11.8 ps). The worst FF hold endpoints are SRAM write-data inputs of bank 0 (12.1 ps and
up in the project's breakdown).

The own clock check counts the spare flops as sinks: 48 of them at 287.6 to 325.6 ps at SS,
within the registers' spread.

Hold margin at 13 ps
--------------------

Flat timing at the chip reads hold inside a block a few ps worse, and the integration notes
promise 10 ps at FF. The route ECO's repair therefore aims at 13 ps in its own extraction
(7d4763e), since sign-off's extraction read 3.5 ps less here. ``make signoff`` on a clean
checkout of 7d4763e, empty build folder, gave the base SIGNOFF PASS, 28 passed (``lock``
included, ``record`` renewed):

===============================================  ===================  ===================
Figure                                           base, margin 10      base, margin 13
===============================================  ===================  ===================
setup, SS, func / shift                          +86.2 / +384.5 ps    +86.2 / +384.6 ps
hold, SS / FF, func and shift                    +36.1 / +8.3 ps      +37.9 / +11.8 ps
hold delay cells (``make hold-report``)          942                  1,717
placed cells                                     46,611               47,386
cell area                                        7,215.5 um2          7,261.5 um2
clk insertion and skew                           unchanged            328.9 / 64.6 ps at SS
IR drop, VDD / VSS                               2.27% / 1.58%        2.27% / 1.58%
power at the workload                            90.7 mW              90.7 mW
SLVT share                                       3.8%                 3.8%
===============================================  ===================  ===================

The 3.5 ps cost 775 delay cells. By the final extraction, 141 of the 1,717 are needed for
zero hold at FF and 476 more for the 13 ps, and 1,100 for neither (738 of them on scan links).
We did not trace why the repair, on its own extraction, pads those paths.

Rebuilt from committed files
----------------------------

Each base was built twice from the committed files: once in the project's build folder and
once on a clean checkout. The final views are identical:

::

   margin 10, 8b60ddf
   12b58af214339ec10861e7387eac9be46f160bab9bfa1c9f3205768e4129bb5f  final/ffe.def
   3c4c717dff92eef02723307e80b5862a2f2873413c35de4108b87d577bbed1d2  final/ffe.v
   257c328aeed116bf5c38641c17ddddf28d37c3f09a2e488d99564c119959d9d2  final/ffe.odb

   margin 13, 7d4763e (the base of Release 1.1)
   7ac18ab5130edae2ad1e215bfef7e090593b958dfa76418cba09be80ecae3a92  final/ffe.def
   8b7cc3e1452d2b1bafe1fd92c0b2eafa76d2346d9bb4480ec9464db1dffd9a85  final/ffe.v
   84358a04cc069c230c10f2fb1ff295d2cd2e854f095cb3ba2fc1cd4f94839d6b  final/ffe.odb

The GDS files differ only in the dates that the merge writes into the library and cell headers
(compared record by record with the dates left out).
