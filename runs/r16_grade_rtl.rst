RTL for the 1.2 GHz grade
=========================

The feasibility run (run record of the grade's feasibility) found four classes that miss setup
at 833 ps on Release 1.2.1's layout. Each was taken to its cause in the RTL where the RTL was
the cause. The registers, handshakes, order, rates and latency are unchanged, and the new RTL is
proved equal to Release 1.2.1's register by register (``make rtl-equal``, Yosys): every
register's next state and every output is the same function of the registers and inputs.

``exp_ready`` into the output stage
-----------------------------------

The drain select of each output-stage flop was formed from ``exp_ready`` and the queue's valid
bits, up to six gates deep, ahead of the buffer tree of its 774 loads. Each flop now has two
next states formed from flops alone, one with the head beat taken and one with it held, and
``exp_ready`` selects between them last. Left to itself, synthesis merged ``exp_ready`` back
into a load enable, so the two next states are kept nets. That costs 3.7% of the cell area at
placement (1,612 cells), since the held and taken data of each bit have a multiplexer each.

Counters' carry chain
---------------------

The five 32-bit event counters were mapped as a ripple of about 25 gates. Above the addend's
bits, the carry is the low sum's carry ANDed with the count bits in between, and those ANDs
are now a Sklansky prefix network of kept nets. No register is added, so the interface's
counter lag stays. Written as a function without kept nets, synthesis folded it back into a
chain (700 to 675 ps).

Bank state macro to ``compute_lead``
------------------------------------

The path runs from the state macro's output through the 32-bit subtract and the leading-one
search into ``compute_lead``. Four structures were tried in the read stage, each placed and
repaired with up to 300 ps of extra setup uncertainty on the lead registers, so that repair
had to work on them. None gained more than the spread of about 25 ps between netlists of the
same RTL, and synthesis already builds a log-depth subtractor (about seven cells from the
macro pin to a sum bit). The bank is unchanged, and placement repair closes the path.

.. list-table:: Lead registers' slack after repair with extra uncertainty (ps)
   :header-rows: 1

   * - Structure
     - +100
     - +150
     - +200
     - +250
     - +300
   * - subtract and search as released
     - 33
     - 0
     - -37
     - -69
     - -112
   * - kept Kogge-Stone subtractor and kept search tree
     - 41
     - 11
     - -27
     - -86
     - -130
   * - carry-select by bytes, each byte's leading one for both carries
     - 44
     - 25
     - -18
     - -56
     - -100

A prefix subtractor as a function without kept nets gave -21 ps at +150. The assembler's class
is a wire across the die with three gates on it and is left to placement as well.

Results
-------

Placement figures are from the flow's detailed placement at 833 ps with ideal clocks, on each
change alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - gates between ``exp_ready`` and an output-stage flop, after buffers
     - up to 6
     - 1
   * - ``exp_ready``'s worst setup slack at placement (ps)
     - +57.7
     - +76.8
   * - worst counter path at placement, arrival / slack (ps)
     - 700.2 / +75.4
     - 529.8 / +250.9
   * - cells after synthesis
     - 32,662
     - 33,508
   * - coverage, lines / branches
     - 100% / 100%
     - 100% (445 of 445) / 100% (223 of 223)
   * - sign-off's mutants, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 17 of 20

The locked testbench passes unchanged with both configurations (``signoff run ... --only
lock,design,bench,coverage,mutants``), at 943 and at 833 ps. ``make rtl-equal`` proves the export
(1,073 register and output bits), the counters (204 and 210 points at two and four banks) and the
bank (12,490 and 10,047 points) equal to Release 1.2.1's. Its cases fail on a broken
``done_q`` term, on a prefix network without its last level and on a subtract without its carry
in. The clock-gate check and the bank proofs pass, and each of their failing cases still fails.

Mutants
-------

The new RTL moves sign-off's draw, so the numbers change. Two survivors are new:

* 6, a node of the counters' prefix network inverted: it changes a count only after 2^23
  events, which no run of the locked testbench reaches. Sign-off's proof ends without a
  verdict. The equality proof covers every bit of the counters.
* 98 (Release 1.2.1's 97, the assembler gate's reset term): the runs ``latency`` and ``gap``
  draw their power-up states from fixed seeds, and the simulation model of the new RTL draws
  other states from them. In ``latency`` at 833 ps, 19 of seeds 1 to 300 catch it, and 17 is not
  one of them. Choosing another seed would change the testbench's runs, which stay as
  Release 1.2.1 left them. Sign-off's proof differs in clock 0, and the clock-gate check fails
  on it.

Survivors 22, 103 and 110 are Release 1.2.1's 22, 102 and 108. Sign-off's proofs now differ at
clock 398 (22) and 259 (103) and end without a verdict on 110. All five stand in ``tb/pending``.
