Second sign-off run of the partition
====================================

The second whole run took the same routed partition as the first (the
layout of commit 0a22523) with the RTL of commit 2b4048b, whose assertions
wait for a first reset, and with the ``[[retimed]]`` and ``[[allow]]``
entries that the first run called for. It was started with ``--record``.

Every check that had finished when this record was written passed on its
own items::

    PASS  slack        36 of 36 items passed, 712 s
    PASS  clocks       10 of 10 items passed, 2155 s
    PASS  routing      6 of 6 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 2531 s
    PASS  lvs          7 of 7 items passed, 803 s
    PASS  power        3 of 3 items passed, 2498 s
    PASS  ir           2 of 2 items passed, 2906 s
    PASS  mutants      2 of 2 items passed, 2663 s
    FAIL  gatesim      20 of 21 items passed, 2408 s
            fail pending/*: nothing fails under the pending row mme_part:gatesim:*: remove the row
    FAIL  structure    7 of 8 items passed, 151 s
            fail pending/unread_input: nothing fails under the pending row mme_part:structure:unread_input: remove the row

All 20 gate-level runs now pass from random and all-ones starts, and the
unread ``test_mode`` is listed, so both failures are only the pending rows
that had become stale. Those rows are removed. The RTL comparison, with the
renamed line-buffer and residual registers listed under ``[[retimed]]``,
and the record were still running, so the run's verdict and
``runs/signoff.csv`` are not in this commit. The partition is therefore not
signed off yet: a run that ends in SIGNOFF PASS is still needed.
