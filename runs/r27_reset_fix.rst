Resets: an abandoned APB access and power-up
============================================

Two faults of Release 1.6's RTL gave wrong data at the ports, both at a reset. An APB transfer
set up in the cycle after ``apb_presetn`` had cut another one completed with the cut transfer's
data and ``apb_pslverr``. At power-up, with both resets low, the clk side could take the pclk
side's power-up request and held copy of the configuration before the pclk side's reset had
acted (or before pclk ran), so ``desc_ready`` rose after the slot sweep without CTRL.enable ever
being written. This record gives the runs that show both faults, the change, the constraint
that the change needed, and the rebuild and sign-off of both layouts.

Cause and change
----------------

In ``ffe_apb`` an access that the master drops (``apb_psel`` low while it is under way) was not
treated as ended. Its state stayed until the unit's reset stage, three edges after the pin, so
the next access was never decoded (``start = apb_psel & ~busy``) and completed as soon as the
cut access's response was ready. The access now ends in the cycle ``apb_psel`` falls. A counter
read's snapshot handshake, once raised, runs all four phases by itself, and no access is decoded
until it has, so a later read never takes an earlier read's snapshot or acknowledge.

In ``ffe_cdc`` the clk side captured ``cfg_hold`` on ``cfg_req_sync & ~cfg_ack_clk`` as soon as
``rst_n`` ended. The argument in the plan (Clocks, resets and modes) that the clk side recaptures
held data holds only once the pclk side has been reset, and the design review's row T10 had
accepted it. The clk side now takes ``apb_presetn`` from its pin into a two-flop synchronizer and
neither captures nor acknowledges a transfer, nor takes a counter snapshot, while it is low. The
pin is needed because the pclk side's flops hold any value until pclk runs. The snapshot's
acknowledge also waits for the ``rst_n`` pin, since in the first clk edges after clk starts the
unit's reset copies still hold power-up values.

Runs
----

The bench gains two runs, ``apb_abandon`` (45 rounds: counter reads cut after 0 to 6 access
cycles and FLOW_LIMIT writes cut in their first access cycle, each followed in the next pclk
cycle by a counter read, a CTRL read, an unmapped read, a refused write or a CTRL write) and
``powerup`` (both resets from power-up, ``rst_n`` 11 clk cycles, ``apb_presetn`` 300 pclk cycles,
a descriptor on the port from time 0, random start state), once with pclk 100 ns late and once
with both clocks running. The four-state control-output check gains a power-up case
(``+powerup``). The design description holds twelve runs, the most that sign-off takes, so the
three new lines are an extra bench of the same top in ``signoff/ffe_block.toml``.

.. list-table:: The new runs on Release 1.6's RTL and on the fixed RTL
   :header-rows: 1

   * - Run
     - Release 1.6 (eeb1cde)
     - Fixed RTL
   * - ``apb_abandon``, Verilator and the simulator
     - BENCH FAIL, 22 errors (reads held 4 to 6 cycles, every cut write); bench seeds 1 to 40 fail
     - BENCH PASS; seeds 1 to 40 pass
   * - ``powerup``, pclk late, Verilator seeds 1 to 200
     - 17 fail (9 10 15 37 44 63 83 86 94 106 117 131 137 186 189 195 196)
     - none fail
   * - ``powerup``, both clocks, Verilator seeds 1 to 200
     - 5 fail (9 15 44 63 195)
     - none fail
   * - ``powerup`` in the simulator, unknown start
     - passes (an unknown request captures nothing in the RTL)
     - passes
   * - control outputs, ``+powerup``, synthesized netlist
     - fails: ``desc_ready`` unknown from 253.5 ns, the end of the sweep
     - passes

The first failures on Release 1.6::

    counter read at 010 set up right after apb_presetn cut a read of STALL_COUNT held 4 access cycles: DESC_COUNT reads 364, outside its values 11447 to 11494, and within STALL_COUNT's 267 to 2467
    CTRL read at 000 set up right after apb_presetn cut a read of DESC_COUNT held 4 access cycles: CTRL reads 00002e4a, expected 0 or 00000001
    desc_ready is 1 257 clocks after rst_n ended, with both resets from power-up and CTRL.enable not yet written
    power-up: desc_ready not 0 at 2955 samples before any enable write, first x at 253.5 ns, clk edge 269

``make bench-fail-cases`` runs ``apb_abandon`` on a copy with Release 1.6's APB unit
(``tests/cases/bench_fails/apb_abandon_response.patch``) and it fails as it must. The control
outputs' cases keep the cut of the netlist from before the fix, which fails the power-up case.
The ``powerup`` fault shows in the simulator only from drawn starts (20 of 200 with pclk late,
8 of 200 with both clocks, in its trial two-state start), so it has no failing copy in ``make
bench-fail-cases``, which runs the simulator from unknown values.

Constraint of the new crossing
------------------------------

``apb_presetn`` carried the 4 ns APB input budget on pclk, which no bound of one clk period from
the pin can meet, and the specification's limit on the longest ``set_max_delay`` is one clk
period. A first constraint started the crossing at a kit buffer behind the pin (its arc cut,
its output given an input delay of 0 on pclk). Sign-off's constraint check refused it on the
base layout::

    FAIL  sdc          21 of 23 items passed
            fail no_help/func: u_sync_presetn_clk.u_pin_buffer/Y: set_input_delay on an inner pin replaces the paths that reach it

The pin is now an asynchronous input. It is captured by a synchronizer in each domain (the pclk
side's reset capture already was one), the constraints bound it by one clk period from the pin
with no hold check, and it has no budget. Sign-off's ``crossings``, ``sdc``, ``constrained``,
``exceptions``, ``clocks`` and ``slack`` checks passed on the base layout with that constraint
(a run of those groups alone), as did a second variant with the buffer kept and a
``set_max_delay`` from its output; the first was taken, without the buffer. The flow's own
setup check stops on every warning of the timer's ``check_setup``, which lists the port and the
four pins it reaches as unconstrained. The flow now lets an input named in
``asynchronous_inputs`` go without a delay and passes a listed pin where a path from such an
input reaches it under a finite bound. With the list emptied the check stopped on the port and
the four pins, as it must.

The review of the change (design review, rows V1 to V4) found the ``rst_n`` pin on the enables of
all 32 snapshot bits (synthesis read -202.9 ps there at 833 ps). The pin now gates the
acknowledge alone: a snapshot taken while the pin is low is never read, because no acknowledge
tells of it, and the edge that raises one takes it again.

Layouts
-------

Both layouts were rebuilt from synthesis on the fixed netlist (the flow's own figures, 833 ps,
SS unless named).

.. list-table:: Layout runs of the fix
   :header-rows: 1

   * - Run
     - Base
     - Compact
     - Outcome
   * - first netlist (pin buffer, ``rst_n`` pin on 33 flops)
     - setup +42.9 ps (``desc_valid`` into ``u_ingress.head_bank[0]``, clocked 39 ps early)
     - insertion 304.4 ps, spread 30.2 ps, 550 hold cells
     - compact over the 300 ps target; constraint refused by sign-off
   * - probe: the tree builder's leaf slew aim held at 37.5 ps (compact)
     - --
     - latest register 335.7 ps at the taps, buffers behind macro gates
     - stopped at the tree step
   * - probe: macro taps one level up only (compact)
     - --
     - insertion 303.3 ps
     - over the target
   * - second netlist (asynchronous ``apb_presetn``, pin on the acknowledge)
     - setup +68.4 ps, insertion 308.2 ps, but 419 pins moved along their edges
     - setup +39.8 ps, insertion 306.9 ps
     - base pins not as released; compact over the target
   * - compact: a tap may not delay the latest register
     - (unchanged, byte-identical)
     - insertion 287.2 ps, skew 54.5 ps, spread 27.6 ps, 541 hold cells, setup +60.2 ps, SLVT 5.7%
     - met
   * - base: pins from Release 1.3's reference
     - setup +60.6 ps, insertion 300.4 ps, skew 75.0 ps, 614 hold cells, SLVT 6.1%, interface check passes
     - --
     - met

The base layout had placed its pins afresh within their edge spans, which kept Release 1.3's
places only while the netlist stayed the same. It now takes them from its interface reference,
as the compact layout does.

On the compact layout the tree was 5.8 ps later at its build than Release 1.6's (283.7 against
277.9 ps), and the macro taps then took 21 of the 28 gates (11 in Release 1.6), six to eight of
them onto single level-3 trunk nets. ``clknet_3_3__f_clk`` had 13 loads and 54 fF with six taps,
where Release 1.6's level-3 nets had some 32 fF, and the latest register moved from 301.2 ps
before the taps to 306.6 ps after them. The tap step now reads the latest register after each
trial tap and refuses a tap that makes it later than before the taps (``macro_tap_lateness``,
0 ps on the compact layout, unset on the base). 16 gates were tapped and 11 taps refused, and
the latest register ended the taps at 300.3 ps estimated and 287.2 ps routed.

Sign-off
--------

Sign-off ran with ``--record`` on the working build: ``signoff/ffe_compact_1g2.toml`` and
``signoff/ffe_compact.toml`` at commit 6eb1997 of the layout, ``signoff/ffe_1g2.toml`` and
``signoff/ffe.toml`` at commit a4be8e2 (the base's pins), each after the project's own checks
on the same layouts (``make signoff``). All four ended in **SIGNOFF PASS**, 28 checks passed in
each. Release 1.6's figures are from its closure record.

.. list-table:: Base layout at 833 ps, SS unless named
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.6
     - This change
   * - insertion / skew (ps)
     - at most 320 / 80
     - 290.1 / 57.4
     - 300.4 / 75.0
   * - setup, func
     - no negative slack (sign-off's goal +20 ps)
     - +57.0
     - +66.5
   * - hold at FF, func and shift
     - at least +10 ps
     - +10.4
     - +10.4
   * - hold delay cells / need for 10 ps
     - ratio at most 1.2
     - 814 / 803 (1.01), and 4 touch-up cells
     - 614 / 609 (1.01)
   * - drop VDD / VSS
     - 2.55% / 2.33%
     - 2.436% / 2.326%
     - 2.413% / 2.100%
   * - clock-network power
     - at most 6.86 mW
     - 6.75
     - 6.68
   * - port registers from the mean (sign-off's port skew)
     - at most 37.2 ps
     - 17.4
     - 26.2
   * - mean register arrival SS / FF (``make try-views``)
     - published
     - 250.3 / 167.6
     - 247.1 / 168.0
   * - power at the workload, 833 / 943 ps (mW)
     -
     - 91.0 / 80.3
     - 90.8 / 80.2

.. list-table:: Compact layout at 833 ps, SS unless named
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.6
     - This change
   * - insertion / skew (ps)
     - at most 300 / 80
     - 289.3 / 63.5
     - 287.2 / 54.5
   * - register spread
     - at most 35.0 ps
     - 49.0 (listed)
     - 27.6
   * - setup, func
     - at least +40 ps
     - +47.8
     - +62.6
   * - hold at FF, func and shift
     - at least +10 ps
     - +10.5
     - +10.6
   * - hold delay cells
     - at most 700
     - 744 (listed)
     - 541 (531 needed, ratio 1.02)
   * - flow against sign-off, FF hold / SS setup
     - within 1 ps
     - 0.47 / 0.45
     - 0.52 / 2.4 (the flow reads setup lower)
   * - port registers from the mean
     - at most 37.2 ps
     - 26.0
     - 14.9
   * - SLVT share
     - at most 7.4%
     - 5.7%
     - 5.7%
   * - power at the workload, 833 / 943 ps (mW)
     - at most 91.5 / 80.8
     - 91.16 / 80.46
     - 90.86 / 80.19
   * - clock-network power
     - at most 6.79 mW
     - 6.51
     - 6.33
   * - drop VDD / VSS at 833 ps
     - 2.55% / 2.33%
     - 2.544% / 1.39%
     - 2.5504% / 1.48%
   * - drop VDD / VSS at 943 ps
     - reported
     - 2.25% / 1.23%
     - 2.251% / 1.311%
   * - mean register arrival SS / FF (``make try-views``)
     - published
     - 238.3 / 158.7
     - 254.5 / 173.3

Two of the compact layout's figures miss a bound. The VDD drop at the lowest export buffer
macro, 17.853 mV at 833 ps, is 0.003 mV (0.0004%) over the 2.55% share that the integration
notes give the block; the macro's current and the grid there are as in Release 1.6, and no grid
change was tried. The flow's own extraction reads setup 2.4 ps lower than sign-off, on the safe
side, where Release 1.5 set a bound of 1 ps on both readings; hold agrees within 0.52 ps. The
compact layout's mean register arrival moved by +16.2 ps at SS and +14.6 ps at FF, so a chip
balanced to Release 1.6 must bring the block's clock pin that much earlier (integration notes,
Clocks). The base layout's moved by -3.2 and +0.4 ps.

Release build
-------------

A clean checkout of 2212909 with an empty build folder and nothing else running ran ``make
signoff-all SIGNOFF_ARGS=--release`` in 93 minutes on 15 cores, exit 0: **SIGNOFF PASS**
for ``ffe_1g2``, ``ffe``, ``ffe_compact_1g2`` and ``ffe_compact``, 29 checks passed in each with
``lock`` and ``record`` (``r27_reset_fix/release_verdicts.txt``). Each final def, v and odb is
identical (SHA-256) to the working build's.

Hand-off
--------

``make handoff`` wrote both layouts' views in the sign-off builds. The spare maps
(``scripts/spare_map.py``) list all 528 spare cells of each layout as free, in the same 48
clusters; 240 of the base's and 402 of the compact layout's 576 cluster cells lie elsewhere
than in Release 1.6, by up to 16.2 um and 33.8 um, since both layouts were placed anew.
``make check-interface`` passes on both: die area, all 446 pins and the feed points are those
of the released references.

Not run or unchecked
--------------------

* The cases that the review named beyond the new runs: clk starting late under a pending
  counter read, and a read cut with ``apb_psel`` dropped at E1 or E2.
* The ``powerup`` runs catch Release 1.6's fault only from the start state that seed 9 draws;
  a change of the design's registers can move that.
* The metal-only rehearsal (``tests/eco_rehearsal``) was not run on the new layouts.
* Mutant survivors at both grades: 6, 22, 97, 102 and 107, with both bars met (93.3% and 85%).
  Mutant 97 is new: ``cnt_req_sync`` stuck at 1 in the snapshot's enable changes only when the
  snapshot register loads while no request is up, which no port shows, since the
  acknowledge, which still needs the request, is what tells the pclk side to read it.
