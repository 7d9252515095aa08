Flow timing against sign-off, and hold padding by cause
=======================================================

In Release 1.1 the flow's final report read 3.5 ps more hold slack at FF than sign-off, so the
hold repair aimed at 13 ps to leave sign-off 10, and it inserted 1,717 delay cells. By the
final extraction 141 of them were needed for zero hold at FF, 476 more for the margin, and
about 1,100 (738 on scan links) for neither. Release 1.2 makes the flow time the layout as
sign-off does, finds why the repair pads, and aims at the 10 ps promised to the chip plus only
the measured gap.

Flow against sign-off
---------------------

Compared on Release 1.1's final database (ps). Sign-off's figures are from its release run.

==========================  =========  ===========  ==========
Figure                      Sign-off   Flow before  Flow after
==========================  =========  ===========  ==========
setup func SS               86.2       81.7         85.6
hold func FF                11.8       14.3         12.2
setup shift SS              384.6      not timed    384.2
hold shift FF               11.8       not timed    12.2
hold func SS / TT           37.9/22.0  39.1/23.1    37.9/22.0
setup func FF / TT          250.3/200  248.6/197.6  250.3/200.5
==========================  =========  ===========  ==========

The differences, each found by its effect:

* The extraction. The layout tool's own extraction read FF hold 2.1 ps better and SS setup 3.9
  ps worse than OpenROAD's with the same rules. By class, flow minus sign-off at FF hold: SRAM
  inputs +2.6 ps median (+3.8 worst), port inputs +1.6 (+4.4), register to register +0.8
  (+1.3), scan links +0.6. None of its options came close (coupling threshold, resistance
  limits, context depth 0 to 4, exact mode, its older versions). OpenROAD's extraction, with
  the kit's via resistance set on the cut layers (the reduced technology LEF has none), gives
  a SPEF equal to sign-off's but for its date. The routed layouts are now extracted that way
  (``flow/extract.tcl``), and the layout tool reads the SPEF.
* One corner a session. With SS and FF loaded together, the port budgets take one reference
  register for both corners, which moved port paths by 0.2 to 1.2 ps.
* Parasitics before constraints. Read after the SDC, the port budgets took their reference
  register from placement estimates: 0.8 ps on the input paths.
* Modes. The flow timed ``func`` only; it now times both modes at SS, TT and FF, each in a
  session of its own (``flow/finish_timing.tcl``), as sign-off does.
* Left over, with the same SPEF, libraries and SDC: the layout tool's timer reads the SRAM
  inputs 0.45 ps better than sign-off's at the median (0.93 ps at most), and output ports 18.6
  ps worse at FF hold and 33 ps worse at SS setup. No output port is near the worst path.
  Everything else agrees within 0.03 ps.

No effect: the rules file and corner (one model), the eight extra nets (unread inputs),
sign-off's copies of the sequential libraries, derates, uncertainty and propagated clocks
(both read them from the same SDC).

In a trial of the new hold repair on Release 1.1's layout, the repair put a delay cell at the
``exp_ready`` port ahead of its buffer, and the worst SS setup path became that port's, which
the layout tool reads 1.5 ps better than OpenROAD. Where a port path is the worst, the flow's
SS setup can therefore read up to about 2 ps high, against the 1 ps aimed at. In the release
the worst path is register to register, and the flow agrees within 0.1 ps (below).

Hold cells by cause
-------------------

Measured on Release 1.1's layout, by changing one thing at a time and repairing again.

========================================================  ===============  ======================
Cause                                                     Cells explained  What shows it
========================================================  ===============  ======================
The repair also pads ends that already meet the margin    1,293            with only that changed,
                                                                           1,701 cells become
                                                                           408; 1,097 of the
                                                                           1,100 unneeded cells
                                                                           are among them (737
                                                                           on scan links)
Margin of 13 ps instead of 10                              176             408 at 13, 232 at 10
Hold passes inside setup repair, on estimates             16               the tree stage and
                                                                           global route insert
                                                                           12 and 4; 40 to 59 ps
                                                                           where 4 to 13 were
                                                                           missing
Repair parasitics against sign-off's                      0 unneeded,      optimistic for hold,
                                                          about 121 short  so it pads too little:
                                                                           232 cells against 353
                                                                           on sign-off's SPEF
Several corners in one session                            about 15         353 against 368 (FF
                                                                           alone)
SS or TT corner                                           0                no end fails at SS
                                                                           alone
Uncertainty counted twice                                 0                the ends under the
                                                                           margin count the 8 ps
                                                                           once
Scan links stitched again after the repair                0                every SI end starts
                                                                           at its predecessor in
                                                                           the chain record
Margin on false or excepted paths                         0                no untimed path, no
                                                                           cell at the
                                                                           synchronizers
========================================================  ===============  ======================

The repair's default pads every end within reach of the margin, whether it misses or not. The
tool has an option of its own that pads only ends that miss (its make include, see the tools'
README). The ECO now repairs on the extraction above, with that option, at 11 ps: the 10 ps
promised to the chip plus the 0.9 ps by which the timer reads the SRAM inputs better than
sign-off. The report of ``make hold-report`` now reads the final SPEF, judges each cell against
10 ps and fails when there are more than 1.2 times as many cells as that needs.

============================================  ========  ===============  ===================
Run                                           Cells     FF hold          Needed for 10 ps
============================================  ========  ===============  ===================
Release 1.1 (margin 13, pads all ends)        1,717     11.83 sign-off   442
Release 1.1 layout, margin 11, misses only    418       10.64 sign-off   379 (416 on
                                                        script                sign-off's SPEF)
Release 1.2, margin 13, pads all ends         3,598     13.5 flow         --
Release 1.2, margin 11, misses only           832       10.8 flow         --
Release 1.2, SLVT gate copies                 377       11.0 flow        389 of 391
============================================  ========  ===============  ===================

(The hold report counts 391 delay cells: the ECO's 377, and 14 that the repairs at the tree
and at global route inserted where hold missed on their estimates, 12 and 2.)

The first Release 1.2 run with margin 13 and no option took 3,598 cells, 2,113 of them on scan
links and 1,440 needed for nothing at FF. The gated registers sit on gate copies whose
arrivals differ from those of their neighbours on the chains, and padding to 13 ps every link
within reach multiplied the count. With the option, the count follows only the ends that miss.

Release 1.2
-----------

From the clean build of ec39bfd, with its sign-off run.

============================  ==========  ==========  ============
Figure                        Flow        Sign-off    Release 1.1
                                                      (sign-off)
============================  ==========  ==========  ============
setup func SS                 58.8 ps     58.9 ps     86.2 ps
setup shift SS                441.9       442.2       384.6
hold func FF                  11.0        11.0        11.8
hold shift FF                 11.0        11.0        11.8
hold func SS                  27.4        27.4        37.9
hold delay cells              391                     1,717
needed for 10 ps (report)     389                     442
============================  ==========  ==========  ============

FF hold and SS setup agree within 0.3 ps in both modes (the flow also reads TT and FF setup
and SS and TT hold as sign-off does, within 0.4 ps). Hold at FF is 11.0 ps against the 10 ps target, and the 391 delay cells are 1.01 times
the 389 that the final extraction needs for 10 ps (target at most 1.2). SS setup fell by 27.3
ps, to 58.9 ps against the 40 ps target: the worst path is now the counters' carry chain
(``limit_end_count[0]`` to ``[30]``), outside this release's scope.

One slip is recorded: a script-run of ``make hold-report`` in a trial folder rebuilt the
stages from the floorplan to the spares there; the result was byte-identical, so nothing
downstream changed.
