APB: a transfer set up at once after a cut one
==============================================

Release 1.7 ended an access that the master drops when ``apb_psel`` was low while the access
was under way. A master samples ``apb_presetn`` on pclk, so it drives its transfer through E0,
the first pclk edge that samples the pin low, and it may set up its next transfer at E1 with
``apb_psel`` kept high and only ``apb_penable`` low. The unit did not take that setup phase as
the end of the cut access, so the new transfer completed at its first access cycle with the cut
access's ``apb_prdata`` and ``apb_pslverr``. This record gives the run that shows it, the
change, and the rebuild and sign-off of both layouts.

Cause and change
----------------

In ``ffe_apb`` an access under way ended at ``finish`` or at ``abandon = busy & ~apb_psel``. A
setup phase seen while ``busy`` is neither, so ``start`` ignored the new transfer and
``finish = apb_psel & apb_penable & ready_q`` completed it with the cut access's ``rdata_q`` and
``error_q``, which the unit's reset stage clears only at E3. The access now ends in any cycle in
which the master is not in its access phase, ``abandon = busy & ~(apb_psel & apb_penable)``,
which is also the term that holds back a snapshot request. A transfer set up at E1 is decoded at
E2 once no snapshot handshake runs, and completes with its own response at E3, before the reset
acts, or waits until the reset has ended. The rule that a raised snapshot handshake completes
its four phases before another access is decoded is unchanged.

The interface's sentence on a transfer set up in the two cycles after E0 now says it may
complete before the reset "with or without a wait state": a read set up at E1 after a cut
counter read waits for the cut read's handshake and completes at E3 with its own value.

Run
---

The bench gains the run ``apb_cut_setup`` (``+test=apb_cut_setup +seed=19``, an extra bench run,
37.5 k clocks in Verilator). Its master drives the cut transfer through E0, in its access phase
after 0 to 6 access cycles or in its setup phase, and sets up the next transfer at E1 with
``apb_psel`` high: a counter read, a CTRL read, an unmapped read, a refused write or a CTRL
write, each checked for its value and ``apb_pslverr`` (55 rounds). A new bench flag switches
that master on for this run alone, and the fifteen earlier runs give the same logs as before in
the simulator, and in Verilator but for its own report lines.

.. list-table:: The new run on Release 1.7's APB unit and on the mended one
   :header-rows: 1

   * - Run
     - Release 1.7 (2212909)
     - Mended RTL
   * - ``apb_cut_setup``, seed 19, Verilator and the simulator
     - BENCH FAIL, 27 failures in 22 of 55 rounds
     - BENCH PASS
   * - seeds 1 to 40, Verilator and the simulator
     - 40 fail
     - 40 pass

The first failure on Release 1.7, in Verilator::

    counter read at 010 set up with apb_psel kept high after apb_presetn cut a read of STALL_COUNT still waiting at edge 0 after 4 access cycles: DESC_COUNT reads 330, outside its values 11564 to 11609, and within STALL_COUNT's 232 to 2431

The failures include a CTRL read that returns the
STALL_COUNT snapshot, an unmapped read that returns 0x20 with ``apb_pslverr`` 0 after a cut
FLOW_LIMIT read, and a refused FLOW_LIMIT write that completes with ``apb_pslverr`` 0. Rounds
whose next transfer waits out the reset can't show the fault, so the catch rests on reads cut
after 4 to 6 access cycles and on FLOW_LIMIT transfers cut in their setup phase. ``make
bench-fail-cases`` runs the new run on a copy with Release 1.7's APB unit
(``tests/cases/bench_fails/apb_cut_setup_response.patch``) and it fails as it must; the patch of
Release 1.6's unit is taken onto the mended RTL and still fails ``apb_abandon``.

Layouts
-------

Both layouts were built anew from synthesis on the new netlist, with the flow, outlines, pins
and feed points of Release 1.7 (the flow's own figures, 833 ps, SS unless named).

.. list-table:: Layout runs of the change
   :header-rows: 1

   * - Run
     - Base
     - Compact
     - Outcome
   * - new netlist, Release 1.7's flow
     - setup +64.6 ps, insertion 302.7 ps, skew 64.8 ps, 618 hold cells (609 needed), SLVT 6.2%
     - setup +43.5 ps, insertion 288.0 ps, skew 59.5 ps, spread 40.0 ps, 762 hold cells (752
       needed), SLVT 6.2%
     - taken; the compact spread and hold-cell count miss their bounds
   * - compact: early leaves take a smaller buffer (eaff5e0)
     - (unchanged, byte-identical)
     - three leaves BUFx12f to BUFx8; spread 37.0 ps, 850 hold cells, setup +33.3 ps
     - not taken

On the compact layout four ungated leaves of counter registers (``clknet_leaf_43_clk`` to
``46``, 34 registers) hang on one BUFx24, ``clkbuf_leaf_2_clk``, one level short of the other
leaves, and come 14 to 19 ps before the mean once routed (248.0 ps against 266.8 ps). The
latest register, ``g_bank[1].u_bank.u_hazard.write_dirty[1]`` on a gate copy of one register,
is at 288.0 ps, so the spread is 40.0 ps against 35.0. At the tree step the same leaves read
only 9.5 ps early at SS and 1 ps at FF. The trial judged such wholly early leaves at the slow
corner and gave them a smaller buffer (``leaf_balance_early``); it judged three, but the changed
tree moved the rest of the layout and every figure that it was meant to help came out worse, so
it was taken out again (a645146).

The hold-cell count rose from 541 to 762 mainly at the descriptor inputs and the SRAM inputs.
116 cells sit on ``desc_data`` into ``u_ingress.next_desc``, whose input buffers and registers
the placer put beside their north pins: 36 ps from pin to register at FF, against 45 ps in
Release 1.7, where they sat 27 um inside. The SRAM inputs took 348 cells (279). The ratio to
the cells that 10 ps needs stays 1.01. Both misses stand in ``tb/pending`` with these causes,
and ``make signoff`` prints them as listed.

Sign-off
--------

Sign-off ran with ``--record`` on the working build at commit 7bf260d of the layouts, each
configuration after the project's own checks on the same layouts (``make signoff``, base and
compact side by side). All four ended in **SIGNOFF PASS**, 28 checks passed in each. Release
1.7's figures are from its record, and its mean arrivals from its release build's ``make
try-views``.

.. list-table:: Base layout at 833 ps, SS unless named
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.7
     - This change
   * - insertion / skew (ps)
     - at most 320 / 80
     - 300.4 / 75.0
     - 302.7 / 64.8
   * - setup, func
     - no negative slack (sign-off's goal +20 ps)
     - +66.5
     - +64.4
   * - hold at FF, func and shift
     - at least +10 ps
     - +10.4
     - +10.7
   * - hold delay cells / need for 10 ps
     - ratio at most 1.2
     - 614 / 609 (1.01)
     - 618 / 609 (1.01)
   * - drop VDD / VSS
     - 2.55% / 2.33%
     - 2.413% / 2.100%
     - 2.431% / 2.081%
   * - clock-network power
     - at most 6.86 mW
     - 6.68
     - 6.68
   * - port registers from the mean (sign-off's port skew)
     - at most 37.2 ps
     - 26.2
     - 17.4
   * - mean register arrival SS / FF (``make try-views``)
     - published
     - 247.1 / 168.0
     - 259.2 / 176.1
   * - power at the workload, 833 / 943 ps (mW)
     -
     - 90.8 / 80.2
     - 90.9 / 80.2

.. list-table:: Compact layout at 833 ps, SS unless named
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.7
     - This change
   * - insertion / skew (ps)
     - at most 300 / 80
     - 287.2 / 54.5
     - 288.0 / 59.5
   * - register spread
     - at most 35.0 ps
     - 27.6
     - 40.0 (listed)
   * - setup, func
     - at least +40 ps
     - +62.6
     - +43.3
   * - hold at FF, func and shift
     - at least +10 ps
     - +10.6
     - +10.4
   * - hold delay cells
     - at most 700
     - 541 (531 needed, ratio 1.02)
     - 762 (listed; 752 needed, ratio 1.01)
   * - flow against sign-off, FF hold / SS setup
     - within 1 ps
     - 0.52 / 2.4
     - 0.64 / 0.2
   * - port registers from the mean
     - at most 37.2 ps
     - 14.9
     - 19.3
   * - SLVT share
     - at most 7.4%
     - 5.7%
     - 6.2%
   * - power at the workload, 833 / 943 ps (mW)
     - at most 91.5 / 80.8
     - 90.86 / 80.19
     - 90.85 / 80.2
   * - clock-network power
     - at most 6.79 mW
     - 6.33
     - 6.33
   * - drop VDD / VSS at 833 ps
     - 2.55% / 2.33%
     - 2.5504% / 1.48%
     - 2.542% / 1.729%
   * - drop VDD / VSS at 943 ps
     - reported
     - 2.251% / 1.311%
     - 2.243% / 1.527%
   * - mean register arrival SS / FF (``make try-views``)
     - published
     - 247.4 / 167.7 (release build)
     - 247.2 / 166.9

Two of the compact layout's own bounds are missed, the spread and the hold-cell count (see
Layouts), and both stand in ``tb/pending``. The two misses of Release 1.7 are met: the VDD drop
at the lowest export buffer macro is 2.542% (17.8 mV) against the 2.55% share, and the flow's
own extraction reads setup within 0.2 ps and hold within 0.64 ps of sign-off. The base layout's
mean register arrival is 12.1 ps later at SS and 8.0 ps later at FF, so a chip balanced to
Release 1.7 must bring that block's clock pin earlier (integration notes, Clocks). Release
1.7's record gave the compact layout's mean arrival as 254.5 / 173.3 ps, where that layout's
release build read 247.4 / 167.7 ps with ``make try-views``; the first pair was not traced, and
the table above uses the release build's.

``make try-views`` passes on both layouts: no view reads a port better than the block, and the
worst reads 5.4 ps (base, ``apb_*`` outputs) and 11.9 ps (compact, scan outputs) worse. Sign-off's
mutant runs leave the survivors of Release 1.7 (6, 22, 97, 102 and 107), with 28 of 30 and 17 of
20 caught, and its coverage is 100% of lines and branches.

Release build
-------------

A clean checkout of 522197a with an empty build folder and nothing else running ran ``make
signoff-all SIGNOFF_ARGS=--release`` in 102 minutes on 15 cores, exit 0: **SIGNOFF PASS** for
``ffe_1g2``, ``ffe``, ``ffe_compact_1g2`` and ``ffe_compact``, 29 checks passed in each with
``lock`` and ``record`` (``r28_apb_cut_setup/release_verdicts.txt``). Each final def, v and odb
is identical (SHA-256) to the working build's. The project's own checks passed, with the
compact spread and hold-cell count printed as listed.

Hand-off
--------

``make handoff`` wrote both layouts' views. The spare maps list all 528 spare cells of each
layout as free, in the same 48 clusters; 239 of the base's and 400 of the compact layout's 576
cluster cells lie elsewhere than in Release 1.7, by up to 16.7 um and 46.3 um, since both
layouts were placed anew. ``make check-interface`` passes on both: die area, all 446 pins and
the feed points are those of the released references. The picture ``runs/compact_routed.png``
is drawn by ``scripts/layout_picture.tcl`` from the compact layout's final DEF, at 0.3 um a
pixel.

Not run or unchecked
--------------------

* The compact register spread (40.0 ps) and hold-cell count (762) miss the compact layout's own
  bounds (35.0 ps and 700); one trial on the tree step, no other.
* ``apb_pready`` rises in the cycle before E1 with a cut configuration read's response while
  the next transfer is in its setup phase. APB ignores it there and the bench samples
  ``apb_pready`` only in access cycles; a strict protocol monitor was not run.
* Only one round of ``apb_cut_setup`` has a CTRL write that can tell the cut response from its
  own, and the seeds change the clocks' phase but not which rounds complete before the reset.
* The metal-only rehearsal was not run on the new layouts.
