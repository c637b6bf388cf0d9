Second sign-off run of the partition
====================================

The second whole run took the same routed partition as the first (the
layout of commit 0a22523) with the RTL of commit 2b4048b, whose assertions
wait for a first reset, and with the ``[[retimed]]`` and ``[[allow]]``
entries that the first run called for. It was started with ``--record``.

The checks that decide the layout passed on their own items::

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

All 20 gate-level runs now pass from random and all-ones starts, the unread
``test_mode`` is listed, and the RTL comparison passes with the renamed
line-buffer and residual registers under ``[[retimed]]`` (154 of 37,704
compare points rest on 20,000 random cycles rather than a proof). The run
ended::

    FAIL  rtl          7 of 8 items passed, 4043 s
            fail pending/registers: nothing fails under the pending row mme_part:rtl:registers: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row mme_part:record:run: remove the row
    SIGNOFF FAIL mme_part (not signed off): 24 passed; failed: gatesim, rtl, structure, record

Every check passed on its own items, and the four failures are only pending
rows that no longer had anything under them. Those rows are removed, and
the run wrote ``runs/signoff.csv``, which is committed. The verdict was still
FAIL, so the partition is not signed off: the next whole run, with the
cleaned pending list, must end in SIGNOFF PASS before it is.
