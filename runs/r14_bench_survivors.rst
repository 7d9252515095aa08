Bench survivors of Release 1.2
==============================

Sign-off's mutant run of Release 1.2 named five survivors: 14, 22, 97, 102 and 108. Before
the bench is frozen for the next all-layer job, each got a test or a proof, with the design
unchanged. Figures are from sign-off's bench, coverage and mutant checks on the working tree
before and after the change, and from the release build of Release 1.2.1 (8d6dd51).

Cause and fix
-------------

Mutant 14 writes export-buffer lane 0 in every clock of the assembler's clock. The reason given
in Release 1.0 was that the write always hits a free entry, since the assembler takes a vector
only with three free entries. That is true until the buffer holds all 64 beats, and then the
write pointer equals the read pointer. Backpressure alone never got there, because the
three-beat output queue fills first and the buffer stops at 63 beats, a multiple of three. A
port that takes two or five beats and is held again lets one more vector in, and the buffer is
full while the stores still hold vectors, so the assembler's clock runs on. The new case
``export_full.txt`` does this five times with 1 to 5 beats. On the mutant the oldest beat's
records 16 to 19 leave as those of the vector taken last::

  FAIL at 8410.146 ns (clk edge 8919, test cases): vector mismatch:    record 16 of slot 65 (count 20): expected 3072, seen 6bcf

Mutant 97 leaves the assembler's gate closed in reset. From a power-up state with a take
pending and nothing to send, the assembler is never reset, and the bank named in the take pops
its empty store on every clock and loses its first vector. A vector of the other bank opens the
gate and clears the take, so the runs that end their first flow on one bank missed it. The runs
``latency`` and ``gap`` now start from power-up states drawn by ``+verilator+seed+17`` and
``+verilator+seed+55`` and end one flow on each bank first::

  FAIL at 19117.157 ns (clk edge 20273, test latency): 1 vectors of bank 1 never left (waited 20000 clocks), the first for slot 717

The step was first tried at the start of the two sweep runs. There it moved their random last
phases in time, and ``reset_sweep`` checked 212 vectors instead of 272, so it went to
``latency`` and ``gap``, whose work after it does not depend on time.

Mutants 22, 108 and 102 change only when a clock gate opens. The clock-gate check (``make
gate-check``) asserts every RTL gate's enable against the plan's rule for it and fails on all
three, and ``make bank-proofs`` proves that none of them changes a bank output. The first
failure on 22 shows the sequence that sign-off's proof reached, a pop meeting a compute with
two vectors stored::

  gate check: ffe_tb.dut.g_bank[0].u_bank.g_store[3].u_store_gate open at clock 281 (264.512 ns), but the entry holds (pop 1, compute 1, store valid 0011)

The ``stalls`` run now also counts the held clocks at the ports from the clock in which the clk
domain leaves ``rst_n``, and requires STALL_COUNT below them. A copy with Release 1.0's count
after ``rst_n`` fails there (``make bench-fail-cases``)::

  STALL_COUNT reads 257 after rst_n with enable 1, so it counts the clock in which the clk domain left rst_n (at most 256 of the 257 clocks held since then)

Before and after
----------------

============================================  ===================  ===================
Sign-off's bench checks                       Release 1.2          Release 1.2.1
============================================  ===================  ===================
mutants caught, all modules (at least 85%)    28 of 30 (93.3%)     29 of 30 (96.7%)
mutants caught, control (at least 70%)        17 of 20 (85%)       18 of 20 (90%)
mutants proved to change no output            1 (control)          1 (control)
survivors                                     14, 22, 97, 102,     22, 102, 108
                                              108
lines and branches covered                    100% and 100%        100% and 100%
bench runs                                    12                   12
simulation time of the 12 runs                2.09 s               2.30 s
clocks of the run ``cases``                   5,889                13,641
============================================  ===================  ===================

Bank proofs (``make bank-proofs``, about 90 s on 4 threads):

====================================  ========  ============================================
Change                                Verdict   How
====================================  ========  ============================================
none                                  equal     register correspondence
mutant 22                             equal     inductive invariant, 4,693 clauses
mutant 108                            equal     inductive invariant, 6,445 clauses
mutant 102                            equal     register correspondence
offered descriptor left out of the    differs   a bank output differs in clock 262
bank gate
====================================  ========  ============================================

Release runs
------------

A clean checkout of 8d6dd51 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in 34 minutes on 15 cores. The final ``ffe.def``, ``ffe.v`` and
``ffe.odb`` have the same SHA-256 as Release 1.2's clean build of ec39bfd, and every hand-off
view but the GDS has the checksum in Release 1.2's manifest (``ffe.v`` a215546..., ``ffe.spef``
d9c8057...). The project's own checks gave Release 1.2's figures (insertion 302.9 ps at SS,
SLVT 4.1%), and the new ones passed::

  ok: 12 runs, 16 gates seen open and closed, no gate-check failure
  ok   stall_count_after_reset: run stalls fails with "so it counts the clock in which the clk domain left rst_n"
  store_tail_stuck.patch: equal: no bank output can differ (inductive invariant of 4693 clauses); ...
  SIGNOFF PASS ffe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No figure moved, so ``runs/signoff.csv`` stays as it was. ``signoff run --release`` on the same
build::

  PASS  mutants      2 of 2 items passed, 1412 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ffe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier build, of 71508f7, had the new first step in the two sweep runs. It gave the same
final database and also ended in SIGNOFF PASS (28 passed in 32 minutes, and 29 at
``--release``), with 97 caught by ``reset_sweep``.

Not done, and weaknesses
------------------------

* Mutants 22, 108 and 102 stay survivors of sign-off's run, listed in ``tb/pending``.
  Sign-off's proof shows a difference at clocks 362 and 259 (108: no verdict within its 20 s),
  which can lie only at a pin of a cut cell, and its further analysis ends without a verdict.
* The catch of 97 depends on the power-up state that the seed draws in sign-off's mutant bench
  (16 of seeds 1 to 300 catch it). A change of the design's registers can move it.
* The new first step moves the rest of ``latency`` and ``gap`` in time. Both check two vectors
  more, and ``latency`` ends 11 clocks sooner (3,718 against 3,729), since its nine
  configuration changes and its counter reads, which wait on ``pclk``, fall at other phases.
* The bank proofs replace the assembler by its take rule and leave the SRAM read data free, and
  they do not model the SRAMs' extra clocks under 102. The equivalence checker gave no verdict
  on this step (``tools/README.rst``).
* The clock-gate check runs in the four-state simulator only, and the rules of the bank,
  assembler and read gates are written from the signals that form the RTL's enables.
