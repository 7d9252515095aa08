Metal-only change rehearsed on the compact layout
================================================

The chip integrates the compact layout, and a late fix on it would be made in metal only on
its spare cells. The flow had been run on the base layout only (Release 1.1). This rehearsal
takes a small change of Release 1.1's size through every step on the compact final layout of
Release 1.5, to a sign-off verdict. The change is not released: its patches stay under
``tests/eco_rehearsal`` and are never applied to ``rtl/`` or ``tb/``.

The change
----------

STALL_COUNT leaves out the slot-state sweep after ``rst_n``: a clock counts only while
``cfg_ready`` is also high, one more term on ``stalled`` in the ingress. The bench patch models
it. On the released RTL with the bench patch alone, ``stalls`` and ``resets`` fail and the
other ten runs pass::

    FAIL at 5186.460 ns (clk edge 6226, test stalls): STALL_COUNT read 211 (000000d3), outside
    the values it held during the read (0 to 7)
    FAIL at 2781.047 ns (clk edge 3339, test resets): STALL_COUNT read 213 (000000d5), outside
    the values it held during the read (23 to 30)

On the patched copy all twelve runs pass (``make eco-sim``), and its synthesis is equivalent to
the patched RTL with ``scan_en`` held at 0 (``make eco-equivalence``). A first candidate, a
STATUS bit, was dropped: the patch script's random comparison saw no difference on 65,536
vectors behind the full address decode, and its own final check then stopped on 3 of them.

The run
-------

::

    make eco-signoff OUTLINE=compact ECO_PATCHES="tests/eco_rehearsal/stall_sweep_bench.patch \
        tests/eco_rehearsal/stall_sweep_rtl.patch" SIGNOFF_ARGS=--record

``make eco-patch`` found one changed register, ``u_counters.stalled_q``, and decomposed its cone
onto five spares, reusing six nets of the layout:

=========  ====  ===========  =================  ====================
Gate       Type  Spare        Place (um)         Distance from pins
=========  ====  ===========  =================  ====================
eco_g0     NAND2 spare_25_2   (118.152, 112.050)  7.6 um
eco_g1     NAND2 spare_33_1   (129.546, 151.470)  16.0 um
eco_g2     NOR2  spare_25_4   (118.530, 112.320)  24.8 um
eco_g3     NAND2 spare_32_2   (101.574, 150.930)  9.8 um
eco_g4     INV   spare_32_5   (102.708, 150.930)  11.6 um
=========  ====  ===========  =================  ====================

Before this run the stage placed a gate whose inputs are all new nets at the middle of the
patch. On the Release 1.4 layout that put the path from ``desc_valid`` to ``stalled_q`` at
-131.3 ps and the stage stopped; it now seeks the spare near the register pin the gate drives
and the spares already taken for its inputs (+92.8 ps on that layout).

The router left no violation. 13 nets were touched (363.8 um of wire) and 11 others moved
(164.5 um lost, 165.3 um gained), no clock net among them. ``make eco-stops`` showed each stop
once::

    ok   spare out of reach: no free nand2 spare (NAND2x1_ASAP7_75t_R) within 1.0 um of
         (122.4, 115.8) for eco_g0, the nearest is 7.6 um away
    ok   router violations: the router leaves 46653 violations (...)
    ok   negative slack: ffe_func_600 setup SS -183.6 ps, ffe_func_600 setup FF -53.3 ps

The ECO's own checks passed: the clock check (insertion 290.3 ps; the registers' spread 49.4 ps,
printed as the listed open item), the SLVT share (6.9%), scan shift through 17 chains, the
control outputs after reset, and the hand-off views. The stage's own timing, on the layout
tool's extraction of the changed layout, read +49.4 ps setup at SS and +7.6 ps hold at FF;
sign-off reads the extracted layout as below.

Sign-off
--------

``signoff run signoff/ffe_compact_eco.toml --record`` (in the target above) ended in::

    SIGNOFF PASS ffe_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It read the locked limits ``signoff/ffe_compact_eco.limits.toml`` (``lock``: 0 of 15 locked files
missing or changed, the limits included) and took ``build/compact/final/ffe.def``, the compact
final layout of Release 1.5, as its frozen start: ports, clock tree, base layers, pins, pin order
and outline with 0 changes. Its goals: no cell added, removed, resized or moved, 24 nets
rerouted (at most 39), setup at SS +50.4 ps (at least +20 ps, against +52.0 ps on the layout
before the change), hold at FF +10.6 ps in both modes, standard-cell power 18.23 mW. The run took
35 minutes with other sign-off runs sharing the machine, and wrote the configuration's rows into
``runs/signoff.csv``.

What the rehearsal leaves unproven
----------------------------------

* A change that needs a spare flop: none was taken, so a flop's reach, its clock leaf and its
  place outside the scan chains were not exercised.
* A change behind an APB address: the patch script's random vectors missed one.
* Hold on the changed layout is judged by sign-off alone; the stage's own figure came from the
  layout tool's extraction and read lower.
* The nets-rerouted goal (at most 39) comes from the rehearsal's run on the Release 1.4 layout;
  a real change states its own from its run.
* No drawn mutant falls on the changed line; its stuck-at-1 value is the released RTL, on which
  the bench patch fails.
