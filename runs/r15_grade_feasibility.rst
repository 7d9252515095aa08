Feasibility of the 1.2 GHz grade
================================

Before any RTL change, Release 1.2.1 was judged at the 1.2 GHz grade's period (clk 833 ps,
same port budgets) in two ways: its routed database timed by sign-off with the grade's
constraints, and its netlist placed and routed again by the flow with the grade's
constraints. Both use the build of 8d6dd51. The endpoint classes come from
``scripts/path_classes.py``, which sorts the endpoint slacks of sign-off's timing run.

Routed Release 1.2.1 at 833 ps
------------------------------

``signoff run signoff/ffe_1g2.toml --only timing`` on the Release 1.2.1 database. Everything
but setup at SS in ``func`` passes (parasitics, electrical, corners, exceptions, clocks,
constrained, sdc). Hold does not depend on the period, since there are no multicycle paths and
the crossings have a false hold path::

  FAIL  slack        35 of 36 items passed, 324 s
        fail setup/func/SS: -0.051087 ns (at least 0), u_counters.limit_end_count[0]$_DFF_P_/QN to u_counters.limit_end_count[30]$_DFF_P_/D; 224 of 22512 endpoints miss, by 1.986 ns in all

.. list-table:: Setup at SS in func, failing endpoints by class
   :header-rows: 1

   * - Class
     - Count
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - counters' carry chain
     - 8
     - -51.1
     - -154.8
     - ``limit_end_count[0]`` to ``limit_end_count[30]``, 25 gates after the flop
   * - bank state macro to ``compute_lead``
     - 10
     - -30.3
     - -214.1
     - bank 1 state macro ``rd_out[0]`` (240 ps clock to output) through the 32-bit subtract (409 ps) and the leading-one search (112 ps)
   * - assembler into the output stage
     - 3
     - -23.7
     - -41.7
     - ``u_assembler.gather[67]`` to ``u_export.out_data[67]``, a record bit on its way across the die to the output stage at the southeast corner
   * - ``exp_ready`` into the output stage
     - 203
     - -19.7
     - -1,575.2
     - ``exp_ready`` to ``u_export.out_data[451]``, through the drain select of every output-stage flop

The forward loop (result registers back to themselves) has +156.2 ps at 833 ps, against
+266.2 ps at 943 ps, and the compute stage's worst path into the flow-end store has +15.2 ps.
Neither fails.

.. list-table:: Sign-off figures of the Release 1.2.1 database
   :header-rows: 1

   * - Figure
     - 943 ps
     - 833 ps
   * - setup, func, SS (ps)
     - +58.9
     - -51.1
   * - setup, shift, SS (ps)
     - +442.2
     - +332.2
   * - hold, FF, both modes (ps)
     - +11.0
     - +11.0
   * - clk insertion at SS (ps)
     - 265.7
     - 265.7
   * - skew over registers (ps)
     - 42.4
     - 42.4
   * - port registers from the mean arrival (ps)
     - 27.6
     - 27.6

Release 1.2.1's netlist placed at 833 ps
----------------------------------------

The flow took the Release 1.2.1 netlist, unchanged, through routing with the grade's
constraints. Its repair closes every class above with sizing and threshold swaps, at the cost
of the SLVT share, which nearly triples.

.. list-table:: Flow reports, Release 1.2.1 netlist
   :header-rows: 1

   * - Stage, figure
     - 943 ps (Release 1.2.1)
     - 833 ps
   * - detailed placement, worst setup (ps)
     - +86.3
     - +37.5
   * - tree, setup SS / hold FF before repair (ps)
     - +55.7 / -23.8
     - +27.0 / -23.0
   * - global route, setup SS (ps)
     - +45.1
     - +40.5
   * - global route, SLVT share
     - 4.2%
     - 11.2%
   * - routed and repaired, setup SS / hold FF (ps)
     - +58.8 / +11.0
     - +40.5 / +11.1
   * - hold cells added after routing
     - --
     - 431
   * - clk insertion at SS, flow (ps)
     - 303.0
     - 303.6
   * - cells
     - 39,274
     - 39,486

Sign-off's timing and layout checks on that layout (``--only timing,layout`` with the grade's
configuration) all pass::

  PASS  slack        36 of 36 items passed, 388 s
  figures: ... power_mw=90.828 period_ns=0.833 setup_slack_ns=0.040656 hold_slack_ns=0.010637 ...

.. list-table:: Sign-off at 833 ps, Release 1.2.1 netlist placed at 833 ps
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, SS (ps)
     - +40.7
   * - hold, FF, both modes (ps)
     - +10.6
   * - skew over registers / port registers from the mean (ps)
     - 38.7 / 21.2
   * - clk insertion at SS (ps)
     - 259.3
   * - standard-cell power at the workload (mW), clock / sequential / combinational
     - 18.01, 6.43 / 6.74 / 4.84
   * - IR drop
     - 2.40%
   * - fit at the floorplan, with spares
     - 50.93%

The same RTL synthesized with the grade's constraints reached +31.9 ps after routing in the
flow (10.3% SLVT), no better than the netlist made for 943 ps. Its first tree run stopped on a
scan chain: setup repair at 833 ps had put five buffers and inverters between a flop and the
next scan input, and the tree step's chain tracer followed four. It now follows up to eleven.

Conclusions
-----------

The grade is reachable with this floorplan and tree. Each failing class is taken to its cause
before closure, so that repair does not have to buy the margin with SLVT cells:

* ``exp_ready`` into the output stage: the output stage's next states are formed from registers,
  both for a taken and for a held head beat, and ``exp_ready`` selects between them last (S1).
* Counters' carry chain: the increment is written as a parallel-prefix adder (S4).
* Bank state macro to ``compute_lead``: the subtract is written as a parallel-prefix subtractor
  in the read stage, which keeps the difference and its leading one where they are (S2).
* Assembler into the output stage: a wire across the die with three gates on it. It is left to
  placement and repair, which closed it above.

The forward loop does not fail at 833 ps and is not changed.
