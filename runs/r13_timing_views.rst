Timing views that hold at the ports
===================================

Release 1.1's timing views read up to 20 ps more setup and 24 ps more hold slack at the inputs
than the block's own timing, and the integration notes asked the chip for 30 ps of margin at
the inputs. In Release 1.2 no view arc may read a port better than the block's own sign-off
timing, at SS setup and FF hold in both modes, and none more than 15 ps worse.

The comparison is now made port by port and in both modes, with the block's budgets counted
from the mean clock arrival without the board-side driver, as a chip counts them. Figures are
view minus block in ps, the largest and smallest over the ports of each group; a positive
figure is optimistic. ``func`` and ``shift`` gave the same figures in every group.

===========  ==============  ==============  ==============  ==============
Group        Setup SS, 1.1   Setup SS, 1.2   Hold FF, 1.1    Hold FF, 1.2
===========  ==============  ==============  ==============  ==============
desc_in      +16.4 / +15.0   -0.05 / -0.06   +24.1 / +22.6   -0.05
exp_ready    +17.7           -0.05           +22.6           -0.05
apb_in       +7.8 / +3.4     -0.05           +6.7 / +4.4     -0.05
reset        +16.0           -0.05           +22.3           -0.05
scan_in      +21.4 / +4.3    -0.05 / -0.06   +24.7 / +5.9    -0.05
desc_ready   +14.8           -0.06           -9.0            -0.05
exp_out      +20.1 / +18.0   -0.05 / -0.07   -5.3 / -6.5     -0.05 / -0.06
apb_out      +5.2 / -0.9     -1.75 / -5.69   -4.6 / -10.2    -1.12 / -3.55
scan_out     +25.6 / -3.8    -0.05 / -14.60  -5.6 / -13.4    -0.05 / -3.02
===========  ==============  ==============  ==============  ==============

Both columns are on Release 1.1's layout. Port by port the old views were worse than the notes
said: +25.6 ps at setup (``scan_out[10]``) and +24.7 ps at hold (``scan_in[6]``).

Causes
------

* The view sessions set the wire values before reading the libraries, the other way round
  from every stage, and their extraction cut the wires into 1,121,535 pieces against the
  block's 869,975. ``u_ingress.next_desc[8]/CLK`` was reached at 184.54 ps at FF against
  195.17 ps in the block, and the latest clock sink in the model came 10 ps (SS) and 11 ps
  (FF) early. With the order fixed the SPEF equals the block's own extraction.
* Sign-off counts each budget from a reference register's clock arrival, which carries the
  derate; the view, like a chip, counts from the mean. At SS setup the block's reference was
  ``compute_ts[10]`` at 296.19 ps against a mean of 272.7 ps, 23.5 ps. At FF hold the
  reference was a spare flop at 167.13 ps against a mean of 180.1 ps, 13.0 ps. Outputs go the
  other way, with the early reference and a CRPR credit (16.8 ps), so their difference depends
  on the path. The tool's model ignores port delays, so this cannot be carried into it.
* The model's clock-to-output arcs do not carry the derates (its setup and hold arcs do), so
  the view is timed with the SDC's 5% cell derate on them.
* The models written under the ``func`` and ``shift`` constraints are equal in all 874 tables
  (but for ``minimum_period`` in the sixth decimal), so one view per corner serves both modes
  and is checked in both.

Fix
---

``make handoff`` writes the tool's model of each corner, then times the block as signed off
and the model with the budgets from the mean (``scripts/try_views.tcl``) in both modes. Where
the model reads a port better, that difference plus 0.05 ps (the tables' two decimals) is added
to the port's arcs, divided by the derate on the clock-to-output arcs
(``scripts/correct_timing_view.py``). No arc is made faster than the tool wrote it. On Release
1.1's layout this corrected 397 ports at SS (23.57 ps at most, setup of ``scan_in[6]``), 368 at
TT and 396 at FF (12.99 ps, hold of ``scan_in[9]``).

``make try-views`` compares port by port in both modes and fails on a port that the view reads
better than the block, on one more than 15 ps worse, and on one that the view does not time.
On Release 1.1's views it fails:

::

  FAIL optimistic view, shift setup SS scan_out[10]: view 5693.86 ps, own 5668.23 ps (+25.63)
  FAIL optimistic view, func setup SS scan_out[10]: view 166.86 ps, own 141.23 ps (+25.63)
  FAIL optimistic view, shift hold FF scan_in[6]: view 56.54 ps, own 31.85 ps (+24.69)
  FAIL optimistic view, func hold FF scan_in[6]: view 56.54 ps, own 31.85 ps (+24.69)
  1100 port checks fail: 1100 optimistic, 0 over 15 ps pessimistic, 0 without a view arc

The script's cases (``tests/cases/compare_views``) cover an optimistic port, one over 15 ps
pessimistic, one at exactly 15 ps, a missing arc, an unread line and a missing report.

Release 1.2
-----------

On the clean build of ec39bfd ``make handoff`` corrected 268 ports at SS (28.08 ps at most,
hold of ``desc_data[0]``) and 266 at FF (15.46 ps, the same port), and ``make try-views``
passed: at SS setup and FF hold, in both modes, every port reads between 0.05 and 9.36 ps worse
than the block's own timing. The budgets count from the mean arrival without the driver:
``clk`` 247.1 ps at SS and 172.3 ps at FF, ``pclk`` 64.7 and 44.5 ps.

===========  ===============  ===============
Group        Setup SS func    Hold FF func
             (view - own)     (view - own)
===========  ===============  ===============
desc_in      -0.05 / -0.06    -0.05
desc_ready   -0.06            -0.06
exp_out      -0.05 / -8.12    -3.37 / -7.57
exp_ready    -0.06            -0.05
apb_in       -0.05            -0.05
apb_out      -1.20 / -1.63    -0.36 / -0.44
reset        -0.05            -0.05
scan_in      -0.05 / -0.06    -0.05
scan_out     -0.05 / -8.31    -0.05 / -9.36
===========  ===============  ===============

``shift`` gives the same differences (-8.32 ps at most at ``scan_out`` setup).

Hand-off of Release 1.2
-----------------------

``make handoff`` in the clean build of ec39bfd wrote these views (``MANIFEST.txt``); the spare
map lists 48 clusters, 528 spares, all free, and no error.

::

  commit ec39bfd0fe0caf4fd8a766c2deea2d98efbed059
  work tree clean
  ffe.gds            134731868  6e8cc1764a40959e3fad75bf531effd2190b742268d96d8202f45e213cc94262
  ffe.v                5319045  a21554664842e4aaef36456066e2c5e84afdd043a4c59c011fd1465ca31bb2ef
  ffe.lef                72152  71aef2adf68a70feda599e1d1ca329463448d734f3c5342cf32275d341ea5841
  ffe.spef            43651261  d9c805741f7d858dd272e964e2e528f32957acbb78046f28970f111237ee65a9
  ffe_ss.lib           1081656  73f472d8d7b017539deee3fa0d23b801e6e2fc2ea41af671c25fb8e599b8671c
  ffe_tt.lib           1110087  3c2fd8d144c7122e54b526d313857b56d1ceb0fd0dac3b5b9a833831253cca0a
  ffe_ff.lib           1099047  d952b4aa70e56deed1e0797cdd1c298eab42de65ad225f7cedeb70c6070c5faf
  ffe_func.sdc          185301  b16471101f00b66d18fbabf28776a12f62883b29d2a6666869954731524bb746
  ffe_shift.sdc         185664  5c6d20508da63a3b545ea861d101a57e62b8138d7e7c0e33d35ee3b770fd1e3c
  tech_m7.lef            17631  9dac1f6dece1d2ea30c99f80531052f6342bea8005f0e328cd0545ab36c00033
  make_stack.py           7786  055c6caeef0f8beb9abde980570bea702a330b80f884bbe2b2d224343f7ada1e
  ffe_scan.txt            1343  f1a310a8897a64359394572deb58b27d43df4887398288fe6667afe4d1b7702f
  ffe_spares.txt         48824  1da05aac0ed18e0e0094bdb086096c2394aaa398d83b75114be99ad11aeef739

Open: the check compares the views with the same block timing that their corrections come
from. It reads the written files in fresh sessions, so it catches a lost or wrong correction,
but it is not an independent reference; the path figures above are. Corrections are measured
at 0 ps input transition and 5 fF and applied over the whole table. TT is corrected but not
checked, nor are SS hold and FF setup. ``scan_en`` is held constant in both modes and has no
arc. The chip must apply the same 5% early and late cell derate to the block as the hand-off
SDC does.
