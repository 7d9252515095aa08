Release 1.0
===========

Release 1.0 hands the block to chip integration: the layout of fcd7c38, signed off from a clean
checkout (record of hold by cause), its hand-off views, and the integration notes.

Runs
----

* ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of fcd7c38, empty build folder:
  SIGNOFF PASS, 27 passed (record of hold by cause, with the project's own checks).
* ``signoff run signoff/ffe.toml --release`` on that build, from a checkout of db545df (the
  documents of this release, with the renewed ``runs/signoff.csv``), in 24 minutes::

     SIGNOFF PASS ffe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Here ``lock`` compared the locked limits and passed, and ``record`` found the run's figures
  within 2% of ``runs/signoff.csv``. The figures are those of the record of hold by cause:
  setup +51.1 ps at SS, hold +4.3 ps at FF, 45,908 placed cells, die 63,721.5 um2, IR 2.27%,
  90.7 mW.

Hand-off views
--------------

``make handoff`` wrote the views and ``MANIFEST.txt`` (commit fcd7c38, work tree clean)::

   ffe.gds           143976006  381afa3e3d571f8dfc7d3ef815341d2f601fcf6b31ff3b268a89df802d49b0a5
   ffe.v               6269724  859fb89a2fe5e86082d816a8539fdf06f51eefe9e739674db054482f19b7722d
   ffe.lef               72156  cc1a422f7edbaf7080dc124460a7dad9543c4102289534f6977e31821e6d0bbe
   ffe.spef           41298484  e9bde051d75f57dcb21a04143d8ce03051a88a6338f3b3679cadcd67c32f1095
   ffe_ss.lib          1050190  e4977722799d182a9e4040cf1f73f8b1d3aecb82f73a391210e2dae0b667e9bf
   ffe_tt.lib          1074489  cac1d911527340ad1bd4ac931e3c4fcbe1df18faf7f70f5d1ebb570cd92e892a
   ffe_ff.lib          1065922  993c9d14f8dc59803efa535f0031f407349b28af0a9974fd55a4923b0b3a7556
   ffe_func.sdc         194913  721558d44d62f10360cd1ae3c3857085980818bff625f9d5ec04e55ccb43e07f
   ffe_shift.sdc        195276  740053b09977008ea470c8f59245b4e9c300fdb9acc34718845fc07bbe2e5e0a
   tech_m7.lef           17631  9dac1f6dece1d2ea30c99f80531052f6342bea8005f0e328cd0545ab36c00033
   make_stack.py          7786  055c6caeef0f8beb9abde980570bea702a330b80f884bbe2b2d224343f7ada1e
   ffe_scan.txt           1343  f1a310a8897a64359394572deb58b27d43df4887398288fe6667afe4d1b7702f

The same layout built in another folder gave the same checksums but for the GDS, whose merge
stamps the time.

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

Setup at SS and hold at FF, worst slack of each group (ps)::

   group        own  no driver   view  view, mean  flops   view, mean - no driver
   setup SS
   desc_in    117.9   128.3     201.1    148.1     551.4    +19.8
   desc_ready 285.9   285.9     314.3    298.1     739.0    +12.2
   exp_out    252.8   252.8     283.0    266.9     750.9    +14.1
   exp_ready   38.2    63.3     136.3     83.3     493.2    +20.0
   apb_in    4851.7  4862.3    4873.0   4867.7    8794.7     +5.4
   apb_out   5471.4  5471.4    5473.5   5474.7    9460.4     +3.3
   reset      244.4   262.5     333.2    280.1     659.9    +17.6
   scan_in    116.8   132.3     213.1    160.1     547.1    +27.8
   scan_out   126.4   126.4     159.3    143.1     641.5    +16.7
   hold FF
   desc_in     21.3    20.2      49.6     43.4      84.9    +23.2
   desc_ready  53.7    53.7      81.3     49.7      81.4     -4.0
   exp_out     32.0    32.0      58.3     26.7      56.9     -5.3
   exp_ready   23.6    17.2      48.2     42.1      97.3    +24.9
   apb_in      12.7    -5.4       0.4      2.5      66.3     +7.9
   apb_out     65.1    65.1      64.5     59.4      64.3     -5.7
   reset       28.7    24.8      57.1     51.0     100.5    +26.2
   scan_in     11.5     7.9      28.5     30.6      70.0    +22.7
   scan_out    25.1    25.1      49.3     17.7      44.6     -7.4

Mean clock arrival of the block's registers: clk 261.1 ps at SS and 172.7 ps at FF with the
driver, 246.9 and 166.1 ps without; pclk 98.1 and 66.6 ps with it.

What agreed: read with the budgets from the mean arrival and a propagated clock, every group
lands within 28 ps of the block, the outputs' hold within 7 ps, and the APB within 8 ps. What
did not: with the budgets at an ideal clock edge the views read 30 to 81 ps better at SS setup,
since the budgets only hold from the mean arrival, which the views cannot know. Even from the
mean, the views are optimistic at the inputs (up to 28 ps at setup and 26 ps at hold), since a
Liberty view carries the clock tree as one arc, without the derate on its uncommon part and
the skew of each port register against the mean. The integration notes give the mean arrival
and ask for 30 ps of margin at the inputs, or flat timing with ``ffe.v`` and ``ffe.spef``.

One view was wrong and was fixed in its script before this run: the LEF abstract declared
``clk`` and ``pclk`` as signal pins; they are now clock pins. Without the board-side driver,
which the views leave to the chip, the APB inputs miss hold at FF by 5.4 ps in the block's own
timing, so the integration notes ask the chip to drive them from a cell no faster than a BUFx2.

Not tried: reading the views in another tool than the layout tool's timer, and a chip-level
floorplan with the LEF.
