Run r27: testbench, coverage and mutants of release 1.2's RTL
=============================================================

Purpose: show that the two input-path defects of release 1.1 fail the
testbench and that the repaired RTL passes it, with coverage and mutants on
the repaired RTL.

Defects and repairs
-------------------

A coefficient access that held a set swap lost input data.
The scheduler swapped sets only once the access had finished, and the writer
counted every word in those up to four cycles as an overrun: with a read of
``COEF_RDATA_LO`` two cycles before a block's last word, the next three words
were dropped, ``STATUS.OVERRUN`` was set and the writer fell back to sync.
In ebaa0b6 the writer swaps sets on time and the scheduler holds only the
engine's start (``start_pending_q``) until the access is done, so design
review R11 still holds.

An event just before a core reset never reached ``STATUS``.
The event toggles were cleared by the core reset, so the AXI side dropped
every toggle change while the core was in reset, real events included.
The toggles are now cleared by the AXI reset, with the bits that they set, and
the AXI side takes every change.

Testbench
---------

The sign-off admits at most 12 runs, and ``design.json`` lists 12, so the new
cases go on at the end of two runs whose earlier parts are unchanged
(commit 9b5da86): ``coef_swap`` continues with an access 4 cycles before to 2
after a block's last word at one word a cycle, and one cycle before the last
beat behind a waiting block; ``core_reset`` continues with tag errors and
overruns at edges -2 to 2 of a core reset in both ``axi_clk`` phases, and
with core resets alone. A first version as two runs of their own failed the
sign-off's design check (14 runs, at most 12).

The two runs on the RTL before ebaa0b6 (commit b17e5a5) and on 9b5da86, built
with Verilator as the sign-off builds the bench:

::

  b17e5a5  coef_swap   BENCH FAIL coef_swap: OVERRUN set by the words of block 1 after a
                       coefficient read -2 cycles from the last word of the block (core cycle 128825)
  b17e5a5  core_reset  BENCH FAIL core_reset: TAG_ERROR reads 0 after the tag error at edge 0
                       of a core reset, edge 0 between axi edges (core cycle 104793)
  9b5da86  coef_swap   BENCH PASS
  9b5da86  core_reset  BENCH PASS

On the old RTL a copy of the bench that does not stop at the first failure
(in the build folder only) showed every failing point: reads 4 to 1 cycles
before the last word answered OKAY and then overrun, the write 2 cycles before
and the read behind a waiting block likewise; tag errors and overruns at
edges 0 and 1 lost in both phases, and at edge -1 when edge 0 is an
``axi_clk`` edge.

Unit benches: the ``axi_regs`` case for a core reset now flips the toggles
from two cycles before the assertion to one after and expects both bits; on
the old ``bfi_axi_regs`` it fails with three mismatches (``got 0x0, expected
0x6``). ``make unit``: 23 passed in the port benches, 40 in the engine bench,
which now also holds a one-unit build to 48,000 cycles (41,594 measured; with
the limit set to 40,000 in a copy it fails, ``block cycles 41594 within
40000``). ``make fourstate fourstate-bad``: 10 passed, and the bad case
fails as it must.

Sign-off
--------

``signoff run signoff/bfi.toml --only lock,design,bench,coverage,mutants -j 4``
on 9b5da86:

::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_block_cycles=22843
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 set aside)

Survivors 10, 20, 28 and 107. Survivor 20 is new with the changed line
numbers of the draw (release 1.1's 31 is no longer drawn): it forces
``bfi_coef_fetch``'s ``if (grant)`` false for ``ok_q`` alone, so a granted
request writes 0 to ``ok_q``, which is 0 in the idle state anyway.

Not checked by a run: the rule that an event sets its bit at the first
``axi_clk`` edge at least six ``core_clk`` cycles after the edge that took its
word (the bench reads ``STATUS`` later).
