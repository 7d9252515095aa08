STALL_COUNT as a metal-only ECO (Release 1.1)
=============================================

Release 1.1 changes one definition: STALL_COUNT counts a clock only while the clk-domain copy
of CTRL.enable is 1 (interface, Registers). The RTL change is one term on ``stalled`` in the
ingress, kept with the bench change as patches in ``eco/``; the released RTL and bench stay as
they are. The layout change is made on the spare cells of the base (record of spare cells),
in metal and vias only.

The change in the RTL and the bench
-----------------------------------

The bench patch changes the bench's STALL_COUNT model to the new definition and adds the run
``stalls``, which holds ``desc_valid`` high through a disable and through the time after
``rst_n`` before the configuration is applied. With the patched bench (``make eco-sim-base``
runs it on the released RTL):

=====================  ============================  ===========================
Run                    released RTL                  patched copy
=====================  ============================  ===========================
``stalls``             BENCH FAIL (456 read, 0 due)  BENCH PASS
``config``             BENCH FAIL                    BENCH PASS
``resets``             BENCH FAIL (280, at most 279) BENCH PASS
the other nine runs    BENCH PASS                    BENCH PASS
=====================  ============================  ===========================

``config`` and ``resets`` fail on the released RTL because they too hold descriptors while the
engine is disabled, which the old definition counts. On the patched copy, sign-off's coverage
reads 100% of lines and branches, and its mutants are those of Release 1.0 with the same four
survivors (``tb/README.rst``). No drawn mutant falls on the changed line, so its two stuck
values were run by hand: stuck at 1 is the released RTL, and stuck at 0 fails 9 of the 12 runs.
The patched copy's synthesis is equivalent to the patched RTL (``make eco-equivalence``,
EQUIVALENT with ``scan_en`` held at 0).

The patch
---------

``make eco-patch`` compared the patched copy's synthesis with the base's final netlist at
13,051 points (registers, clock-gate enables and outputs) on 4,096 random vectors. Only
``u_counters.stalled_q`` changed. Its fan-in cone in the new synthesis is three gates, and
synthesis merged the new term into one AND4, whose output matches no base net. Its inputs all
match base nets, and the base's old D net (the AND of ``desc_valid``, ``~ready_q`` and the
counters' reset term) is built from the same inputs, so the patch is two spares::

   _68519_  AND4x1_ASAP7_75t_R  Y = desc_valid & _14567_ & _40640_ & _09663_
            reuses base net _40560_
            -> eco_g0 nand2 NAND2x1_ASAP7_75t_R: eco_net_0 = !_40640_ | !_40560_
            -> eco_g1 inv   INVx1_ASAP7_75t_R:   eco_net_1 = !eco_net_0
   reconnect u_counters.stalled_q$_SDFF_PP0_ D: _40560_ -> eco_net_1

``_40640_`` is the inverted output of ``u_cdc.cfg_enable_clk``. The patched base matched the
new synthesis at every point on 65,536 more vectors; that is a simulation check, and the proof
is sign-off's equivalence below.

The layout stage
----------------

``make eco-layout`` took the nearest free spares, both in cluster 17 at (127.8, 91.8) um:
``spare_17_2`` (NAND2, 15.6 um from the pins it joins) and ``spare_17_5`` (inverter, 22.7
um). Five nets lost their wires and were routed again, and the router left no violation.

=====================  ===========  ==========================================
Net                    Wire         What changed
=====================  ===========  ==========================================
``eco_net_1``          51.8 um      new: the inverter to ``stalled_q``'s D
``_40640_``            32.2 um      gains the NAND2's input
``_40560_``            32.0 um      the old D net, now the NAND2's input
``spare_17_tie_lo``    4.9 um       loses the two spares' inputs
``eco_net_0``          1.2 um       new: NAND2 to inverter
=====================  ===========  ==========================================

The wire comparison against the base's DEF found one more net changed: the clock net of a
macro gate's tap in bank 1 (``g_bank[1].u_bank.g_upper.u_vec2.u_macro_clk_gate_tap_clock``)
lost a 0.03 um patch. No other net moved. In an earlier run on the base with the 10 ps hold
margin the router also moved that clock net (16.4 um rewired) and one signal net (28.5 um),
so the count of moved nets depends on the neighbourhood; the timing of both modes covers it.

Every path through the two spares, on extracted wires:

===================================  =========  =========  =========  =========
Start point (to ``stalled_q``'s D)   setup SS   setup FF   hold SS    hold FF
===================================  =========  =========  =========  =========
``desc_valid`` (port, 425 ps)        +103.1     +297.5     +188.1     +84.1
``u_ingress.ready_q``                +462.7     +696.8     +280.7     +129.8
``u_counters.rst_local_n``           +501.4     +718.4     +261.4     +127.2
``u_cdc.cfg_enable_clk``             +632.8     +782.2     +142.7     +63.7
===================================  =========  =========  =========  =========

These are ``func`` figures in ps; in ``shift`` the same paths have more than 5 ns of setup and
the same hold. The design's worst slacks are unchanged by the ECO: setup +81.7 ps at SS, hold
+14.3 ps at FF in the stage's extraction.

Stops
-----

``make eco-stops`` runs the stage on three bad inputs, each in a folder of its own, and each
stopped with its reason::

   ok   spare out of reach: no free nand2 spare (NAND2x1_ASAP7_75t_R) within 1.0 um of
        (121.9, 101.4) for eco_g0, the nearest is 15.6 um away
   ok   router violations: the router leaves 50033 violations (see .../route/eco_metal.drc)
   ok   negative slack: negative slack: ffe_func_600 setup SS -261.3 ps, ffe_func_600 setup FF -98.9 ps

The reach was cut to 1 um, the routes were held to M2 alone, and the functional constraints
were read at a 600 ps clock. These lines are from the clean run below; in the project's build
folder the M2-only route left 49,296 violations, the other two stops read the same.

Sign-off
--------

``make signoff`` on a clean checkout of 7d4763e with an empty build folder ran the base and
then the ECO, in 66 minutes on 15 cores. The ECO's own checks passed on its layout (clock tree
in both modes, SLVT, scan shift through the 17 chains, control outputs, top layer), and so did
``signoff run signoff/ffe_eco.toml``::

   SIGNOFF PASS ffe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its configuration includes the locked limits of its own name, which equal the base's, and the
``lock`` check passed. ``equiv`` compared the ECO's netlist with the patched copy's synthesis,
and ``rtl`` with the patched RTL; both passed with ``scan_en`` held at 0. The bench, coverage
and mutants ran on the patched copy.

The frozen table starts from the base's final DEF and keeps the ports, the clock tree, the
base layers, the pins, their order and the outline; no exception was needed, since the spares
keep their masters and places:

=======================  ======  =======================================
Frozen figure            Value   Goal
=======================  ======  =======================================
cells added              0       0
cells removed            0       0
cells resized            0       0
cells moved              0       0
nets rerouted            6       at most 6
=======================  ======  =======================================

The six rerouted nets are the five touched and the clock net of the 0.03 um patch, as the
stage's own comparison found. The goals were first set at 7, from a run on the base with the 10
ps hold margin (five touched, two moved); on the release base the same patch moved one, and
the goal now stands at the release's measured count.

===========================================  ====================  ====================
Figure                                       base                  ECO (Release 1.1)
===========================================  ====================  ====================
setup, SS, func / shift                      +86.2 / +384.6 ps     +86.2 / +384.6 ps
hold, SS / FF, func and shift                +37.9 / +11.8 ps      +37.9 / +11.8 ps
placed cells                                 47,386                47,386
wire length                                  867,385 um            867,455 um
power at the workload                        90.7 mW               90.7 mW
IR drop, VDD / VSS                           2.27% / 1.58%         2.27% / 1.58%
clk skew over registers (sign-off)           34.0 ps               34.0 ps
===========================================  ====================  ====================

Built twice from the committed files, in the project's build folder and on the clean checkout,
the ECO's final views are identical::

   5ab16be230190059522419c440eaea1e111fa46b9ce5726ac0e3d3809280e847  eco/final/ffe.def
   c09ca079391db357f49dfda7226a8f07d2995e7f82dd93951a0d7724a7369695  eco/final/ffe.v
   bdd1f9cc246ea0790d009ae6f0395f9ccd6498fe93f0471a6a6e77e1a6172488  eco/final/ffe.odb

Hand-off views
--------------

``make eco-handoff`` wrote the views of Release 1.1 from the ECO's layout on the clean build.
The one uncommitted change that the manifest counts is ``runs/signoff.csv``, which the base's
sign-off had just renewed::

   ffe.gds            144100650  ee6c782b225cdf2395871b31e62e2e1cae46e569286b578ae4581faaf88123ef
   ffe.v                6390494  c09ca079391db357f49dfda7226a8f07d2995e7f82dd93951a0d7724a7369695
   ffe.lef                72156  cc1a422f7edbaf7080dc124460a7dad9543c4102289534f6977e31821e6d0bbe
   ffe.spef            41777828  6ddee8a529ab82ce03680c22978eae1b1d528f6b68d6c0c51eaa4c9933c0c1db
   ffe_ss.lib           1047101  bae826778aacd68d0a9fb290537d046dcfd755ac287bc97096e09f3aab263609
   ffe_tt.lib           1075127  3ad4e157da49f5bdf6e519a0ff4176f3b7e291add8600f49a9a19958db226dbc
   ffe_ff.lib           1068535  658f31ba3d546ca60e6c20d9098a3e2a04c21095694d5c9a42e1844f7cabfefb
   ffe_func.sdc          191915  76be1e48a078bd10fc0d6d9c0981afc7984b0e9fb72795c5c266df996d0c5128
   ffe_shift.sdc         192278  abf3600be87b103a52524f028e9610c7d1fa9d680d554ec192b7f60f9b648b4c
   tech_m7.lef            17631  9dac1f6dece1d2ea30c99f80531052f6342bea8005f0e328cd0545ab36c00033
   make_stack.py           7786  055c6caeef0f8beb9abde980570bea702a330b80f884bbe2b2d224343f7ada1e
   ffe_scan.txt            1343  f1a310a8897a64359394572deb58b27d43df4887398288fe6667afe4d1b7702f
   ffe_spares.txt         48884  2ed07e938adb9c84e8451116f8aa1fe86277f07256a0f4fde830d92145828131

The views of the project's build folder have the same checksums but for the GDS's dates.
``ffe_spares.txt`` lists 48 clusters, 528 spares and 48 ties: ``spare_17_2`` and
``spare_17_5`` used, 526 free, no spare in error. ``make try-views`` on these views (run in the
project's build folder) found the views within +3.0 to +19.7 ps of the block's own setup slack
at SS and -9.0 to +23.6 ps of its hold slack at FF, with the budgets counted from the mean clock
arrival (291.3 ps at SS, 188.3 ps at FF), as in Release 1.0.

Release run
-----------

``signoff run --release`` on the clean build of 7d4763e, from a checkout of 43827ba (which
renews ``runs/signoff.csv`` with the base's and the ECO's rows, sets the nets-rerouted goal at
6, and changes documents), 30 minutes each, the two run side by side::

   SIGNOFF PASS ffe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ffe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In both, ``lock`` compared the locked limits and passed, and ``record`` found every figure
within 2% of ``runs/signoff.csv``. The ECO's ``frozen`` passed 6 of 6 items and its ``goals``
7 of 7.
