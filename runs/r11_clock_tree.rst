Clock tree: the spare sinks and the insertion delay
===================================================

Release 1.1's tree reached its last register 328.9 ps after the clk pin at SS, against 302.9
ps in Release 1.0, and the 48 spare flops were the obvious suspect. Release 1.2 aims at 320 ps
by the project's clock check over every sink, with the 350 ps limit and the 80 ps skew limit
unchanged. All figures here are the project's clock check on the finished layout (routed and
extracted) in ``func``; ``shift`` gives the same insertion and skew in every run.

The spare sinks are not the cause
---------------------------------

The tree was built twice on Release 1.1's placement (``spares.odb``), once as it is and once
with the spare flops' clock pins disconnected before the tree, and both were taken to the
final layout.

=========================================  =================  =================
Run on one placement                        SS insertion/skew  FF insertion/skew
=========================================  =================  =================
Release 1.1, spare flops clocked            328.9 / 64.6 ps    213.6 / 39.8 ps
Release 1.1, spare flop clocks cut          329.1 / 67.7 ps    217.7 / 38.5 ps
Release 1.0 placement, same flow            302.9 / 65.8 ps    202.5 / 40.2 ps
=========================================  =================  =================

Cutting the spare clocks moves the final insertion by 0.2 ps. In the final check the spare
flops arrive at 287.6 to 325.6 ps, inside the registers' 286.8 to 328.9 ps. What moved is the
top of the tree, and with it every sink (gate clock pins at 231.5 to 287.9 ps against 201.8 to
258.7 ps in Release 1.0):

* Release 1.0: root BUFx24 at (14.1, 2.2), a BUFx12f at (87.2, 50.5), then a BUFx16f driving
  six buffers, whose input the edge reaches at 85.7 ps.
* Release 1.1: root at (7.7, 5.4), a BUFx12f at (88.3, 59.1), then a BUFx8 driving only two
  buffers, a level more, with 93.4 ps at the third level's input.

The switch comes from the placement. Removing spare clusters in halves led to one, cluster 9,
in the pin channel between bank 1's ``u_vec2`` and ``u_vec3``, 2.4 um from the straight line
from the clk pin to the core centre. Without it, or with it moved 10 um along the channel, the
Release 1.0 shape comes back, and the tree builder's own estimate at the third level's input
falls from 115.3 to 99.0 ps. The builder switches as readily on other small changes: with all
spare cells removed the insertion was 340.3 ps and the skew 98.0 ps.

A fix at that trigger did not hold. Spare clusters kept clear of the line from the pin to the
centre gave 337.0 ps at 8 um, 303.8 ps at 10 um and 340.8 ps at 12 um, and at 15 um the spares
stage found no spot within reach. ``-max_skew 0`` narrowed the spread to 302.4 to 324.7 ps over
four placements, and ``-useful_skew 0`` built the same slow tree. None of these was taken.

The gated design
----------------

With the new clock gates (plan, Power recovery), each copy of a gate drives at most 28
registers and is the last stage of their clock path. The tree builder put a buffer behind some
copies and sized those copies down, to ICGx2 at worst, so that a copy took 48 ps to drive the
buffer's input. The latest register then read:

::

  clkbuf_0_clk                        BUFx24   (14.1, 2.2)     36.4 ps
  clkbuf_1_0_0_clk                    BUFx6f   (88.8, 48.9)    75.0
  clkbuf_2_0_0_clk                    BUFx6f   (157.6, 87.2)  117.4
  clkbuf_3_1_0_clk                    BUFx24   (212.9, 88.3)  157.7
  clkbuf_4_11__f_clk                  BUFx12f  (250.9, 81.0)  197.5
  clkbuf_leaf_20_clk                  BUFx12f  (248.6, 32.1)  238.4
  u_result_gate.u_icg_copy16          ICGx2    (227.5, 20.2)  286.6
  clkbuf_0_..._copy16_clock           BUFx24   (227.9, 20.0)  316.0
  g_bank[1].u_bank.result_records[476]/CLK                    321.0

==============================================================  ==========  ========  ===========
Run (same placement unless stated)                              SS          SS skew   Hold cells
==============================================================  ==========  ========  ===========
RVT gate copies, as the builder left them                       321.0 ps    67.7 ps   832
Copies split further, to 24 um half-perimeter (510 copies)      342.6 ps    --        754
Trunk buffers down to the first branch at the root's size       346.0 ps    --        824
                                                                (tree
                                                                stage)
A copy sized down in front of a buffer takes the copy size      320.5 ps    65.0 ps   899
back (37 copies)
The same, with SLVT copies                                      302.9 ps    68.4 ps   377
The same, spare flop clocks cut before the tree                 294.1 ps    74.3 ps   698
==============================================================  ==========  ========  ===========

Splitting wide groups gave 510 copies and a slower tree. Sizing the trunk up made its first
stage slower (36.5 to 80.7 ps against 36.4 to 75.0 ps): the trunk's stages are ruled by their
wires, and a larger buffer only loads the one before it. Giving the sized-down copies their
size back removed the 48 ps stage, and the latest register moved to a copy that drives its
registers directly, 38.7 ps from its clock pin to them in RVT. The copies are the last stage
of every gated register, and every other cell of the tree is SLVT, so the copies became SLVT
too. That took the insertion to 302.9 ps, with the latest register (``g_bank[1].u_bank.
store[1731]``) behind a store-entry copy. The SLVT share of instances is 4.1% in the release.

On the Release 1.2 placement the spare clocks cost 8.8 ps of insertion, but that tree also has
6 ps more skew, 13.2 ps less setup slack and nearly twice the hold cells, so the builder's
response to the placement is again larger than the sinks' own cost.

Release 1.2
-----------

From the clean build of ec39bfd (project's clock check, sign-off's clocks check).

==============================================  ================  ================
Figure                                          Release 1.1       Release 1.2
==============================================  ================  ================
insertion at SS, every sink                     328.9 ps          302.9 ps
insertion at FF, every sink                     213.6 ps          213.9 ps
skew at SS / FF, every sink                     64.6 / 39.8 ps    68.4 / 53.1 ps
registers at SS                                 286.8 to 328.9    256.0 to 302.9
spare flops at SS                               287.6 to 325.6    259.7 to 297.9
SRAM clock pins at SS                           264.3 and later   234.5 to 264.6
skew over registers, sign-off                   34.0 ps           42.4 ps
mean arrival at the registers, SS (sign-off)    293.2 ps          265.7 ps
clock slew at TT, sign-off                      27.6 ps           32.2 ps
==============================================  ================  ================

Insertion is within the 320 ps target by 17.1 ps and the 350 ps limit by 47.1 ps, and skew
within 80 ps in both modes at both corners. The skew over registers rose by 8.4 ps, with the
new gates' copies arriving at 202.9 to 274.4 ps; no target is set on it.

What stays open: the tree builder's top still depends on the placement, and a small change
of placement can move the insertion by about 20 ps either way. The release meets 320 ps with
the margin above; a later change of netlist or placement should be judged at the final check,
not at the tree stage, whose estimate ranks variants differently.
