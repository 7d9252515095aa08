Release 1.0
===========

Release 1.0 hands the block to chip integration: the layout of 322e977, signed off from a clean
checkout (record of hold by cause), its hand-off views, and the integration notes.

An earlier candidate, fcd7c38, also passed both runs below (``make signoff`` with 27 checks
passed, and ``--release`` at db545df with 29), but it kept only 4.3 ps of hold at FF. The
release was taken again on 322e977, which keeps 10.5 ps (record of hold by cause, run E).

Runs
----

* ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 322e977, empty build folder,
  27 minutes: SIGNOFF PASS, 27 passed (record of hold by cause, with the project's own checks).
* ``signoff run signoff/ffe.toml --release`` on that build, from a checkout of c5322e4 (the
  documents of this release, with the renewed ``runs/signoff.csv``), in 25 minutes::

     SIGNOFF PASS ffe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Here ``lock`` compared the locked limits and passed, and ``record`` found the run's figures
  within 2% of ``runs/signoff.csv``. The figures are those of run E in the record of hold by
  cause: setup +51.1 ps at SS, hold +10.5 ps at FF, 46,359 placed cells, die 63,721.5 um2, IR
  2.27%, 90.7 mW.

Hand-off views
--------------

``make handoff`` wrote the views and ``MANIFEST.txt`` (commit 322e977, work tree clean)::

   ffe.gds           143565520  e04c4b3c1592c8113c409fb7c2370a55521cf5704248cad86968b6567bdcfbe7
   ffe.v               6308754  5b43f282ec7ec7d5de76a5ff2178a9cd7a2b3a033b5321c1486bbfc1fc2f6a0a
   ffe.lef               72156  cc1a422f7edbaf7080dc124460a7dad9543c4102289534f6977e31821e6d0bbe
   ffe.spef           41512484  1615bf2826cb674d549aeaf82cf9239538af8f283b2ea3f4c7b5b9b016dc0792
   ffe_ss.lib          1048465  f3dd4bc4a653398099e380e9878b150402734f6c6a379f27b3ca940e16a392c6
   ffe_tt.lib          1074907  4d0c49f0f1277660cca20fb962a3cb1799c8404f8f5e573351093e3c5cde94e6
   ffe_ff.lib          1064802  98929baa4e5f96a789a5350060f565d61b86ee15154061cdcbc6d63b4f32af25
   ffe_func.sdc         194913  721558d44d62f10360cd1ae3c3857085980818bff625f9d5ec04e55ccb43e07f
   ffe_shift.sdc        195276  740053b09977008ea470c8f59245b4e9c300fdb9acc34718845fc07bbe2e5e0a
   tech_m7.lef           17631  9dac1f6dece1d2ea30c99f80531052f6342bea8005f0e328cd0545ab36c00033
   make_stack.py          7786  055c6caeef0f8beb9abde980570bea702a330b80f884bbe2b2d224343f7ada1e
   ffe_scan.txt           1343  f1a310a8897a64359394572deb58b27d43df4887398288fe6667afe4d1b7702f

The same layout built twice gave the same checksums but for the GDS, whose merge stamps the
time.

The views read back
-------------------

``make try-views`` reads the views in fresh sessions, one corner each, as a new user would:
the reduced technology LEF, the kit's cell LEFs, ``ffe.lef`` and ``ffe_ss.lib`` or
``ffe_ff.lib``. It times three readings and compares them with the block itself on its
extracted layout with the func constraints ("own", and "own, no driver" without the
board-side BUFx2, as the views are written):

* "view": the views with the block's budgets, clocks ideal at the pins;
* "view, mean": the same with each budget counted from the block's mean clock arrival, clocks
  propagated, as at a chip whose tree is built;
* "view, flops": a wrapper with a flop on every port, clocks ideal.

Its report on the release build::

   Setup slack at SS (ps)
   group          own  own, no driver    view  view, mean  view, flops  view, mean - own, no driver
   desc_in      135.2           145.3   218.0       163.8        566.1                        +18.5
   desc_ready   300.4           300.4   327.7       313.4        751.6                        +13.0
   exp_out      243.8           243.8   273.7       259.4        742.7                        +15.6
   exp_ready     43.7            76.7   150.6        96.3        489.6                        +19.6
   apb_in      4845.6          4856.2  4867.8      4862.5       8789.5                         +6.3
   apb_out     5450.0          5450.0  5452.5      5453.6       9441.7                         +3.6
   reset        240.1           259.4   330.5       276.2        657.3                        +16.8
   scan_in       87.9           134.0   209.5       155.2        489.0                        +21.2
   scan_out     122.4           122.4   152.2       137.9        635.0                        +15.5
   Mean clock arrival, own and own without driver: clk 262.1, pclk 97.2, clk 247.9, pclk 81.8 ps

   Hold slack at FF (ps)
   group        own  own, no driver  view  view, mean  view, flops  view, mean - own, no driver
   desc_in     26.5            24.4  54.2        47.8         92.4                        +23.4
   desc_ready  47.4            47.4  75.4        43.4         75.1                         -4.0
   exp_out     32.1            32.1  58.5        26.5         57.7                         -5.6
   exp_ready   28.1            17.6  49.0        42.6        106.3                        +25.0
   apb_in      21.4             6.1  11.7        13.7         61.2                         +7.6
   apb_out     63.6            63.6  63.2        58.1         62.4                         -5.5
   reset       30.8            27.0  59.5        53.1        102.9                        +26.1
   scan_in     31.6            20.4  51.2        44.8        100.7                        +24.4
   scan_out    25.2            25.2  49.6        17.6         45.0                         -7.6
   Mean clock arrival, own and own without driver: clk 173.7, pclk 65.9, clk 167.1, pclk 58.9 ps

What agreed: read with the budgets from the mean arrival and a propagated clock, every group
lands within 26 ps of the block, the outputs' hold within 8 ps, and the APB within 8 ps. What
did not: with the budgets at an ideal clock edge the views read 27 to 76 ps better at SS setup
on the clk inputs, since the budgets only hold from the mean arrival, which the views cannot
know. Even from the mean, the views are optimistic at the inputs (up to 21 ps at setup and 26
ps at hold), since a Liberty view carries the clock tree as one arc, without the derate on its
uncommon part and the skew of each port register against the mean. The integration notes give
the mean arrival and ask for 30 ps of margin at the inputs, or flat timing with ``ffe.v`` and
``ffe.spef``.

One view was wrong and was fixed in its script: the LEF abstract declared ``clk`` and ``pclk``
as signal pins; they are now clock pins. Without the board-side driver, which the views leave
to the chip, the block's own hold at FF falls by up to 15 ps at the inputs (APB inputs 6.1 ps),
which the integration notes state.

Not tried: reading the views in another tool than the layout tool's timer, and a chip-level
floorplan with the LEF.
