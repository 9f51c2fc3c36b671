r04: butterfly queue and early rounding constant
================================================

Commit bf5e119 with the flow of ed2e280, otherwise as r02.
The butterflies no longer appear among the failing endpoints.

::

  worst slack max -0.67
  tns max -35.34
  u_input_writer.buffer_head[56]$_DFFE_PN0P_/D   8.15   8.81  -0.67 (VIOLATED)

All 73 failing endpoints were in the input writer's overlap restore
(``buffer_head``, ``read_index``, ``restore_busy``).
The path ran from the scheduler's ``busy`` flag (1.24 ns on a weak flop) through
the combinational swap, the writer's next-state logic, the sample's bank parity
and the restore's bank comparison to the enables of the 64-bit restore buffer.
The restore only needs to yield a bank to a sample write, which both write
registers already show, so the comparison was moved to them (run r05).
