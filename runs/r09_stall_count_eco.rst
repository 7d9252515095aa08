STALL_COUNT as a metal-only ECO (Release 1.1)
=============================================

Release 1.1 changes one definition: STALL_COUNT counts a clock only while the clk-domain copy
of CTRL.enable is 1 (interface, Register map). The RTL change is one term on ``stalled`` in the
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

Release run
-----------

``signoff run signoff/ffe_eco.toml --release`` on the clean build, from a checkout of the
commit that renews ``runs/signoff.csv`` and the goal, follows.
