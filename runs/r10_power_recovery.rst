Power recovery with clock gates of their own (Release 1.2)
==========================================================

Release 1.1's standard cells drew 26.43 mW at the workload, 10.7 mW of it in the two banks'
wide register groups, which sit behind a bank gate that is open in 96% of the clocks. The plan
(Power recovery) gives each store entry, the loaded row and the result row a clock gate of its
own on ``clk`` beside the bank gate, written in the RTL, and leaves the queue behind the bank
gate. The target is at most 22.5 mW of standard-cell power (sign-off's ``power_mw`` less
``macro_power_mw``).

Gates and gated bits
--------------------

The first synthesis reports 16 clock gates (4 before) and 8,469 registers behind them, 7,036
of them behind the 12 new gates (``build/synth/clock_gates.txt``): 584 per store entry, 575
per loaded row and 607 per result row in each bank. The enables' hold multiplexers go, and
synthesis gives 33,477 cells against 38,383. The layout copies each gate by place into copies
of at most 28 registers, 334 gate cells in all (332 before), all with their test enable on the
``scan_en`` tree (floorplan and scan check, 1,888 passed).

Load rates and saving
---------------------

The load rates were planned from Release 1.1's activity of the workload and measured on
Release 1.2's as the gates' output toggles over ``clk``'s. Power is sign-off's per-instance
report at TT, summed over each group's registers, both banks.

=================  =========  ==========  =========  =========  ==========  ===========
Group              Registers  Rate plan   Rate 1.2   Power 1.1  Power 1.2   Saving
                                                                            (planned)
=================  =========  ==========  =========  =========  ==========  ===========
store entry 0      1,168      0.441       0.44       1.680 mW   0.893 mW    0.79 (0.84)
store entry 1      1,168      0.037       0.031      1.505      0.109       1.40 (1.44)
store entry 2      1,168      0.016       0.016      1.492      0.075       1.42 (1.47)
store entry 3      1,168      0.000       0           1.492      0.050       1.44 (1.50)
loaded row         1,150      0.445       0.44       1.611      1.011       0.60 (0.82)
result row         1,214      0.444       0.44       1.739      0.946       0.79 (0.86)
Total              7,036                              9.519      3.084       6.44 (6.92)
queue, not gated   456                               0.610      0.611       0
=================  =========  ==========  =========  =========  ==========  ===========

The store entries and the result row save close to plan. The loaded row saves 0.22 mW less,
since its registers take a new SRAM row at every load and their data switching stays. The
registers of an idle entry still draw 0.04 to 0.09 uW each, their leakage and the switching of
their data pins.

Breakdown
---------

Sign-off's power report at TT on the workload (Release 1.1 from its release run, Release 1.2
from the clean build of ec39bfd).

=====================  ============  ============
Part                   Release 1.1   Release 1.2
=====================  ============  ============
clock network          8.06 mW       5.58 mW
sequential             12.40         5.97
combinational          5.97          4.10
leakage                0.06          0.08
standard cells         26.43         15.65
SRAMs (stated)         64.28         64.24
total                  90.71         79.89
=====================  ============  ============

Beyond the groups, the clock network falls by 2.5 mW because the gate copies' outputs and
their nets now switch only when their group loads (all clock gate cells: 3.36 to 2.10 mW),
and combinational power falls by 1.9 mW with the multiplexers and with 391 hold delay cells in
place of 1,717. The gate copies are SLVT in Release 1.2 (record of the clock tree); in the
first full build, with RVT copies, the gate cells drew 1.60 mW, so the SLVT copies cost about
0.5 mW for 18 ps of insertion. Standard-cell power is 15.65 mW against the target of 22.5 mW, and the four
engines of the chip save 43 mW.

The first full build with the gates, still on Release 1.1's flow (hold margin 13, RVT copies),
gave 15.69 mW in a whole sign-off run; its only failure was ``record``, since the figures had
moved.

What was not run: power at SS or FF, and glitch power (the activity comes from a run without
cell delays). SRAM power rests on the stated figures.
